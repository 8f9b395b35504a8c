# Floorplan and scan check of the placed database
source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/3_place.odb"}]
set failures 0

proc result {name passed detail} {
    if {$passed} {
        puts "check $name: ok ($detail)"
    } else {
        puts "check $name: FAIL ($detail)"
        incr ::failures
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# read the database
puts "check: reading $database"
if {[catch {read_db $database} message]} {
    puts "check database: FAIL (cannot read $database: $message)"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    puts "check database: FAIL ($database holds no placed design)"
    exit 1
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]

# sort instances
set macros {}
set cell_area 0.0
set macro_area 0.0
set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict incr masters [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# settings the floorplan was built to
result settings_utilization [expr {abs($target_utilization - 0.53) < 1e-6}] "target $target_utilization"
result settings_aspect [expr {abs($aspect_ratio - 1.5) < 1e-6}] "aspect $aspect_ratio"
result settings_layers [expr {$signal_layers eq {Metal1 Metal5}}] "signal layers [join $signal_layers -]"
result settings_scan [expr {$scan_flop eq "sg13g2_sdfrbp_1" && $scan_chains == 8}] "$scan_chains chains of $scan_flop"

# outline: a 1.5 to 1 rectangle
set aspect [expr {$core_width / $core_height}]
result aspect [expr {abs($aspect - 1.5) < 0.01}] [format "core %.2f x %.2f um, %.3f to 1" $core_width $core_height $aspect]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
result die_aspect [expr {abs($die_aspect - 1.5) < 0.01}] [format "die %.2f x %.2f um, %.3f to 1" [microns [$die dx]] [microns [$die dy]] $die_aspect]

# utilization as sign-off measures it
set placed [expr {($macro_area + $cell_area) / $core_area}]
result utilization [expr {abs($placed - $target_utilization) <= 0.03}] \
    [format "cells and macros over the core %.1f%%, target %.0f%% within 3 points" [expr {100 * $placed}] [expr {100 * $target_utilization}]]

# macros: count, orientation, inside the core
set wrong {}
set outside {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MX}} {
        lappend wrong "[$inst getName] [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
result macro_count [expr {[llength $macros] in {13 15}}] "[llength $macros] macros"
result macro_orientation [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong ", "] : "all R0 or MX"}]
result macro_inside [expr {[llength $outside] == 0}] [expr {[llength $outside] ? [join $outside ", "] : "all inside the core"}]

# gaps between macro columns
set columns {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend columns [list [microns [$box xMin]] [microns [$box xMax]]]
}
set columns [lsort -real -index 0 $columns]
set narrow {}
set right [lindex $columns 0 1]
foreach column [lrange $columns 1 end] {
    lassign $column lx ux
    if {$lx > $right && $lx - $right < $column_gap - 0.5} {
        lappend narrow [format "%.1f um at x = %.1f" [expr {$lx - $right}] $right]
    }
    set right [expr {max($right, $ux)}]
}
result column_gaps [expr {[llength $narrow] == 0}] [expr {[llength $narrow] ? [join $narrow ", "] : "every gap at least $column_gap um"}]

# keep-outs: no row within the halo and a density cap in front of the pins
set halo [ord::microns_to_dbu $macro_halo]
set crowded {}
foreach inst $macros {
    set box [$inst getBBox]
    set lx [expr {[$box xMin] - $halo + 1}]
    set ly [expr {[$box yMin] - $halo + 1}]
    set ux [expr {[$box xMax] + $halo - 1}]
    set uy [expr {[$box yMax] + $halo - 1}]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $ux && [$area xMax] > $lx && [$area yMin] < $uy && [$area yMax] > $ly} {
            lappend crowded [$inst getName]
            break
        }
    }
}
result halo [expr {[llength $crowded] == 0}] [expr {[llength $crowded] ? "rows inside the halo of [join $crowded {, }]" : "no row within $macro_halo um of a macro"}]
# cell density in front of each macro's pins, held near the cap that global placement had
set worst 0.0
set worst_macro ""
set depth [ord::microns_to_dbu $pin_density_radius]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set ly [expr {[$box yMax] + $halo}]
    } else {
        set ly [expr {[$box yMin] - $halo - $depth}]
    }
    set uy [expr {$ly + $depth}]
    set used 0.0
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set area [$cell getBBox]
        set x [expr {([$area xMin] + [$area xMax]) / 2}]
        set y [expr {([$area yMin] + [$area yMax]) / 2}]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= $ly && $y < $uy} {
            set used [expr {$used + double([$area getDX]) * [$area getDY]}]
        }
    }
    set density [expr {$used / (double([$box getDX]) * $depth)}]
    if {$density > $worst} {
        set worst $density
        set worst_macro [$inst getName]
    }
}
result pin_density [expr {$worst <= $pin_density_cap + 0.10}] \
    [format "densest strip in front of macro pins %.0f%% (%s), cap %.0f%%" [expr {100 * $worst}] $worst_macro [expr {100 * $pin_density_cap}]]

# pins by side
set column_a [lindex $columns 0 0]
set middle [expr {[microns [expr {[$die yMin] + [$die yMax]}]] / 2.0}]
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {[string match {s_sample_*} $name] || $name in {core_clk core_rst_n}} {
        set side [expr {[$box xMin] == [$die xMin] && abs($y - $middle) < 0.2 * [microns [$die dy]]}]
    } elseif {[string match {scan_*} $name] || $name eq "test_mode"} {
        set side [expr {[$box yMin] == [$die yMin] && $x < $column_a}]
    } else {
        set side [expr {[$box yMax] == [$die yMax] && $x < $column_a}]
    }
    if {!$side} {
        lappend misplaced [format "%s at (%.1f, %.1f)" $name $x $y]
    }
    if {[lsearch {Metal1 Metal2 Metal3 Metal4 Metal5} $layer] < 0} {
        lappend misplaced "$name on $layer"
    }
}
result pin_sides [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "$signal_pins signal pins on their sides"}]

# sample stream flops within 100 um of their pins
set farthest 0.0
set sample_flops 0
foreach bterm [$block getBTerms] {
    if {![string match {s_sample_t*} [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[[$inst getMaster] isSequential]} {
                lassign [$inst getLocation] x y
                set farthest [expr {max($farthest, [microns [expr {abs($x - [$pin xMax]) + abs($y - [$pin yMin])}]])}]
                incr sample_flops
            }
        }
    }
}
result sample_flops [expr {$sample_flops > 0 && $farthest <= 100.0}] [format "%d sample port flops, farthest %.1f um from its pin" $sample_flops $farthest]

# supplies only on Metal1, Metal5 and the two top metals
set stray {}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni {Metal1 Metal5 TopMetal1 TopMetal2}} {
                lappend stray "[$net getName] on $layer"
            }
        }
    }
}
result grid_layers [expr {[llength $stray] == 0}] [expr {[llength $stray] ? [join [lsort -unique $stray] ", "] : "supplies on Metal1, Metal5, TopMetal1 and TopMetal2"}]

# every supply pin on a supply net
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result supplies [expr {[llength $open] == 0}] [expr {[llength $open] ? "[llength $open] open, first [lindex $open 0]" : "every supply pin connected"}]

# macros overlap nothing
set overlaps {}
foreach first $macros {
    set one [$first getBBox]
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set two [$second getBBox]
        if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
            lappend overlaps "[$first getName] and [$second getName]"
        }
    }
}
result macro_overlap [expr {[llength $overlaps] == 0}] [expr {[llength $overlaps] ? [join $overlaps ", "] : "no macros overlap"}]

# Count scan flops of every drive strength, since sizing may choose within the family once scan
# is in.
set scan_family [regsub {_\d+$} $scan_flop {_*}]
set plain {}
set scan_count 0
dict for {master count} $masters {
    if {[string match {sg13g2_df*} $master]} {
        lappend plain "$count $master"
    }
    if {[string match $scan_family $master]} {
        incr scan_count $count
    }
}
result scan_flops [expr {[llength $plain] == 0 && $scan_count > 0}] \
    [expr {[llength $plain] ? "plain flops left: [join $plain {, }]" : "$scan_count $scan_family, no plain flop"}]

# follow a net through buffers to the pins that it reaches
proc reached {net pin} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match {sg13g2_buf_*} [$master getName]] || [string match {sg13g2_dlygate*} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq $pin} {
                lappend found $iterm
            }
        }
    }
    return $found
}

# clock port of a flop, back through gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    set steps 0
    while {$net ne "NULL" && [incr steps] < 100} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            foreach input [[$driver getInst] getITerms] {
                if {[[$input getMTerm] getName] in {CLK A}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

# chains: scan_in[i] through the flops to scan_out[i], one clock each
set on_chain [dict create]
set problems {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend problems "scan_in\[$chain\] missing"
        continue
    }
    set net [$port getNet]
    set length 0
    set clocks {}
    set last ""
    while 1 {
        set next [reached $net SCD]
        if {[llength $next] != 1} {
            lappend problems "chain $chain breaks after [expr {$last eq {} ? {scan_in} : [$last getName]}] ([llength $next] loads)"
            break
        }
        set next [lindex $next 0]
        if {[string match "*BTerm*" $next]} {
            if {[$next getName] ne "scan_out\[$chain\]"} {
                lappend problems "chain $chain ends on [$next getName]"
            }
            break
        }
        set inst [$next getInst]
        if {[dict exists $on_chain $inst]} {
            lappend problems "chain $chain loops at [$inst getName]"
            break
        }
        dict set on_chain $inst $chain
        incr length
        lappend clocks [clock_port [$inst findITerm CLK]]
        set last $inst
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend problems "chain $chain stops at [$inst getName]"
            break
        }
    }
    set clocks [lsort -unique $clocks]
    set expected [expr {$chain == $scan_chains - 1 ? "axi_clk" : "core_clk"}]
    if {$clocks ne $expected} {
        lappend problems "chain $chain clocked by [join $clocks {, }]"
    }
    if {$last ne "" && [string match $first_stage_pattern [$last getName]]} {
        lappend problems "chain $chain ends on the first stage [$last getName]"
    }
    puts "check: chain $chain, $length flops on [join $clocks {, }]"
}
set unchained [expr {$scan_count - [dict size $on_chain]}]
if {$unchained != 0} {
    lappend problems "$unchained scan flops on no chain"
}
result chains [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "$scan_chains chains hold all $scan_count scan flops"}]

# scan enable reaches every scan flop
set enabled 0
foreach iterm [reached [$block findNet scan_en] SCE] {
    if {[string match $scan_family [[[$iterm getInst] getMaster] getName]]} {
        incr enabled
    }
}
result scan_enable [expr {$enabled == $scan_count}] "scan_en reaches $enabled of $scan_count scan flops"

if {$failures} {
    puts "check: $failures failed"
    exit 1
}
puts "check: all passed"
exit 0
