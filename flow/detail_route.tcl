# Petalite detailed routing
source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
read_db $results/5_1_grt.odb
set ::scan_controls_free 1
set ::clock_tree_built 1
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# route on the global guides
set route_args [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Repair what the routed wires break of the antenna rules. Each round routes again, and the
# router's first passes take most of its time.
for {set round 1} {$round <= $route_antenna_rounds} {incr round} {
    if {[check_antennas] == 0} {
        break
    }
    puts "detailed route: antenna repair round $round"
    repair_antennas $antenna_diode -iterations 1
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $reports/5_route_antennas.txt
report_design_area

write_db $results/5_route.odb
