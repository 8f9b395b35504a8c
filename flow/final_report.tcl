# Petalite timing of the routed design
source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
read_db $results/6_final.odb
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final_$corner.spef
}
set ::clock_tree_built 1
set ::env(CORE_PERIOD) $repair_period
read_sdc $func_sdc

set stage 6_final
source flow/report_clocks.tcl
source flow/report_timing.tcl
source flow/sram_outputs.tcl
source flow/eco_room.tcl
