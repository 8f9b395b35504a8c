# Balance of the AXI root against the core tree at the crossing registers
#
# The axi_clk tree is far smaller than the core tree, so its root carries a chain of delay
# buffers that brings its mean insertion at the crossing registers to that of core_clk. The tree
# stage builds the chain on placement estimates; the second route repair round trims it on the
# extracted wires.

# clock pins of the registers of one clock fed by registers of the other, by capturing clock
proc crossing_registers {} {
    set crossing [dict create]
    foreach {from to} {core_clk axi_clk axi_clk core_clk} {
        foreach path_end [find_timing_paths -from [all_registers -clock $from] -to [all_registers -clock $to] \
                -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            dict lappend crossing $to [sta::find_pin "[get_full_name [get_cells -of_objects [$path_end pin]]]/CLK"]
        }
    }
    return $crossing
}

# difference of the mean arrivals at the crossing registers (::crossing), axi_clk less core_clk,
# by corner
proc crossing_difference {} {
    sta::worst_slack_cmd max
    set times [dict create]
    dict for {clock pins} $::crossing {
        foreach pin [lsort -unique $pins] {
            set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            dict for {corner time} [dict get $arrivals $clock] {
                dict lappend times $clock,$corner [expr {1e9 * $time}]
            }
        }
    }
    set difference [dict create]
    foreach corner {slow fast} {
        set means($corner) [list [mean [dict get $times core_clk,$corner]] [mean [dict get $times axi_clk,$corner]]]
        dict set difference $corner [expr {[lindex $means($corner) 1] - [lindex $means($corner) 0]}]
        puts [format "clock tree: crossing registers at the %s corner, core_clk %.3f ns, axi_clk %.3f ns" \
            $corner {*}$means($corner)]
    }
    return $difference
}

# the root delay buffers from the port buffer on, and the net that the last one drives
proc axi_root_chain {} {
    set block [ord::get_db_block]
    set port_loads [lmap iterm [[[$block findBTerm axi_clk] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
    }]
    if {[llength $port_loads] != 1} {
        error "axi root: the axi_clk port drives [llength $port_loads] cells, not its port buffer alone"
    }
    set net [[[lindex $port_loads 0] findITerm X] getNet]
    set chain {}
    while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
        if {[llength $loads] != 1 || ![string match axi_root_delay* [[lindex $loads 0] getName]]} break
        lappend chain [lindex $loads 0]
        set net [[[lindex $loads 0] findITerm X] getNet]
    }
    return [list $chain $net]
}

# Take the last buffer off a delay chain: its loads move to its input net, and the buffer and
# the net that it drove are destroyed. Returns the input net.
proc remove_chain_end {buffer output_net} {
    set input_net [[$buffer findITerm A] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    return $input_net
}

# slow and fast arrival of axi_clk at a pin, in ns
proc axi_arrival {inst pin_name} {
    set pin [sta::find_pin "[$inst getName]/$pin_name"]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [lmap corner {slow fast} {expr {1e9 * [dict get $arrivals axi_clk $corner]}}]
}

# Add or take off root delay buffers so that the larger of the two corners' differences is least.
# Each buffer is judged to add the chain's mean stage delay at each corner, read on the present
# wires, since a new buffer repeats the chain's span of wire. Buffers go on at the chain's end,
# alternating between the two ends of the span as at the tree stage, and come off at the end.
proc rebalance_axi_root {buffer_cell span} {
    lassign [axi_root_chain] chain root_net
    if {[llength $chain] < 2} {
        error "axi root: [llength $chain] root delay buffers found, too few to measure a stage"
    }
    set difference [crossing_difference]
    lassign [axi_arrival [lindex $chain 0] A] first_slow first_fast
    lassign [axi_arrival [lindex $chain end] X] last_slow last_fast
    set stages [llength $chain]
    set step [dict create slow [expr {($last_slow - $first_slow) / $stages}] fast [expr {($last_fast - $first_fast) / $stages}]]
    set best 0
    set best_error 1e9
    for {set count [expr {-$stages + 1}]} {$count <= 10} {incr count} {
        set error [tcl::mathfunc::max {*}[lmap corner {slow fast} {
            expr {abs([dict get $difference $corner] + $count * [dict get $step $corner])}
        }]]
        if {$error < $best_error - 1e-6} {
            set best $count
            set best_error $error
        }
    }
    puts [format "axi root: %d buffers, stage %.3f ns slow, %.3f ns fast; difference %+.3f ns slow, %+.3f ns fast; %+d buffers leave %.3f ns at most" \
        $stages [dict get $step slow] [dict get $step fast] [dict get $difference slow] [dict get $difference fast] $best $best_error]

    set block [ord::get_db_block]
    set box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
    set near [list [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMin]] - 20.0}]]
    set far [list [lindex $near 0] [expr {[lindex $near 1] - $span}]]
    for {set index 0} {$index < $best} {incr index} {
        set location [expr {[llength $chain] % 2 ? $near : $far}]
        insert_buffer -net [$root_net getName] -buffer_cell $buffer_cell -location $location -buffer_name axi_root_delay
        lappend chain [[$root_net getFirstOutput] getInst]
    }
    for {set index 0} {$index > $best} {incr index -1} {
        set root_net [remove_chain_end [lindex $chain end] $root_net]
        set chain [lrange $chain 0 end-1]
    }
    return $best
}
