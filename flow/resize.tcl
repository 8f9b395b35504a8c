# Petalite port buffers and electrical repair
source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
read_db $results/3_2_scan_chains.odb
set ::scan_controls_free 1
read_sdc constraints/petalite_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement

# buffer every port that switches
buffer_ports -inputs -outputs

# repair slew, capacitance, fanout and long wires on data nets
repair_design
report_design_area

write_db $results/3_3_resize.odb
