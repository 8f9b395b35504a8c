# Petalite detailed placement
source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
read_db $results/3_3_resize.odb
set ::env(CORE_PERIOD) $repair_period
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Remove the density caps in front of the macro pins before legalizing. They steer global
# placement only, and the legalizer would treat them as hard blockages and empty the channels.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# move repair buffers out of the blockages behind the macros
source flow/blockages.tcl
move_out_of_blockages

# Legalize, then shorten nets by flipping cells. Repair buffers on a long net can sit over a
# macro, up to half its width from the nearest row, hence the wider search.
detailed_placement -max_displacement {600 200}
optimize_mirroring
check_placement -verbose
report_design_area

# connect the supplies of cells added since the grid, and stop on any open
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/3_place.odb

estimate_parasitics -placement
set stage 3_place
source flow/report_timing.tcl
