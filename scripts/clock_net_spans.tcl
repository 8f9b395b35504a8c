# Clock net routes against their spans
#
#   STAGE=6_final RESULTS=build/petalite_b2 openroad -exit scripts/clock_net_spans.tcl
#
# Lists every clock net whose pins span 200 um or more (half perimeter of their box) with its
# routed length, and names the transform macro that the route runs round, if its wires leave the
# pins' box over one. Writes reports/<stage>_clock_net_spans.txt.
source flow/settings.tcl
source scripts/routes.tcl
set stage $::env(STAGE)
read_db $results/$stage.odb
set block [ord::get_db_block]
set least [ord::microns_to_dbu 200]

# transform macros
set transforms {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match {u_search.g_memory*} [$inst getName]]} {
        lappend transforms [list [short_macro ":[$inst getName]"] [$inst getBBox]]
    }
}
puts "clock net spans: $stage, [llength $transforms] transform macros"

# box of a net's pins, and of its wires
proc pin_box {net} {
    set box {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        set box [grow $box $x $y $x $y]
    }
    foreach bterm [$net getBTerms] {
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set box [grow $box [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    }
    return $box
}

proc grow {box lx ly ux uy} {
    if {![llength $box]} {
        return [list $lx $ly $ux $uy]
    }
    lassign $box blx bly bux buy
    return [list [expr {min($blx, $lx)}] [expr {min($bly, $ly)}] [expr {max($bux, $ux)}] [expr {max($buy, $uy)}]]
}

proc wire_box {net} {
    set box {}
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $shape]} {
            set rect [$shape cget -shape]
            set box [grow $box [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $box
}

# the transform macro under a part of the wires' box that lies outside the pins' box
proc round_transform {pins wires transforms} {
    lassign $pins plx ply pux puy
    lassign $wires wlx wly wux wuy
    set margin [ord::microns_to_dbu 20]
    set strips {}
    if {$wlx < $plx - $margin} { lappend strips [list $wlx $wly $plx $wuy] }
    if {$wux > $pux + $margin} { lappend strips [list $pux $wly $wux $wuy] }
    if {$wly < $ply - $margin} { lappend strips [list $wlx $wly $wux $ply] }
    if {$wuy > $puy + $margin} { lappend strips [list $wlx $puy $wux $wuy] }
    set names {}
    foreach strip $strips {
        lassign $strip slx sly sux suy
        foreach transform $transforms {
            lassign $transform name box
            if {$slx < [$box xMax] && $sux > [$box xMin] && $sly < [$box yMax] && $suy > [$box yMin]} {
                lappend names [lindex [split $name :] 1]
            }
        }
    }
    return [lsort -unique $names]
}

# measure every clock net with a long span
set rows {}
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set pins [pin_box $net]
    if {![llength $pins]} continue
    lassign $pins lx ly ux uy
    set span [expr {($ux - $lx) + ($uy - $ly)}]
    if {$span < $least} continue
    lassign [net_route $net] kind length layers
    if {$kind ne "wires"} {
        lappend unrouted [$net getName]
        continue
    }
    set round [round_transform $pins [wire_box $net] $transforms]
    lappend rows [list [$net getName] [ord::dbu_to_microns $span] [ord::dbu_to_microns $length] \
        [expr {double($length) / $span}] [expr {[llength $round] ? [join $round ,] : "-"}]]
}
if {[llength $unrouted]} {
    error "clock net spans: [llength $unrouted] clock nets of 200 um span or more have no detailed wires in $stage, [lindex $unrouted 0] first"
}

# write the table, longest detour first
set rows [lsort -real -decreasing -index 3 $rows]
set handle [open $reports/${stage}_clock_net_spans.txt w]
puts $handle "clock nets of $stage whose pins span 200 um or more: [llength $rows], routed length against span"
puts $handle [format "%-60s %8s %8s %6s  %s" net span routed ratio "round a transform macro"]
set rounds 0
set over [dict create 1.5 0 2.0 0]
foreach row $rows {
    lassign $row name span length ratio round
    puts $handle [format "%-60s %8.0f %8.0f %6.2f  %s" $name $span $length $ratio $round]
    incr rounds [expr {$round ne "-"}]
    foreach limit {1.5 2.0} {
        if {$ratio > $limit} { dict incr over $limit }
    }
}
set summary [format "clock net spans: %d nets, %d routed over 1.5 times their span, %d over 2.0 times, %d round a transform macro" \
    [llength $rows] [dict get $over 1.5] [dict get $over 2.0] $rounds]
puts $handle $summary
close $handle
puts $summary
