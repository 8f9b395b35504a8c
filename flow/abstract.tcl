# Petalite timing view of one corner
source flow/settings.tcl
set_thread_count $threads
set corner $::env(CORNER)

# Load this corner alone. With both loaded, the fast view would take the slow corner's clock to
# output and hide hold misses at the top.
define_corners $corner
foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
}
read_db $results/6_final.odb
read_spef -corner $corner $results/6_final_$corner.spef

# Read the SDC without its port drivers. The model would otherwise count the driving cell into
# every arc, and the top adds its own.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $func_sdc

write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib
