# Petalite detailed routing
source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
read_db $results/5_1_grt.odb
set ::scan_controls_free 1
set ::clock_tree_built 1
set ::env(CORE_PERIOD) $repair_period
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# route on the global guides, Metal1 to Metal5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set route_args [list -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# repair antennas
source flow/antennas.tcl
repair_routed_antennas $route_args $route_antenna_rounds $reports/5_route_antennas.txt
report_design_area

write_db $results/5_route.odb
