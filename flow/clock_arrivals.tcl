# Clock arrivals at registers

# Read each register's arrival as the sign-off SDC procedures do, midway between early and late at
# each corner, so that the means here are the ones that the port budgets count from. The result is
# a dictionary of clock, corner and clock pin, in ns.
proc clock_arrivals {with_macros} {
    set skip [expr {$with_macros ? {} : [::clock_arrival::macros]}]
    set found [dict create]
    dict for {clock pins} [::clock_arrival::latencies $skip] {
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict set found $clock $corner [get_full_name $pin] [expr {1e9 * $time}]
            }
        }
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# clock pins of the registers on port paths
proc port_registers {} {
    set found {}
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {core_clk axi_clk core_rst_n axi_rst_n scan_en test_mode}} {
            lappend inputs $port
        }
    }
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend found [get_full_name [get_cells -of_objects [$path_end pin]]]/CLK
    }
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
            -endpoint_path_count 16 -unique_paths_to_endpoint] {
        set start [get_property $path_end startpoint]
        if {![$start is_top_level_port]} {
            lappend found [get_full_name [get_cells -of_objects $start]]/CLK
        }
    }
    return [lsort -unique $found]
}

# outputs of core tree buffers ahead of any clock gate, with their slow arrival in ns
proc clock_taps {} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set taps {}
    set nets [list [[$block findBTerm core_clk] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm X]
            set driven [$output getNet]
            if {$driven eq "NULL"} continue
            lappend nets $driven

            # a delay chain's inner nets would slow the whole subtree behind it
            if {[string match {clock_balance_delay*} [$inst getName]]} continue
            set pin [sta::find_pin "[$inst getName]/X"]
            set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] core_clk slow]
            lassign [$output getAvgXY] found tap_x tap_y
            lappend taps [list $driven [expr {1e9 * $arrival}] $tap_x $tap_y]
        }
    }
    return $taps
}

# boxes of the macros, in database units
proc macro_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# whether the box spanned by two points overlaps a macro
proc crosses_macro {boxes x1 y1 x2 y2} {
    set low_x [expr {min($x1, $x2)}]
    set high_x [expr {max($x1, $x2)}]
    set low_y [expr {min($y1, $y2)}]
    set high_y [expr {max($y1, $y2)}]
    foreach box $boxes {
        lassign $box x_min y_min x_max y_max
        if {$low_x < $x_max && $high_x > $x_min && $low_y < $y_max && $high_y > $y_min} {
            return 1
        }
    }
    return 0
}

# the tap with room for a load whose arrival comes nearest the target, with 20 ps per 100 um of
# wire as a tie break. If a reach is given, the tap lies within it and no macro stands in the box
# between the tap and the load, so that the new wire can't run round a macro.
proc best_tap {taps x y target {reach 1e9}} {
    set best ""
    set best_cost 1e9
    set boxes [expr {$reach < 1e9 ? [macro_boxes] : {}}]
    foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        if {[llength [$net getITerms]] > 8} continue
        set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
        if {$distance > $reach} continue
        if {[llength $boxes] && [crosses_macro $boxes $x $y $tap_x $tap_y]} continue
        set cost [expr {abs($arrival - $target) + 0.0002 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $tap
        }
    }
    return $best
}

# whether a clock pin sits behind a clock gate
proc gated {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 1
        }
        if {[string match {sg13g2_*lgcp_*} [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Put a buffer in front of each port register more than the window ahead of the mean of its
# clock's port registers, and move each ungated core register more than the window behind it onto
# the tap nearest that mean, within reach if a reach is given, where that tap comes at least 50 ps
# nearer the mean than the register's own arrival. Scan chains end on ungated registers anywhere in
# the core, and a bank register that ended one came 0.40 ns late. After detailed routing a move is
# routed round whatever stands in between: a tap 413 um away, whose wire ran round tone history 1,
# left two registers at 206 ps of clock slew at the typical corner, so the route repair rounds give
# a reach. At the tree the moved leaves are routed with the rest, and no reach is given. Without
# the 50 ps rule a register 0.21 ns late moved onto a tap 0.19 ns early, which the extracted wires
# then made 0.39 ns early. Returns the number of registers changed.
proc align_port_registers {taps window delay_buffer {reach 1e9}} {
    set times [clock_arrivals 0]
    set port_pins [port_registers]
    set early {}
    set late {}
    foreach clock {core_clk axi_clk} {
        set arrivals [dict get $times $clock slow]
        set average [mean [lmap name $port_pins {
            if {![dict exists $arrivals $name]} continue
            dict get $arrivals $name
        }]]
        foreach name $port_pins {
            if {![dict exists $arrivals $name]} continue
            set arrival [dict get $arrivals $name]
            if {$arrival < $average - $window} {
                lappend early [sta::find_pin $name]
            } elseif {$clock eq "core_clk" && $arrival > $average + $window} {
                lappend late $name $average $arrival
            }
        }
    }
    foreach pin $early {
        insert_buffer -load_pins [list $pin] -buffer_cell $delay_buffer -buffer_name port_clock_delay
    }
    set moved 0
    foreach {name average arrival} $late {
        set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
        if {$iterm eq "NULL" || $iterm eq "" || [gated $iterm]} continue
        lassign [$iterm getAvgXY] found x y
        set best [best_tap $taps $x $y $average $reach]
        if {$best eq "" || [lindex $best 0] eq [$iterm getNet]} continue
        if {abs([lindex $best 1] - $average) > abs($arrival - $average) - 0.050} continue
        $iterm disconnect
        $iterm connect [lindex $best 0]
        incr moved
    }
    puts "clock tree: [llength $early] port registers delayed and $moved moved to an earlier tap, of [expr {[llength $late] / 3}] late, by more than $window ns"
    return [expr {[llength $early] + $moved}]
}
