# Petalite repair on the routed wires
source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads

# Each round repairs the routes of the last, with their own extraction. The second round mends
# what the estimates of the first round's new nets missed (four slew pins, 1.24 ns at most).
set source_stage $::env(SOURCE_STAGE)
set stage $::env(STAGE)
read_db $results/$source_stage.odb
set ::scan_controls_free 1
set ::clock_tree_built 1
set ::env(CORE_PERIOD) $repair_period
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $layout_dont_use
foreach corner {slow fast} {
    read_spef -corner $corner $results/${source_stage}_$corner.spef
}
puts [format "route repair: before, setup WNS %.3f ns slow, hold WNS %.3f ns slow, %.3f ns fast" \
    [worst_slack -corner slow -max] [worst_slack -corner slow -min] [worst_slack -corner fast -min]]

# record the tree on the extracted wires of the stage repaired here
set stage $source_stage
source flow/report_clocks.tcl
set stage $::env(STAGE)

# note every cell's master and every net's pins
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set connections [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set connections [$net getName] [net_pins $net]
}

# Repair with the extracted wires. Slew and capacitance keep the margin of global routing, and hold
# takes its margin here, where the clock arrivals are those that sign-off will see.
# A configuration may reserve less for the round's incremental route (repair_routing_adjustments):
# it routes only the nets that the round changed, among wires that are already in place.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set adjustments [expr {[info exists repair_routing_adjustments] ? $repair_routing_adjustments : $routing_adjustments}]
foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
source flow/clock_routes.tcl
source flow/antennas.tcl
set held_routes [hold_clock_routes]
global_route -start_incremental

# Bring the port registers back within the port window on the extracted clock wires, once the
# global router follows the changes. The tree stage judges them on estimates, and two scan-chain
# ends moved 0.2 ns from there on the routes. A register moves only onto a tap within 150 um with no
# macro in the box between: five bank 0 registers 0.40 ns late found their nearest earlier taps 115
# to 136 um away.
source flow/clock_arrivals.tcl
align_port_registers [clock_taps] $port_window $port_delay_buffer 150

# Balance the core tree again on the first extracted clock wires, against the latest registers
# but the last 0.5%. The tree stage balances on placement estimates, and the routed clock nets
# spread the registers from 0.35 to 0.63 ns. A second round against the very latest register, which
# one slow branch had put 0.5 ns after the rest, delayed the whole tree by 0.4 ns and added 1,070
# hold buffers, so the second round leaves the tree alone.
if {$source_stage eq "5_route"} {
    source flow/clock_balance.tcl
    delay_early_subtrees $balance_spread $balance_step $balance_delay_buffer $balance_quantile
}

# Trim the AXI root's delay chain on the extracted wires of the first round, which include its
# core tree delays. The tree stage matched the crossing registers' means on placement estimates
# to -0.056 ns slow and +0.066 ns fast, and the routed core tree then ran 0.178 ns behind axi_clk
# at the slow corner, over the 0.150 ns that the own clock-insertion check allows.
if {$source_stage eq "5_3_repair"} {
    source flow/axi_root.tcl
    set ::crossing [crossing_registers]
    rebalance_axi_root $tree_root_buffer $root_delay_span
    set ::crossing [crossing_registers]
    set difference [crossing_difference]
    puts [format "axi root: difference %+.3f ns slow, %+.3f ns fast" [dict get $difference slow] [dict get $difference fast]]
}

# Strengthen the driver of every net that the extracted routes hold over a slew or capacitance
# limit, before repair_design, which judges its own fixes on Steiner estimates. Left to it, a
# buf_1 that it put in front of bank 1's B_ADDR[8] drove 313 um at 0.834 ns against the pin's
# 0.595 ns, and an o21ai_1 drove 193 um at 1.25 ns. A buffer driver becomes buf_4, and any other
# driver gets a buf_4 beside it for all its loads.
set strong_buffer sg13g2_buf_4
set round [lindex [split $stage _] 1]
set slew_report $reports/${stage}_slew_violators.txt
report_check_types -max_slew -max_capacitance -violators > $slew_report
set handle [open $slew_report]
set names {}
while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        lappend names $name
    }
}
close $handle
lappend names {*}[sram_inputs_over $sram_input_slew_limit $sram_input_slew_margin]
set strengthened [dict create]
foreach name [lsort -unique $names] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "route repair: no pin $name in the slew report"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[dict exists $strengthened [$net getName]] || [$net getSigType] eq "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    dict set strengthened [$net getName] 1

    # An SRAM input's own limit (0.595 ns) can't be met over a long wire from any driver: give
    # the pin a buf_4 of its own beside it.
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "" && $iterm ne "NULL" && [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        set box [[$iterm getInst] getBBox]
        set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - [ord::microns_to_dbu 12] : [$box yMax] + [ord::microns_to_dbu 12]}]
        insert_buffer -load_pins [list $pin] -buffer_cell $strong_buffer \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name slew${round}_[dict size $strengthened] -net_name slew${round}_net_[dict size $strengthened]
        continue
    }
    set driver_inst [$driver getInst]
    if {[string match {sg13g2_buf_[12]} [[$driver_inst getMaster] getName]]} {
        $driver_inst swapMaster [[ord::get_db] findMaster $strong_buffer]
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    lassign [$driver getAvgXY] found x y
    set net_args [expr {[llength $loads] > 1 ? [list -net [$net getName]] : {}}]
    insert_buffer {*}$net_args -load_pins $loads -buffer_cell $strong_buffer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name slew${round}_[dict size $strengthened] -net_name slew${round}_net_[dict size $strengthened]
}
puts "route repair: [dict size $strengthened] nets over a slew limit on the extracted routes strengthened"

# Repair what is left on the extracted wires, with no buf_1 or buf_2 as a repeater (see
# flow/global_route.tcl).
set_dont_use $weak_repeaters
repair_design -max_wire_length $max_wire_length -slew_margin $route_slew_margin -cap_margin $route_slew_margin
unset_dont_use $weak_repeaters

repair_timing -setup -sequence $route_setup_moves -setup_margin 0.0 -verbose
repair_timing -hold -hold_margin $route_hold_margin -verbose

# Repair slew and capacitance once more, then hold. A hold buffer put in front of a whole net left
# a buf_1 driving 366 fF and a bank's B_ADDR[7] at 3.1 ns of slew. The new nets have no extracted
# wires, and without estimates for them repair_design found 134 slew misses and mended none.
# Size up for setup again after that repair: in the first round it put seven buf_1 repeaters on
# the route from sweep_active to bank 2's A_MEN, which took the path from +0.449 to -1.727 ns.
estimate_parasitics -placement
set_dont_use $weak_repeaters
repair_design -max_wire_length $max_wire_length -slew_margin $route_slew_margin -cap_margin $route_slew_margin
unset_dont_use $weak_repeaters
repair_timing -setup -sequence $route_setup_moves -setup_margin 0.0 -verbose

# Leave hold on these estimates to the second round. The estimates replace the extracted clock
# wires too, so they show the tree stage's arrivals: in the derivative's first round they found
# 475 endpoints under the margin just after the extracted pass had left none, and 661 hold
# buffers went in for them. The second round repairs hold on the first round's own extraction.
if {$source_stage ne "5_route"} {
    repair_timing -hold -hold_margin $route_hold_margin -verbose
}

# count hold buffers by what they drive
set hold_buffers 0
set shared_sram 0
set wide 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr hold_buffers
    set loads 0
    set macro_loads 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        incr macro_loads [[[$iterm getInst] getMaster] isBlock]
    }
    incr shared_sram [expr {$macro_loads > 0 && $loads > $macro_loads}]
    incr wide [expr {$loads > 4}]
}
puts "route repair: $hold_buffers hold buffers, $shared_sram driving an SRAM pin with other loads, $wide driving more than 4 loads"

# A diode beside each cell input that the antenna model finds within the margin on a net that
# reaches an SRAM pin (flow/antennas.tcl); legalized and routed with the repair's own cells.
place_gate_diodes

# Legalize the new and resized cells only. Every other cell is locked meanwhile, so that its
# wires stay valid.
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        dict set changed $name 1
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
source flow/blockages.tcl
move_out_of_blockages
detailed_placement -max_displacement {600 200}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net whose pins changed or moved, and route those nets again.
set rerouted [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
    }
    if {$touched} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set rerouted $name 1
    }
}
puts "route repair: [dict size $changed] cells added or resized, [dict size $rerouted] nets routed again"
end_incremental_route $reports/${stage}_congestion.rpt
restore_clock_routes $held_routes rerouted
set route_args [list -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# repair antennas
# the second round's database is the one that the finish reads (flow/finish.tcl)
repair_routed_antennas $route_args $route_antenna_rounds $reports/${stage}_antennas.txt [expr {$stage eq "5_4_repair"}]
report_design_area

write_db $results/$stage.odb
