# Clock tree balancing

# slow-corner arrival of core_clk at a pin of the database, in ns
proc slow_arrival {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals core_clk slow]} {
        return ""
    }
    return [expr {1e9 * [dict get $arrivals core_clk slow]}]
}

proc clock_gate_cell {inst} {
    return [string match {sg13g2_*lgcp_*} [[$inst getMaster] getName]]
}

proc clock_buffer_cell {inst} {
    return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

# Gather the balancing units of the core clock. A unit is a buffer that drives only registers, or
# a clock gate with everything behind it. The result maps each unit to its clock input and the
# arrivals at its registers.
proc clock_units {} {
    sta::worst_slack_cmd max
    set units [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match {sg13g2_sdf*} [[$inst getMaster] getName]]} continue
        set clock [$inst findITerm CLK]
        set net [$clock getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set arrival [slow_arrival $clock]
        if {$arrival eq ""} continue

        # walk up to the first clock gate, if there is one
        set unit [$driver getInst]
        set gate ""
        set cell $unit
        while {1} {
            if {[clock_gate_cell $cell]} {
                set gate $cell
                break
            }
            if {![clock_buffer_cell $cell]} break
            set input [[$cell findITerm A] getNet]
            if {$input eq "NULL" || [llength [$input getBTerms]]} break
            set upper [$input getFirstOutput]
            if {$upper eq "NULL"} break
            set cell [$upper getInst]
        }
        if {$gate ne ""} {
            dict lappend units $gate $arrival
        } elseif {[clock_buffer_cell $unit]} {
            dict lappend units $unit $arrival
        }
    }

    # keep buffers whose loads are all registers
    set result [dict create]
    dict for {unit arrivals} $units {
        if {[clock_gate_cell $unit]} {
            set input [$unit findITerm CLK]
        } else {
            set input [$unit findITerm A]
            set pure 1
            foreach iterm [[[$unit findITerm X] getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[string match {sg13g2_sdf*} [[$load getMaster] getName]] || [string match {clkload*} [$load getName]]} continue
                set pure 0
            }
            if {!$pure} continue
        }
        dict set result $unit [list $input $arrivals]
    }
    return $result
}

# Take out buffers left without loads, and those above them that then drive nothing.
proc remove_idle_clock_buffers {net} {
    set removed 0
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set driver [$net getFirstOutput]
        if {$loads || $driver eq "NULL"} break
        set inst [$driver getInst]
        if {![clock_buffer_cell $inst]} break
        set upper [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        set ::removed_clock_nets($net) 1
        odb::dbNet_destroy $net
        incr removed
        set net $upper
    }
    return $removed
}

# Move each unit whose registers stand outside the window around the target onto the tap whose
# arrival, with a wire allowance for the distance, brings them nearest the target. A unit early
# with no later tap in reach gets a delay buffer ahead of it. Returns the number of changes.
proc balance_clock_units {target window reach wire_delay delay_buffer kind} {
    set taps [clock_taps]
    set boxes [macro_boxes]
    set moved 0
    set delayed 0
    set removed 0

    # measure every unit before the first change
    set work {}
    set early {}
    dict for {unit entry} [clock_units] {
        if {($kind eq "gates") != [clock_gate_cell $unit]} continue
        lassign $entry input arrivals
        set error [expr {[mean $arrivals] - $target}]
        if {abs($error) <= $window || ($kind eq "gates" && $error < 0)} continue
        set input_arrival [slow_arrival $input]
        if {$input_arrival eq ""} continue
        lappend work [list $unit $input $error [expr {$input_arrival - $error}]]
    }

    foreach item $work {
        lassign $item unit input error wanted
        set own_net [expr {[clock_gate_cell $unit] ? "NULL" : [[$unit findITerm X] getNet]}]
        lassign [$input getAvgXY] found x y

        set best ""
        set best_miss [expr {abs($error) - 0.05}]
        foreach tap $taps {
            lassign $tap net arrival tap_x tap_y
            if {$net eq $own_net || $net eq [$input getNet] || [info exists ::removed_clock_nets($net)]} continue
            if {[llength [$net getITerms]] > 8 || [info exists used($net)]} continue
            set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
            if {$distance > $reach} continue
            set miss [expr {abs($arrival + $wire_delay * $distance - $wanted)}]
            if {$miss >= $best_miss} continue
            if {[crosses_macro $boxes $x $y $tap_x $tap_y]} continue
            set best_miss $miss
            set best $net
        }

        if {$best ne ""} {
            set old [$input getNet]
            $input disconnect
            $input connect $best
            set used($best) 1
            incr removed [remove_idle_clock_buffers $old]
            incr moved
        } elseif {$error < -$window} {
            lappend early [sta::find_pin "[$unit getName]/[[$input getMTerm] getName]"]
        }
    }

    # delay the early units once the moved wires have parasitics again
    estimate_parasitics -placement
    foreach pin $early {
        insert_buffer -load_pins [list $pin] -buffer_cell $delay_buffer -buffer_name clock_balance_delay
        incr delayed
    }
    puts "clock balance: $moved units moved to another tap, $delayed delayed, $removed idle buffers removed"
    return [expr {$moved + $delayed}]
}

# spread of the core registers at the slow corner
proc core_spread {} {
    set values [dict values [dict get [clock_arrivals 0] core_clk slow]]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list [mean $values] $low $high [expr {$high - $low}]]
}

# Size the core tree by level: buffers that drive only registers take the leaf cell and the rest
# the branch cell. The tree builder picks its largest buffer throughout, which doubles the power
# of a leaf that drives eight flops.
proc size_clock_tree {leaf_cell branch_cell} {
    set db [ord::get_db]
    set leaf_master [$db findMaster $leaf_cell]
    set branch_master [$db findMaster $branch_cell]
    set leaves 0
    set branches 0
    set centred 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match {clkbuf_*} [$inst getName]] && ![string match {delaybuf_*} [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match {sg13g2_sdf*} [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
            }
        }
        if {$leaf} {
            $inst swapMaster $leaf_master
            incr leaves

            # put a leaf among its registers, so that its long wire is the input, driven by a branch
            set x 0
            set y 0
            set count 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [[$iterm getInst] getLocation] load_x load_y
                set x [expr {$x + $load_x}]
                set y [expr {$y + $load_y}]
                incr count
            }
            lassign [$inst getLocation] inst_x inst_y
            set x [expr {$x / max(1, $count)}]
            set y [expr {$y / max(1, $count)}]
            if {$count && abs($x - $inst_x) + abs($y - $inst_y) > [ord::microns_to_dbu 30]} {
                $inst setLocation $x $y
                incr centred
            }
        } else {
            $inst swapMaster $branch_master
            incr branches
        }
    }
    puts "clock tree: $leaves leaf buffers sized to $leaf_cell, $centred of them moved among their registers, $branches branch buffers to $branch_cell"
}

# earliest and latest register arrival behind each clock cell, by instance name
proc subtree_bounds {net arrivals bounds_name} {
    upvar 1 $bounds_name bounds
    set low 1e9
    set high -1e9
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $arrivals $name]} {
            set value [dict get $arrivals $name]
            set low [expr {min($low, $value)}]
            set high [expr {max($high, $value)}]
            continue
        }
        set output [expr {[clock_gate_cell $inst] ? [$inst findITerm GCLK] : [$inst findITerm X]}]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {![clock_gate_cell $inst] && ![clock_buffer_cell $inst]} continue
        lassign [subtree_bounds [$output getNet] $arrivals bounds] child_low child_high
        set bounds([$inst getName]) [list $child_low $child_high $iterm [$output getNet]]
        set low [expr {min($low, $child_low)}]
        set high [expr {max($high, $child_high)}]
    }
    return [list $low $high]
}

# Delay whole subtrees that come early, from the root down, so that every register of the core
# clock lands within the spread of the latest one. A subtree is delayed only as far as its own
# latest register allows, and the rest is left to the subtrees below it. Returns the number of
# delay buffers.
proc delay_early_subtrees {spread step delay_buffer {quantile 1.0}} {
    set arrivals [dict create]
    dict for {name time} [dict get [clock_arrivals 0] core_clk slow] {
        dict set arrivals [string map {[ \\[ ] \\]} $name] $time
    }
    set root [[[ord::get_db_block] findBTerm core_clk] getNet]
    lassign [subtree_bounds $root $arrivals bounds] low high

    # A quantile under 1 leaves the latest few registers out of the reference, so that one late
    # branch does not pull the whole tree after it.
    set sorted [lsort -real [dict values $arrivals]]
    set high [lindex $sorted [expr {min([llength $sorted] - 1, int($quantile * [llength $sorted]))}]]
    set floor [expr {$high - $spread}]

    # walk the tree from the root with the delay already added above each cell
    set pending [list [list $root 0.0]]
    set inserted 0
    set pins {}
    set groups {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net added
        set pending [lrange $pending 1 end]

        # Registers that share a net with clock cells can only be delayed by a buffer of their own.
        set registers {}
        set cells 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $arrivals $name]} {
                lappend registers $name [dict get $arrivals $name]
            } else {
                incr cells
            }
        }
        if {$cells && [llength $registers]} {
            set values [dict values $registers]
            set need [expr {$floor - [tcl::mathfunc::min {*}$values] - $added}]
            set room [expr {$high - [tcl::mathfunc::max {*}$values] - $added}]
            set count [expr {int(floor(min($need, $room) / $step))}]
            if {$count > 0} {
                lappend groups [list [dict keys $registers] $count]
                incr inserted $count
            }
        }

        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [[$iterm getInst] getName]
            if {![info exists bounds($name)]} continue
            lassign $bounds($name) child_low child_high input output
            set need [expr {$floor - $child_low - $added}]
            set room [expr {$high - $child_high - $added}]
            set count [expr {int(floor(min($need, $room) / $step))}]
            if {$count > 0} {
                lappend pins [list $name [[$input getMTerm] getName] $count]
                incr inserted $count
            }
            lappend pending [list $output [expr {$added + max(0, $count) * $step}]]
        }
    }

    foreach entry $pins {
        lassign $entry name term count
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -load_pins [list [sta::find_pin $name/$term]] -buffer_cell $delay_buffer \
                -buffer_name clock_balance_delay
        }
    }
    # Give each register of a group a chain of its own, at the register. One buffer for two
    # registers 400 um apart stood 200 um from each and gave bank 1's forward_miss 165.6 ps of clock
    # slew at the typical corner once routed.
    foreach entry $groups {
        lassign $entry names count
        set block [ord::get_db_block]
        foreach name $names {
            lassign [[$block findInst [file dirname $name]] getLocation] register_x register_y
            set location [list [ord::dbu_to_microns $register_x] [ord::dbu_to_microns $register_y]]
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -load_pins [list [sta::find_pin $name]] -buffer_cell $delay_buffer \
                    -location $location -buffer_name clock_balance_delay
            }
        }
    }
    puts [format "clock balance: registers from %.3f to %.3f ns, %d delay buffers ahead of %d subtrees and %d register groups" \
        $low $high $inserted [llength $pins] [llength $groups]]
    return $inserted
}

# Split clock nets with more loads than the fanout limit. The tree builder gives a compact gated
# subtree one root that drives all its branch buffers (32 on the hop accumulator's tree gate).
# Loads are taken in order along the longer side of their bounding box and handed out in groups,
# each behind a buffer at the group's centroid, so that no group spans the whole subtree.
proc split_clock_fanout {limit buffer_cell} {
    set split 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        if {[llength $loads] <= $limit} continue
        set xs [lmap load $loads {lindex $load 0}]
        set ys [lmap load $loads {lindex $load 1}]
        set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set loads [lsort -integer -index [expr {$wide ? 0 : 1}] $loads]
        set groups [expr {int(ceil([llength $loads] / double($limit)))}]
        set size [expr {int(ceil([llength $loads] / double($groups)))}]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set group [lrange $loads $first [expr {$first + $size - 1}]]
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
            insert_buffer -load_pins [lmap load $group {sta::find_pin [lindex $load 2]}] -buffer_cell $buffer_cell \
                -buffer_name clock_fanout -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
        incr split
    }
    puts "clock tree: $split clock nets split to $limit loads or fewer"
    return $split
}

# Give a buf_16 to every tree buffer whose net holds more than the limit, since a long branch to
# leaves spread over a channel slowed its far leaf by 0.7 ns once routed.
proc strengthen_heavy_clock_nets {limit cell} {
    set master [[ord::get_db] findMaster $cell]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![clock_buffer_cell $inst] || [[$inst getMaster] getName] eq $cell} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set sta_net [get_nets -quiet [$net getName]]
        if {$sta_net eq ""} continue
        if {1e12 * [$sta_net capacitance [sta::cmd_scene] max] > $limit} {
            $inst swapMaster $master
            incr count
        }
    }
    puts "clock tree: $count tree buffers driving more than $limit pF sized to $cell"
    return $count
}

# x intervals of the core that no macro covers over the rows from y1 to y2, in database units
proc free_columns {y1 y2} {
    if {![info exists ::macro_box_list]} {
        set ::macro_box_list [macro_boxes]
    }
    set core [[ord::get_db_block] getCoreArea]
    set low [expr {min($y1, $y2)}]
    set high [expr {max($y1, $y2)}]
    set covered {}
    foreach box $::macro_box_list {
        lassign $box x_min y_min x_max y_max
        if {$low < $y_max && $high > $y_min} {
            lappend covered [list $x_min $x_max]
        }
    }
    set free {}
    set start [$core xMin]
    foreach span [lsort -integer -index 0 $covered] {
        lassign $span x_min x_max
        if {$x_min > $start} {
            lappend free [list $start $x_min]
        }
        set start [expr {max($start, $x_max)}]
    }
    if {$start < [$core xMax]} {
        lappend free [list $start [$core xMax]]
    }
    return $free
}

# whether a vertical wire at x from y1 to y2 would run over a macro
proc column_blocked {x y1 y2} {
    foreach span [free_columns $y1 $y2] {
        lassign $span low high
        if {$x >= $low && $x <= $high} {
            return 0
        }
    }
    return 1
}

# the x of a free column that joins x1 to x2 by the shortest path, kept off the macros' edges
proc detour_column {x1 x2 y1 y2} {
    set best ""
    set best_cost 1e18
    set margin [ord::microns_to_dbu 20]
    foreach span [free_columns $y1 $y2] {
        lassign $span low high
        set inner_low [expr {min($low + $margin, ($low + $high) / 2)}]
        set inner_high [expr {max($high - $margin, ($low + $high) / 2)}]
        set x [expr {max($inner_low, min($inner_high, ($x1 + $x2) / 2))}]
        set cost [expr {abs($x1 - $x) + abs($x - $x2)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $x
        }
    }
    return $best
}

# loads of a clock net that no wire from its driver can reach without running over a macro. The
# SRAMs block Metal1 to Metal4 and Metal5 runs horizontally, so both L-shaped paths to such a load
# cross a macro, and the route runs round it.
proc blocked_loads {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {[column_blocked $driver_x $driver_y $y] && [column_blocked $x $driver_y $y]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# nets behind a clock buffer, itself included
proc nets_behind {inst} {
    set found {}
    set pending [list $inst]
    while {[llength $pending]} {
        set cell [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {![clock_buffer_cell $cell]} continue
        set net [[$cell findITerm X] getNet]
        if {$net eq "NULL"} continue
        dict set found $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pending [$iterm getInst]
            }
        }
    }
    return $found
}

# Hang a clock load on the latest tap within reach, outside the excluded nets, that comes no later
# than its present arrival with 20 ps per 100 um of wire and has no macro in the box between.
# Returns the tap's net, or nothing.
proc hang_on_tap {iterm taps boxes reach excluded} {
    set needed [slow_arrival $iterm]
    if {$needed eq ""} {
        return ""
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_room 1e9
    foreach tap $taps {
        lassign $tap tap_net arrival tap_x tap_y
        if {$tap_net eq [$iterm getNet] || [dict exists $excluded $tap_net]} continue
        if {[llength [$tap_net getITerms]] > 8} continue
        set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
        if {$distance > $reach} continue
        set room [expr {$needed - $arrival - 0.0002 * $distance}]
        if {$room < 0.0 || $room >= $best_room} continue
        if {[crosses_macro $boxes $x $y $tap_x $tap_y]} continue
        set best_room $room
        set best $tap_net
    }
    if {$best ne ""} {
        $iterm disconnect
        $iterm connect $best
        puts [format "clock tree: %s/%s hung on %s, %.3f ns early" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [$best getName] $best_room]
    }
    return $best
}

# Hang a blocked load on a tap on its side, or else each load behind it, down to four levels of
# buffers. Returns the pins that stay where they were.
proc hang_blocked {iterm taps boxes reach excluded idle_name {depth 0}} {
    upvar 1 $idle_name idle
    if {[hang_on_tap $iterm $taps $boxes $reach $excluded] ne ""} {
        return {}
    }
    set inst [$iterm getInst]
    if {$depth >= 4 || ![clock_buffer_cell $inst]} {
        return [list $iterm]
    }
    set output [[$inst findITerm X] getNet]
    set left {}
    foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
            lappend left {*}[hang_blocked $load $taps $boxes $reach $excluded idle [expr {$depth + 1}]]
        }
    }
    if {[llength $left]} {
        return [list $iterm]
    }
    dict set idle $output 1
    return {}
}

# Hang every clock load that its driver reaches only round a macro on a tap of the core tree on
# its own side of the macros. The tree is built on straight-line estimates, and two branches from
# the search channel into bank 2's channel routed 955 to 2,285 um against 484 to 728 um estimated,
# so their registers came 0.3 to 0.4 ns after the mean. A load that needs an earlier tap than
# its side has is taken apart, and the loads behind it are hung one by one. The balancing below
# delays each by what is left. A load with no such tap keeps its driver. Where the way round is
# longer than two repeater spans, it gets a buffer at the corner of a free column on its own rows,
# fed from a second one on the driver's rows, so that every wire is straight and the estimates see
# its length. Two such buffers on a 630 um way round to the history channel cost 0.3 ns, which the
# rest of the tree was then padded to.
proc rehang_blocked_loads {reach buffer_cell} {
    set taps [clock_taps]
    set boxes [macro_boxes]

    # Only loads of the ungated tree go on a tap, since every tap lies ahead of the clock gates. A
    # load behind a gate that moved there lost its gate: two of butterfly 1's registers of the
    # derivative then ran on the free clock, and sign-off's equivalence check failed.
    set ungated [dict create]
    foreach tap $taps {
        dict set ungated [lindex $tap 0] 1
    }
    set idle [dict create]
    set detours {}
    set blocked_count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
        set loads [blocked_loads $net]
        if {![llength $loads]} continue
        lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
        set groups [dict create]
        foreach iterm $loads {
            incr blocked_count
            set excluded [nets_behind [$iterm getInst]]
            dict set excluded $net 1
            if {[dict exists $ungated $net] && ![llength [hang_blocked $iterm $taps $boxes $reach $excluded idle]]} continue
            lassign [$iterm getAvgXY] found x y
            set column [detour_column $driver_x $x $driver_y $y]
            if {$column eq ""} {
                error "clock tree: no free column between [[$iterm getInst] getName] and its driver"
            }
            set side [expr {$y > $driver_y ? "up" : "down"}]
            dict lappend groups "$column $side" [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        dict for {key group} $groups {
            lappend detours [list [$net getName] $driver_x $driver_y $group]
        }
    }
    set removed 0
    foreach net [dict keys $idle] {
        incr removed [remove_idle_clock_buffers $net]
    }
    estimate_parasitics -placement

    # route what is left round the macros
    set buffers 0
    set left_count 0
    foreach detour $detours {
        lassign $detour name driver_x driver_y group
        set count [llength $group]
        incr left_count $count
        set sink_x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / $count}]
        set sink_y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / $count}]
        set column [detour_column $driver_x $sink_x $driver_y $sink_y]
        set straight [ord::dbu_to_microns [expr {abs($driver_x - $sink_x) + abs($driver_y - $sink_y)}]]
        set length [ord::dbu_to_microns [expr {abs($driver_x - $column) + abs($driver_y - $sink_y) + abs($column - $sink_x)}]]
        if {$length <= 2 * $reach} {
            puts [format "clock tree: %d loads of %s left to the router, %.0f um round the macros for %.0f um straight" \
                $count $name $length $straight]
            continue
        }
        insert_buffer -load_pins [lmap load $group {sta::find_pin [lindex $load 2]}] -buffer_cell $buffer_cell \
            -location [list [ord::dbu_to_microns $column] [ord::dbu_to_microns $sink_y]] -buffer_name clock_detour
        incr buffers
        set first [sta::sta_to_db_pin [sta::find_pin [lindex $group 0 2]]]
        set corner [[[$first getNet] getFirstOutput] getInst]
        if {abs($driver_x - $column) > [ord::microns_to_dbu 30]} {
            insert_buffer -load_pins [list [sta::find_pin "[$corner getName]/A"]] -buffer_cell $buffer_cell \
                -location [list [ord::dbu_to_microns $column] [ord::dbu_to_microns $driver_y]] -buffer_name clock_detour
            incr buffers
        }
        puts [format "clock tree: %d loads of %s routed round the macros at x %.0f um, %.0f um for %.0f um straight" \
            $count $name [ord::dbu_to_microns $column] $length $straight]
    }
    puts "clock tree: $blocked_count clock loads behind macros, $left_count routed round them with $buffers detour buffers, $removed idle buffers removed"
    return $blocked_count
}

# Take the chain of single-load buffers behind a clock port's buffer off and repeat the wire from
# the port buffer to the chain's loads every distance um, on a straight line to their centroid.
proc repeat_clock_trunk {port distance buffer_cell} {
    set block [ord::get_db_block]
    set driver [[lindex [lmap iterm [[[$block findBTerm $port] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
    set trunk [[$driver findITerm X] getNet]
    set chain {}
    set net $trunk
    while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![clock_buffer_cell $inst]} break
        lappend chain $inst
        set net [[$inst findITerm X] getNet]
    }
    if {![llength $chain]} {
        puts "clock tree: the buffer of $port drives no chain of buffers"
        return 0
    }

    # bypass the chain in the database
    set end $net
    foreach load [$end getITerms] {
        if {![$load isInputSignal]} continue
        $load disconnect
        $load connect $trunk
    }
    foreach inst $chain {
        set output [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$output ne $end && $output ne $trunk} {
            odb::dbNet_destroy $output
        }
    }
    odb::dbNet_destroy $end

    # repeat from the far end back towards the port buffer
    lassign [$driver getLocation] start_x start_y
    set x 0
    set y 0
    set count 0
    foreach load [$trunk getITerms] {
        if {![$load isInputSignal]} continue
        lassign [[$load getInst] getLocation] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        incr count
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set length [ord::dbu_to_microns [expr {abs($x - $start_x) + abs($y - $start_y)}]]
    set repeaters [expr {max(0, int(ceil($length / $distance)) - 1)}]
    for {set index $repeaters} {$index >= 1} {incr index -1} {
        set fraction [expr {double($index) / ($repeaters + 1)}]
        set location [list [ord::dbu_to_microns [expr {round($start_x + $fraction * ($x - $start_x))}]] \
            [ord::dbu_to_microns [expr {round($start_y + $fraction * ($y - $start_y))}]]]
        insert_buffer -net [$trunk getName] -buffer_cell $buffer_cell -location $location -buffer_name clock_trunk
    }
    puts [format "clock tree: %s trunk of %.0f um, %d chain buffers replaced by %d repeaters" \
        $port $length [llength $chain] $repeaters]
    return $repeaters
}
