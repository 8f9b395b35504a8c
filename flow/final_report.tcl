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

# spread of the core tree at each stage, slow corner
set handle [open $reports/clock_spread.txt w]
puts $handle "stage       mean    min     max     spread (core_clk flip-flops, slow, ns)"
foreach name {4_cts 5_1_grt 5_route 5_3_repair 6_final} {
    set input [open $reports/${name}_clocks.txt]
    set text [read $input]
    close $input
    if {![regexp "$name slow core_clk: \\d+ registers, insertion mean (\\S+) ns, min (\\S+), max (\\S+), spread (\\S+) ns" \
            $text -> average low high spread]} {
        error "final report: no core_clk line in ${name}_clocks.txt"
    }
    puts $handle [format "%-11s %-7s %-7s %-7s %s" $name $average $low $high $spread]
}
close $handle
source flow/report_timing.tcl
source flow/sram_outputs.tcl
source flow/eco_room.tcl
