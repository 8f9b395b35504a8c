# Petalite clock tree
source flow/settings.tcl
source flow/load.tcl
source flow/clock_arrivals.tcl
source flow/clock_balance.tcl
set_thread_count $threads
read_db $results/3_place.odb
set ::scan_controls_free 1
set ::env(CORE_PERIOD) $repair_period
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $layout_dont_use
set block [ord::get_db_block]

# Take the SRAM clock pins off the core clock for now. The tree builder would delay them to the
# registers' arrival, and they are hung on the built tree ahead of the registers instead.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach name {A_CLK B_CLK} {
        set iterm [$inst findITerm $name]
        $iterm disconnect
        lappend pins $iterm
    }
    lappend sram_clock_pins $inst $pins
}
puts "clock tree: [dict size $sram_clock_pins] SRAMs taken off core_clk"

# Give a clock gate a copy for each group of its registers that lies far from the rest. The bank
# forwarding gates each held a few address registers 700 um from the bank and a few count
# registers at the die's east edge, and their subtrees, a nanosecond deep, set the latest arrival
# that the whole tree is balanced to. A group is split while any of its registers lies farther
# than the reach from the group's median.
proc median_of {values} {
    return [lindex [lsort -integer $values] [expr {[llength $values] / 2}]]
}
proc split_far {loads reach} {
    set middle_x [median_of [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]]
    set middle_y [median_of [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]]
    set near {}
    set far {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $middle_x) + abs($y - $middle_y) > $reach} {
            lappend far $iterm
        } else {
            lappend near $iterm
        }
    }
    return [list $near $far]
}
set copies 0
foreach inst [$block getInsts] {
    if {![string match {sg13g2_*lgcp_*} [[$inst getMaster] getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set groups {}
    set rest $loads
    while {[llength $rest] >= 2 && [llength $groups] < 4} {
        lassign [split_far $rest [ord::microns_to_dbu $gate_split_reach]] near far
        if {[llength $near] == 0} break
        lappend groups $near
        set rest $far
    }
    if {[llength $rest]} {
        lappend groups $rest
    }
    if {[llength $groups] < 2} continue
    foreach group [lrange $groups 1 end] {
        incr copies
        set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy_$copies]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block gated_clock_copy_$copies]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus PLACED
    }
    puts "clock tree: [$inst getName] copied for [llength $groups] groups of [join [lmap group $groups {llength $group}] {, }] registers"
}
puts "clock tree: $copies clock gate copies"

# Move every clock gate to the median of the registers that it gates, so that the gated clock
# leaves it on a short wire. Global placement puts a gate by its enable logic, and a bank's gate
# stood in the butterfly channel, 460 um and a macro away from most of its registers.
set gates 0
foreach inst [$block getInsts] {
    if {![string match {sg13g2_*lgcp_*} [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] load_x load_y
        lappend xs $load_x
        lappend ys $load_y
    }
    if {![llength $xs]} continue
    set middle_index [expr {[llength $xs] / 2}]
    $inst setLocation [lindex [lsort -integer $xs] $middle_index] [lindex [lsort -integer $ys] $middle_index]
    incr gates
}
detailed_placement -max_displacement {600 200}
puts "clock tree: $gates clock gates moved to their registers"

# Build both trees from their ports. The Liberty fanout limit of 8 holds on clock nets too, so
# leaf clusters stay at 8 sinks. Repeaters every 800 um keep the trunk to few levels, and the clock
# gates are clustered within 200 um so that no gate hangs on a long wire. Dummy loads are left out,
# since the tree is balanced by delay buffers below.
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers -tree_buf $tree_branch_buffer \
    -sink_clustering_enable -sink_clustering_size $tree_cluster_size \
    -sink_clustering_max_diameter $tree_cluster_diameter \
    -macro_clustering_size $tree_cluster_size -macro_clustering_max_diameter $gate_cluster_diameter \
    -distance_between_buffers $tree_buffer_distance -dont_use_dummy_load -repair_clock_nets
report_cts

# Take off the tree builder's latency-balancing buffers, which pad the register tree's root to the
# clock gates' subtrees. The balancing below pads only the subtrees that come early.
set delay_buffers [lmap inst [$block getInsts] {expr {[string match delaybuf_* [$inst getName]] ? [$inst getName] : [continue]}}]
if {[llength $delay_buffers]} {
    remove_buffers {*}$delay_buffers
}
puts "clock tree: [llength $delay_buffers] latency-balancing buffers taken off"

# Pull every tree buffer that stands more than 100 um from the middle of its pins back to that
# middle. The tree builder legalizes a buffer that falls on a macro to the nearest row, which can
# be behind the macro, and the wire then runs around it (the root of bank 2's forward clock stood
# 450 um from its gate and its registers).
for {set round 1} {$round <= 2} {incr round} {
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match {clkbuf_*} [$inst getName]]} continue
        set x 0
        set y 0
        set count 0
        foreach net [list [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]] {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $inst} continue
                lassign [$iterm getAvgXY] found pin_x pin_y
                set x [expr {$x + $pin_x}]
                set y [expr {$y + $pin_y}]
                incr count
            }
        }
        if {$count == 0} continue
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x / $count}]
        set y [expr {$y / $count}]
        if {abs($x - $inst_x) + abs($y - $inst_y) > [ord::microns_to_dbu 100]} {
            $inst setLocation $x $y
            incr moved
        }
    }
    detailed_placement -max_displacement {600 200}
    puts "clock tree: round $round, $moved tree buffers moved to the middle of their pins"
}

# Move each clock gate that drives a single buffer next to that buffer. The tree builder puts a
# gated subtree's root at the middle of its registers, which stood 460 um from bank 0's forward
# gate, and the gate's output then drove the whole wire (1.39 ns of slew at global routing). The
# wire now runs from the core tree to the gate's clock input, where repair_clock_nets below
# repeats it.
set gates 0
foreach inst [$block getInsts] {
    if {![string match {sg13g2_*lgcp_*} [[$inst getMaster] getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![string match {sg13g2_buf_*} [[[lindex $loads 0] getMaster] getName]]} continue
    lassign [[lindex $loads 0] getLocation] load_x load_y
    lassign [$inst getLocation] gate_x gate_y
    if {abs($load_x - $gate_x) + abs($load_y - $gate_y) > [ord::microns_to_dbu 50]} {
        $inst setLocation $load_x $load_y
        incr gates
    }
}
detailed_placement -max_displacement {600 200}
puts "clock tree: $gates clock gates moved next to their subtree roots"

# The tree's root stands at the middle of its sinks. Put a buffer at each clock port, so that the
# port drives no long wire, and repeat the wire from there to the root.
proc load_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
foreach {port offset} {core_clk {20 0} axi_clk {0 -20}} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set location [list [expr {[ord::dbu_to_microns [$box xMin]] + [lindex $offset 0]}] \
        [expr {[ord::dbu_to_microns [$box yMin]] + [lindex $offset 1]}]]
    insert_buffer -net $port -buffer_cell $tree_root_buffer -location $location -buffer_name ${port}_port_buffer
}

# hang clock loads behind macros on their own side, then repeat long wires
set_propagated_clock [all_clocks]
estimate_parasitics -placement
rehang_blocked_loads $tree_repair_distance $tree_branch_buffer
repair_clock_nets -max_wire_length $tree_repair_distance

# Repeat each port's trunk at the trunk distance. The wire repair above repeats it like any clock
# net, and in the derivative it put five buffers on the 1,350 um from core_clk's pin to the roots.
if {$trunk_repeater_distance > $tree_repair_distance} {
    foreach port {core_clk axi_clk} {
        repeat_clock_trunk $port $trunk_repeater_distance $tree_root_buffer
    }
}

# legalize the tree
detailed_placement -max_displacement {600 200}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "clock tree: built, core registers at %.3f ns mean, %.3f to %.3f, spread %.3f ns" {*}[core_spread]]

# Size the tree by level, then balance it. Clock gates whose registers come late move to an
# earlier tap, and subtrees that come early get delay buffers ahead of them.
split_clock_fanout $tree_cluster_size $tree_branch_buffer
size_clock_tree $tree_leaf_buffer $tree_branch_buffer
detailed_placement -max_displacement {600 200}
estimate_parasitics -placement
strengthen_heavy_clock_nets $tree_heavy_net $tree_root_buffer
estimate_parasitics -placement
set values [lsort -real [dict values [dict get [clock_arrivals 0] core_clk slow]]]
set balance_target [lindex $values [expr {[llength $values] / 2}]]
for {set round 1} {$round <= 2} {incr round} {
    balance_clock_units $balance_target $balance_window $balance_reach 0.0003 $balance_delay_buffer gates
    detailed_placement -max_displacement {600 200}
    estimate_parasitics -placement
}
for {set round 1} {$round <= 3} {incr round} {
    set added [delay_early_subtrees $balance_spread $balance_step $balance_delay_buffer]
    detailed_placement -max_displacement {600 200}
    estimate_parasitics -placement
    if {!$added} break
}
puts [format "clock tree: balanced, core registers at %.3f ns mean, %.3f to %.3f, spread %.3f ns" {*}[core_spread]]

# taps for the SRAMs: outputs of core tree buffers ahead of any clock gate
set core_mean [mean [dict values [dict get [clock_arrivals 0] core_clk slow]]]
set taps [clock_taps]

# Hang each SRAM's two clock pins on a buffer in front of them, fed from the tap whose arrival
# comes nearest the target, a little over a buffer's delay ahead of it, with 20 ps per 100 um of
# wire as a tie break. An SRAM clocked ahead of its registers takes less hold delay on its inputs
# and leaves its read data more of the cycle, and only the inputs' setup pays for it. The banks'
# inputs have no setup to spare, since their update is written back in the cycle it is read, so
# they are clocked with their registers. A leaf buffer's net serves only within balance_reach:
# both of bank 0's SRAMs had hung on a buf_4 leaf 535 and 645 um away, which then drove 0.267 pF
# at 0.432 ns of slew, clocked the SRAMs 0.87 ns after their read-word registers and gave the
# leaf's three search capture registers 254.7 ps of clock slew at the typical corner (released
# block's build of d608cbe).
proc lead_of {inst} {
    foreach {pattern lead} $::sram_clock_lead {
        if {[string match $pattern [$inst getName]]} {
            return $lead
        }
    }
    return 0.0
}
set buffer_master [[ord::get_db] findMaster [lindex $tree_buffers end]]
foreach {inst pins} $sram_clock_pins {
    set target [expr {$core_mean - [lead_of $inst] - 0.15}]
    lassign [[lindex $pins 0] getAvgXY] found x_a y_a
    lassign [[lindex $pins 1] getAvgXY] found x_b y_b
    set x [expr {($x_a + $x_b) / 2}]
    set box [$inst getBBox]
    set y [expr {[$inst getOrient] eq "MX" ? [$box yMax] + [ord::microns_to_dbu 15] : [$box yMin] - [ord::microns_to_dbu 15]}]
    set reach [ord::microns_to_dbu $balance_reach]
    set sram_taps {}
    foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        set driver [[$net getFirstOutput] getInst]
        if {[[$driver getMaster] getName] eq $tree_leaf_buffer && abs($tap_x - $x) + abs($tap_y - $y) > $reach} continue
        lappend sram_taps $tap
    }
    set best [best_tap $sram_taps $x $y $target]
    set name [string map {. _ / _ \\ {} [ _ ] _} [$inst getName]]
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$name]
    set net [odb::dbNet_create $block sram_clock_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $best 0]
    [$buffer findITerm X] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: %s hung on %s, tap arrival %.3f ns for a target of %.3f ns" \
        [$inst getName] [[lindex $best 0] getName] [lindex $best 1] $target]
}
detailed_placement -max_displacement {600 200}
estimate_parasitics -placement

# balance again, since each SRAM buffer slows the tap that it hangs on
delay_early_subtrees $balance_spread $balance_step $balance_delay_buffer
detailed_placement -max_displacement {600 200}
estimate_parasitics -placement
puts [format "clock tree: SRAMs hung, core registers at %.3f ns mean, %.3f to %.3f, spread %.3f ns" {*}[core_spread]]

# registers of one clock fed by registers of the other
source flow/axi_root.tcl
set crossing [crossing_registers]

# Delay the AXI root with a chain of buffers that runs back and forth over a span of wire, so that
# wire and cell delay mix as in the core tree and the match holds at both corners. Each buffer goes
# in ahead of the root's net. Add buffers while the larger of the two differences shrinks, and take
# off the last one if it overshot.
set box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set near [list [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMin]] - 20.0}]]
set far [list [lindex $near 0] [expr {[lindex $near 1] - $root_delay_span}]]
set chain_net [[[load_of [[$block findBTerm axi_clk] getNet]] findITerm X] getNet]
set difference [crossing_difference]
set error [tcl::mathfunc::max {*}[lmap value [dict values $difference] {expr {abs($value)}}]]
set start $difference
set chain {}
while {[llength $chain] < 40} {
    set count 1
    if {[llength $chain] == 2} {
        # from the first pair's step, jump to a pair short of the smaller corner's need
        set pairs 1e9
        foreach corner {slow fast} {
            set step [expr {[dict get $difference $corner] - [dict get $start $corner]}]
            if {$step > 0.0} {
                set pairs [expr {min($pairs, floor(-[dict get $difference $corner] / $step) - 1)}]
            }
        }
        set count [expr {$pairs >= 1 && $pairs < 20 ? 2 * int($pairs) : 1}]
    }
    for {set index 0} {$index < $count} {incr index} {
        set location [expr {[llength $chain] % 2 ? $near : $far}]
        insert_buffer -net [$chain_net getName] -buffer_cell $tree_root_buffer -location $location -buffer_name axi_root_delay
        set added [[$chain_net getFirstOutput] getInst]
        lappend chain [$added getName]
    }
    estimate_parasitics -placement
    set difference [crossing_difference]
    set next_error [tcl::mathfunc::max {*}[lmap value [dict values $difference] {expr {abs($value)}}]]
    puts [format "clock tree: %d root delay buffers on axi_clk, largest difference %.3f ns" [llength $chain] $next_error]
    if {$next_error >= $error} {
        remove_chain_end $added $chain_net
        set chain [lrange $chain 0 end-1]
        estimate_parasitics -placement
        break
    }
    set error $next_error
}
set difference [crossing_difference]
puts [format "clock tree: %d root delay buffers on axi_clk, difference %+.3f ns slow, %+.3f ns fast" \
    [llength $chain] [dict get $difference slow] [dict get $difference fast]]
detailed_placement -max_displacement {600 200}

# Bring the port registers within the port window of their own mean arrival, since the port
# budgets count from that mean.
for {set round 1} {$round <= 4} {incr round} {
    if {![align_port_registers $taps $port_window $port_delay_buffer]} {
        break
    }
    estimate_parasitics -placement
}
detailed_placement -max_displacement {600 200}

# Time the ports from the built tree. The SDC then gives every port delay a reference pin at the
# mean arrival of its clock.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
puts [format "clock tree: before repair, setup WNS %.3f ns slow, hold WNS %.3f ns slow, %.3f ns fast" \
    [worst_slack -corner slow -max] [worst_slack -corner slow -min] [worst_slack -corner fast -min]]

# Repair setup without new buffers, then hold at both corners. Rebuffering strung dozens of
# buffers in series on one bank's update path, which cost 0.12 ns once they were legalized apart.
repair_timing -setup -sequence $setup_moves -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Legalize, then repair hold once more, since moving the hold buffers apart undid a few.
source flow/blockages.tcl
move_out_of_blockages
detailed_placement -max_displacement {600 200}
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -verbose
move_out_of_blockages
detailed_placement -max_displacement {600 200}
optimize_mirroring
check_placement -verbose
report_design_area
global_connect

write_db $results/4_cts.odb

estimate_parasitics -placement
set stage 4_cts
source flow/report_clocks.tcl
source flow/report_timing.tcl
