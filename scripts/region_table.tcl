# Region table of the derivative: each region's placeable area, the cell area of each unit in it,
# and the density; then the cells of each band unit outside the band, and the gaps' repeaters.
# Reads $results/$STAGE.odb and writes $reports/${STAGE}_regions.txt.
source flow/settings.tcl
source flow/load.tcl
source flow/regions.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set database [expr {[info exists ::env(REGION_DB)] ? $::env(REGION_DB) : "$results/$stage.odb"}]
set output [expr {[info exists ::env(REGION_REPORT)] ? $::env(REGION_REPORT) : "$reports/${stage}_regions.txt"}]
# The region that each unit is planned in (the specification's region budget). The gaps hold no
# unit: they are left to the routes' repeaters.
set planned_regions {
    {west band}         {{interferer tracker} {ingress combiner} registers ports}
    {history channel}   {{tone history}}
    {column A middle}   {{hop accumulator} {issue control} normalizer detector}
    {bank 0 channel}    {{bank 0}}
    {bank 1 channel}    {{bank 1}}
    {bank 2 channel}    {{bank 2}}
    {bank 3 channel}    {{bank 3}}
    {band}              {{butterfly 0} {butterfly 1} {band registers} {peak finder} {band shared}}
    {gap A-B}           {}
    {gap B-C south}     {}
    {gap B-C north}     {}
}

# overlap of two boxes {lx ly ux uy} in um2
proc box_overlap {first second} {
    lassign $first a_lx a_ly a_ux a_uy
    lassign $second b_lx b_ly b_ux b_uy
    set width [expr {min($a_ux, $b_ux) - max($a_lx, $b_lx)}]
    set height [expr {min($a_uy, $b_uy) - max($a_ly, $b_ly)}]
    return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

# A region's placeable area: its box less hard blockages and macros with their halos, and less
# the share that the density caps in front of the macro pins bar. The caps are those of
# flow/floorplan.tcl, taken from the macros, since the floorplan's partial blockages do not stay
# in the later databases.
proc region_area {region} {
    set block [ord::get_db_block]
    set box [lrange $region 1 4]
    lassign $box lx ly ux uy
    set area [expr {($ux - $lx) * ($uy - $ly)}]
    set halo $::macro_halo
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set b [$inst getBBox]
        set m_lx [ord::dbu_to_microns [$b xMin]]
        set m_ly [ord::dbu_to_microns [$b yMin]]
        set m_ux [ord::dbu_to_microns [$b xMax]]
        set m_uy [ord::dbu_to_microns [$b yMax]]
        set area [expr {$area - [box_overlap $box [list [expr {$m_lx - $halo}] [expr {$m_ly - $halo}] \
            [expr {$m_ux + $halo}] [expr {$m_uy + $halo}]]]}]
        if {[$inst getOrient] eq "MX"} {
            set cap [list $m_lx [expr {$m_uy + $halo}] $m_ux [expr {$m_uy + $halo + $::pin_density_radius}]]
        } else {
            set cap [list $m_lx [expr {$m_ly - $halo - $::pin_density_radius}] $m_ux [expr {$m_ly - $halo}]]
        }
        set area [expr {$area - [box_overlap $box $cap] * (1.0 - $::pin_density_cap)}]
    }
    foreach blockage [$block getBlockages] {
        set density [$blockage getMaxDensity]
        if {[$blockage isSoft] || ($density > 0 && $density < 100)} continue
        set b [$blockage getBBox]
        set area [expr {$area - [box_overlap $box [list [ord::dbu_to_microns [$b xMin]] [ord::dbu_to_microns [$b yMin]] \
            [ord::dbu_to_microns [$b xMax]] [ord::dbu_to_microns [$b yMax]]]]}]
    }
    return $area
}

read_db $database
set block [ord::get_db_block]
set regions [floorplan_regions]
set owner [unit_of_cells]

# cell area by region and unit; cells by region, placed at their centres
set area [dict create]
set cells [dict create]
set outside [dict create]
set repeaters [dict create]
set unit_area [dict create]
set clock_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets [$net getName] 1
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    if {[string match {sg13g2_fill*} [$master getName]] || [string match {sg13g2_decap*} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]
    set y [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2.0}]
    set region [region_of_point $regions $x $y]
    set unit [dict get $owner [$inst getName]]
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict incr cells "$region|$unit"
    if {![dict exists $unit_area $unit]} {
        dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $cell_area}]
    if {![dict exists $area "$region|$unit"]} {
        dict set area "$region|$unit" 0.0
    }
    dict set area "$region|$unit" [expr {[dict get $area "$region|$unit"] + $cell_area}]
    # Buffers are all the flow's (the floorplan removes synthesis's): repeaters off the clock nets,
    # tree buffers on them. A band unit's netlist cells must all stand in the band; its buffers
    # may serve a route out of it and are counted apart.
    set buffer [expr {[string match {sg13g2_buf_*} [$master getName]] || [string match {sg13g2_dlygate*} [$master getName]]}]
    if {$unit in $band_units && $region ne "band"} {
        dict incr outside "$unit|[expr {$buffer ? "buffers" : "cells"}]|$region"
    }
    if {$buffer} {
        set output_net {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output_net [[$iterm getNet] getName]
            }
        }
        if {![dict exists $clock_nets $output_net]} {
            dict incr repeaters $region
        }
    }
}

set handle [open $output w]
puts $handle "regions: $stage of [file tail $database] ($config, [llength $regions] regions)"
# Before the tree, the planned density is also given at routed size, with the allowance of the
# outline's derivation for the tree, repair and hold cells.
set routed_growth [expr {[string match {[23]_*} $stage] ? 1.0 + $repair_allowance : 1.0}]
puts $handle "planned: each region's planned units (planned_regions above) with their whole cell area at this stage, and at x [format %.3f $routed_growth] for routed size"
puts $handle [format "%-18s %10s %10s %8s %8s  %s" region "area um2" "planned" density routed "planned units"]
foreach {name units} $planned_regions {
    set region [lsearch -inline -index 0 $regions $name]
    set region_area [region_area $region]
    set sum 0.0
    foreach unit $units {
        if {[dict exists $unit_area $unit]} {
            set sum [expr {$sum + [dict get $unit_area $unit]}]
        }
    }
    puts $handle [format "%-18s %10.0f %10.0f %7.1f%% %7.1f%%  %s" $name $region_area $sum \
        [expr {100.0 * $sum / $region_area}] [expr {100.0 * $sum * $routed_growth / $region_area}] \
        [expr {[llength $units] ? [join $units {, }] : "none (repeaters)"}]]
}
set unplanned {}
foreach unit [lsort [dict keys $unit_area]] {
    set found 0
    foreach {name units} $planned_regions {
        if {$unit in $units} {
            set found 1
        }
    }
    if {!$found} {
        lappend unplanned [format "%s %.0f" $unit [dict get $unit_area $unit]]
    }
}
puts $handle "not planned in a region: [join $unplanned {, }]"
puts $handle ""
puts $handle "placed: the cells that stand in each region, by unit"
puts $handle [format "%-18s %10s %10s %8s %7s  %s" region "area um2" "cells um2" density repeat "units (cell area um2)"]
set total_area 0.0
set total_cells 0.0
foreach region [concat $regions [list {other 0 0 0 0}]] {
    set name [lindex $region 0]
    if {$name eq "other"} {
        set region_area 0.0
    } else {
        set region_area [region_area $region]
    }
    set sum 0.0
    set units {}
    foreach key [lsort [dict keys $area "$name|*"]] {
        set unit [lindex [split $key |] 1]
        set sum [expr {$sum + [dict get $area $key]}]
        lappend units [list $unit [dict get $area $key]]
    }
    set units [lsort -real -decreasing -index 1 $units]
    set text [join [lmap item $units {format "%s %.0f" {*}$item}] ", "]
    set density [expr {$region_area > 0 ? [format "%.1f%%" [expr {100.0 * $sum / $region_area}]] : "-"}]
    set count [expr {[dict exists $repeaters $name] ? [dict get $repeaters $name] : 0}]
    puts $handle [format "%-18s %10.0f %10.0f %8s %7d  %s" $name $region_area $sum $density $count $text]
    set total_area [expr {$total_area + $region_area}]
    set total_cells [expr {$total_cells + $sum}]
}
puts $handle [format "%-18s %10.0f %10.0f" total $total_area $total_cells]

# each band unit's netlist cells and buffers, and those outside the band
puts $handle ""
foreach unit $band_units {
    set all 0
    foreach key [dict keys $cells "*|$unit"] {
        incr all [dict get $cells $key]
    }
    foreach kind {cells buffers} {
        set away 0
        set where {}
        foreach key [lsort [dict keys $outside "$unit|$kind|*"]] {
            incr away [dict get $outside $key]
            lappend where "[lindex [split $key |] 2] [dict get $outside $key]"
        }
        puts $handle [format "outside band: %-16s %-8s %5d%s" $unit $kind $away \
            [expr {$away ? " ([join $where {, }])" : ""}]]
    }
    puts $handle [format "outside band: %-16s %-8s %5d" $unit total $all]
}
close $handle
puts [exec cat $output]

# every netlist cell of a butterfly stands in the band
set spilled 0
foreach key [dict keys $outside] {
    lassign [split $key |] unit kind region
    if {[string match {butterfly *} $unit] && $kind eq "cells"} {
        incr spilled [dict get $outside $key]
    }
}
if {$spilled} {
    puts "regions: FAIL ($spilled butterfly cells outside the band)"
    exit 1
}
puts "regions: pass (no butterfly cell outside the band)"
