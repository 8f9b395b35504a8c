# Units and floorplan regions of the derivative

# Unit of a register or macro by its name. Cells that synthesis flattened keep no hierarchy, so
# unit_of_cells gives every other cell the unit of the registers and macros that it feeds.
proc unit_of_name {name} {
    set name [string map {\\ {}} $name]
    foreach {pattern unit} {
        {u_search.g_butterfly\[0\].*}  {butterfly 0}
        {u_search.g_butterfly\[1\].*}  {butterfly 1}
        {u_search.g_memory*}           {band registers}
        {u_search.capture*}            {band registers}
        {u_search.operand_word*}       {band registers}
        {u_search.g_operand_gate*}     {band registers}
        {u_search.input_*}             {band registers}
        {u_search.write_*}             {band registers}
        {u_search.read_route*}         {band registers}
        {u_search.twiddle_index*}      {band registers}
        {u_search.u_normalizer.*}      {normalizer}
        {u_search.issue_*}             {issue control}
        {u_search.control_*}           {issue control}
        {u_search.read_address*}       {issue control}
        {u_search.read_enable*}        {issue control}
        {u_search.transform_*}         {issue control}
        {u_search.u_candidate_gate*}   {issue control}
        {u_search.*}                   {peak finder}
        {u_ingress.u_tracker.*}        {interferer tracker}
        {u_ingress.g_sector*u_history*} {tone history}
        {u_ingress.*}                  {ingress combiner}
        {u_hop_accumulator.g_bank\[0\].*} {bank 0}
        {u_hop_accumulator.g_bank\[1\].*} {bank 1}
        {u_hop_accumulator.g_bank\[2\].*} {bank 2}
        {u_hop_accumulator.g_bank\[3\].*} {bank 3}
        {u_hop_accumulator.*}          {hop accumulator}
        {u_divider.*}                  {hop accumulator}
        {u_detector.*}                 {detector}
        {u_registers.*}                {registers}
        {u_axi_slave.*}                {registers}
        {*reset_sync*}                 {registers}
    } {
        if {[string match $pattern $name]} {
            return $unit
        }
    }
    return {}
}

# The units that the band holds: the butterflies, the read captures and operand and result
# registers, and the peak finder, whose pair stage takes all four result words. Left out of the
# fence, global placement put the peak finder in the gap between columns B and C beside the upper
# transform macros (12,920 um2 there at 3_place), and 188 nets between it and the band then
# crossed the macros in a global route that ended with overflow.
# The logic that only these units read goes with them. Without it in the fence, the twiddle
# logic that both butterflies read from the twiddle index stood in the gap south of the band.
set band_units {{butterfly 0} {butterfly 1} {band registers} {peak finder} {band shared}}

# Give every cell a unit: registers, clock gates and macros by name, and every other cell the unit
# of all the register and macro inputs that it reaches through logic (clock pins not followed). A
# cell that reaches several units of the band only is "band shared" (the twiddle logic that both
# butterflies read, say), one that reaches units in and out of the band "shared", and one that
# reaches none (the clock tree, fill) "unowned". Returns a dict from instance name to unit.
proc unit_of_cells {} {
    set block [ord::get_db_block]
    set owners [dict create]
    set queue {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            set unit [unit_of_name [$inst getName]]
            if {$unit eq ""} {
                set unit other
            }
            dict set owners [$inst getName] [list $unit]
            lappend queue $inst $unit
        }
    }
    # ports' cones are their own
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        lappend queue $net ports
    }
    while {[llength $queue] > 0} {
        set next {}
        foreach {item unit} $queue {
            if {[string match "*dbNet*" $item]} {
                set nets [list $item]
            } else {
                set nets {}
                foreach iterm [$item getITerms] {
                    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} continue
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                    lappend nets $net
                }
            }
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {![$iterm isOutputSignal]} continue
                    set driver [$iterm getInst]
                    set master [$driver getMaster]
                    if {[$master isBlock] || [$master isSequential]} continue
                    set name [$driver getName]
                    if {![dict exists $owners $name]} {
                        dict set owners $name [list $unit]
                        lappend next $driver $unit
                    } elseif {$unit ni [dict get $owners $name]} {
                        dict lappend owners $name $unit
                        lappend next $driver $unit
                    }
                }
            }
        }
        set queue $next
    }
    set owner [dict create]
    set band_only [lsearch -all -inline -not $::band_units {band shared}]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $owners $name]} {
            dict set owner $name unowned
            continue
        }
        set units [dict get $owners $name]
        if {[llength $units] == 1} {
            dict set owner $name [lindex $units 0]
        } else {
            set outside [lmap unit $units {expr {$unit in $band_only ? [continue] : $unit}}]
            dict set owner $name [expr {[llength $outside] ? "shared" : "band shared"}]
        }
    }
    return $owner
}

# Regions of the derivative's floorplan, from the placed macros (in um): a list of
# {name lx ly ux uy}. Columns A, B and C are found from the macros' x positions.
proc floorplan_regions {} {
    set block [ord::get_db_block]
    set halo $::macro_halo
    set core [$block getCoreArea]
    set core_lx [ord::dbu_to_microns [$core xMin]]
    set core_ly [ord::dbu_to_microns [$core yMin]]
    set core_ux [ord::dbu_to_microns [$core xMax]]
    set core_uy [ord::dbu_to_microns [$core yMax]]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [$inst getName] [[$inst getMaster] getName] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
    # column of each macro by its left edge: A is the westmost, B and C follow; a macro within
    # 30 um of a column's edge belongs to it (column C's banks sit flush east of its transforms)
    set lefts [lsort -real -unique [lmap box $boxes {lindex $box 2}]]
    set columns {}
    foreach x $lefts {
        if {[llength $columns] == 0 || $x - [lindex $columns end] > 30.0} {
            lappend columns $x
        }
    }
    if {[llength $columns] != 3} {
        error "regions: expected three macro columns, found [llength $columns] ($columns)"
    }
    set column_macros {A {} B {} C {}}
    foreach box $boxes {
        set x [lindex $box 2]
        foreach letter {A B C} left $columns {
            if {$x - $left >= -1e-6 && $x - $left <= 30.0} {
                dict lappend column_macros $letter $box
            }
        }
    }
    proc span {boxes} {
        set lx 1e9; set ux -1e9
        foreach box $boxes {
            set lx [expr {min($lx, [lindex $box 2])}]
            set ux [expr {max($ux, [lindex $box 4])}]
        }
        return [list $lx $ux]
    }
    proc by_y {boxes} {
        return [lsort -real -index 3 $boxes]
    }
    lassign [span [dict get $column_macros A]] a_lx a_ux
    lassign [span [dict get $column_macros B]] b_lx b_ux
    lassign [span [dict get $column_macros C]] c_lx c_ux
    set regions {}
    lappend regions [list {west band} $core_lx $core_ly [expr {$a_lx - $halo}] $core_uy]
    lappend regions [list {gap A-B} [expr {$a_ux + $halo}] $core_ly [expr {$b_lx - $halo}] $core_uy]

    # column A: history 0 and 1 at the south around their channel, history 2 at the north
    set a [by_y [dict get $column_macros A]]
    if {[llength $a] != 3} {
        error "regions: column A holds [llength $a] macros, not 3"
    }
    lappend regions [list {history channel} $a_lx [expr {[lindex $a 0 5] + $halo}] $a_ux [expr {[lindex $a 1 3] - $halo}]]
    lappend regions [list {column A middle} $a_lx [expr {[lindex $a 1 5] + $halo}] $a_ux [expr {[lindex $a 2 3] - $halo}]]

    # columns B and C: bank, bank, transform at the south; transform, bank, bank at the north
    set band_ly -1e9
    set band_uy 1e9
    foreach letter {B C} lx [list $b_lx $c_lx] ux [list $b_ux $c_ux] {
        set stack [by_y [dict get $column_macros $letter]]
        if {[llength $stack] != 6} {
            error "regions: column $letter holds [llength $stack] macros, not 6"
        }
        set south [expr {$letter eq "B" ? 0 : 1}]
        set north [expr {$letter eq "B" ? 2 : 3}]
        lappend regions [list "bank $south channel" $lx [expr {[lindex $stack 0 5] + $halo}] $ux [expr {[lindex $stack 1 3] - $halo}]]
        lappend regions [list "bank $north channel" $lx [expr {[lindex $stack 4 5] + $halo}] $ux [expr {[lindex $stack 5 3] - $halo}]]
        set band_ly [expr {max($band_ly, [lindex $stack 2 5] + $halo)}]
        set band_uy [expr {min($band_uy, [lindex $stack 3 3] - $halo)}]
    }
    lappend regions [list {band} $b_lx $band_ly $core_ux $band_uy]
    lappend regions [list {gap B-C south} [expr {$b_ux + $halo}] $core_ly [expr {$c_lx - $halo}] $band_ly]
    lappend regions [list {gap B-C north} [expr {$b_ux + $halo}] $band_uy [expr {$c_lx - $halo}] $core_uy]
    return $regions
}

# name of the region that holds a point, or "other"
proc region_of_point {regions x y} {
    foreach region $regions {
        lassign $region name lx ly ux uy
        if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
            return $name
        }
    }
    return other
}

# cell area of a list of instances in um2
proc cells_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# Fences of the derivative's global placement, as {name units lx ly ux uy}. The band fence takes
# the band. The column A fence takes column A's middle for the units planned there: left free,
# the normalizer put its buffer registers and their clock gate copy in the gap north of the band,
# whose clock branch then routed 1,706 um for a 268 um span and set the latest arrival at global
# route, and the hop accumulator took a tenth of the gap between columns A and B. The placer
# counts 258,401 um2 of fixed cells into every fence region whatever its box (GPL-0301 stopped a
# 259,860 um2 fence for 116,657 um2 of cells), so a fence must be that much larger than its cells
# need; column A's middle is.
set column_a_units {{hop accumulator} {issue control} normalizer detector}
proc fence_boxes {owner} {
    set regions [floorplan_regions]
    set fences {}
    foreach {region units} [list band $::band_units {column A middle} $::column_a_units] {
        set box [lsearch -inline -index 0 $regions $region]
        lappend fences [concat [list [lindex [split $region] 0]] [list $units] [lrange $box 1 4]]
    }
    return $fences
}

# Create the fences with their member cells; write their boxes to a file that the region table
# reads. Returns the groups.
proc create_fences {box_file} {
    set block [ord::get_db_block]
    set owner [unit_of_cells]
    set groups {}
    set handle [open $box_file w]
    puts $handle "# fences of global placement, written by flow/global_place.tcl"
    foreach fence [fence_boxes $owner] {
        lassign $fence name units lx ly ux uy
        set region [odb::dbRegion_create $block ${name}_fence]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region [ord::microns_to_dbu $lx] [ord::microns_to_dbu $ly] \
            [ord::microns_to_dbu $ux] [ord::microns_to_dbu $uy]
        set group [odb::dbGroup_create $region ${name}_units]
        set members {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            if {[dict get $owner [$inst getName]] in $units} {
                $group addInst $inst
                lappend members $inst
            }
        }
        set area [cells_area $members]
        set box_area [expr {($ux - $lx) * ($uy - $ly)}]
        puts [format "global placement: %s fence %.1f %.1f %.1f %.1f (%.0f um2) holds %d cells, %.0f um2 (%s)" \
            $name $lx $ly $ux $uy $box_area [llength $members] $area [join $units {, }]]
        puts $handle [list $name $lx $ly $ux $uy]
        lappend groups [list $group $region]
    }
    close $handle
    return $groups
}

proc remove_fences {groups} {
    foreach item $groups {
        lassign $item group region
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
    if {[llength $groups]} {
        puts "global placement: [llength $groups] fences taken off"
    }
}

# nets with at least min_loads loads in two or more placement regions (each fence, and the core
# outside the fences)
proc nets_across_regions {min_loads} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set regions [dict create]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set group [[$iterm getInst] getGroup]
            dict set regions [expr {$group eq "NULL" ? "outside" : [$group getName]}] 1
            incr loads
        }
        if {$loads >= $min_loads && [dict size $regions] >= 2} {
            lappend found $net
        }
    }
    return $found
}
