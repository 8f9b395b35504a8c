# Petalite scan replacement
source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
read_db $results/2_1_floorplan.odb
read_sdc constraints/petalite_func.sdc

# Swap every flop for its scan twin here, since scan_replace fails once the power grid exists.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# drive every scan enable from the port
set block [ord::get_db_block]
set enable_net [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} continue
    [$inst findITerm SCE] connect $enable_net
    incr swapped
}
puts "scan: $swapped flops on $scan_flop"

write_db $results/2_2_scan.odb
