# Petalite global routing
source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
read_db $results/4_cts.odb
set ::scan_controls_free 1
set ::clock_tree_built 1
set ::env(CORE_PERIOD) $repair_period
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $layout_dont_use

# Route on Metal1 to Metal5 only, clocks from Metal2. Metal2 and Metal3 lose most capacity to cell
# pins and vias, and a light Metal4 and Metal5 adjustment keeps the long nets across the macros up
# there.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# stop on any overflow, but keep the database to look at
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose} message]} {
    write_db $results/5_1_grt_failed.odb
    error "global route: $message"
}

# Repair slew, capacitance and setup with the global routes' parasitics, then legalize and route
# the changed nets again. Slew and capacitance keep a fifth of their limits in hand, since
# detailed routes ran longer than these and left 277 pins over the 1.2 ns limit. Hold waits for
# the extracted wires (flow/route_repair.tcl): here each hold move reroutes, 722 endpoints took
# over 15 minutes without converging, and the global routes put gated clocks up to 0.8 ns later
# than the tree stage had them.
estimate_parasitics -global_routing
puts [format "global route: before repair, setup WNS %.3f ns slow, hold WNS %.3f ns slow, %.3f ns fast" \
    [worst_slack -corner slow -max] [worst_slack -corner slow -min] [worst_slack -corner fast -min]]

# Lift the hard blockages while repair_design runs. It legalizes its own buffers within 500 sites
# and 100 rows, and a repeater that it plans in the middle of column C's empty band stands farther
# than that from a free row (DPL-0036 on two buf_8 at x 2,352 and 2,647 um, y 1,126 um, in the
# released block's first build of 520f307). move_out_of_blockages then takes such cells into the
# column gap.
set block [ord::get_db_block]
set lifted {}
foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {[$blockage isSoft] || ($density != 0 && $density < 100)} continue
    set box [$blockage getBBox]
    lappend lifted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}

# Repeat long wires with buf_4 or larger. Two buf_1 repeaters that repair put on the route from
# sweep_active to bank 2's A_MEN drove 190 fF each at 1.1 to 1.2 ns at the slow corner once routed.
set_dont_use $weak_repeaters
repair_design -max_wire_length $max_wire_length -slew_margin $route_slew_margin -cap_margin $route_slew_margin
unset_dont_use $weak_repeaters
foreach box $lifted {
    odb::dbBlockage_create $block {*}$box
}
puts "global route: [llength $lifted] hard blockages lifted during repair_design"
source flow/blockages.tcl
move_out_of_blockages
repair_timing -setup -sequence $setup_moves -setup_margin 0.0 -repair_tns 100 -verbose
global_route -start_incremental

# Strengthen the drivers of heavy clock nets here, where a resized driver's nets are routed again
# with the rest. In a repair round after detailed routing they were routed again round what the
# signal nets had left, and two branches into bank 2's channel grew from 955 and 1,087 um to 2,285
# and 2,162 um, 0.2 ns slower each. The swap waits for the incremental routing, because
# repair_design after a swapped driver stopped with EST-0104 (inconsistent parasitics state).
source flow/clock_balance.tcl
strengthen_heavy_clock_nets $tree_heavy_net $tree_root_buffer
move_out_of_blockages
if {[catch {detailed_placement -max_displacement {600 200}} message]} {
    write_db $results/5_1_grt_failed.odb
    error "global route: $message"
}
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repaired.rpt

# protect long nets with diodes, routed again in place
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
global_connect
check_antennas -report_file $reports/5_1_grt_antennas.txt

write_db $results/5_1_grt.odb

estimate_parasitics -global_routing
set stage 5_1_grt
source flow/report_clocks.tcl
source flow/report_timing.tcl
