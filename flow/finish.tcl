# Petalite fill and final views
source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
read_db $results/5_4_repair.odb

# fill the rows with plain fill cells, which have nothing but the rails
filler_placement $fill_cells
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area

# write the final database, the DEF and the netlist without fill
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $fill_cells $results/6_final.v

# abstract for the top level, with the antenna areas behind each signal pin
write_abstract_lef -bloat_occupied_layers $results/$design.lef
source flow/antenna_lef.tcl
set antenna_lefs [list $cell_lef]
foreach master $sram_masters {
    lappend antenna_lefs $kit_srams/lef/$master.lef
}
annotate_antennas $results/$design.lef $antenna_lefs
