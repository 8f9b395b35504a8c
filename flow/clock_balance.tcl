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
    foreach entry $groups {
        lassign $entry names count
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -load_pins [lmap name $names {sta::find_pin $name}] -buffer_cell $delay_buffer \
                -buffer_name clock_balance_delay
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
