# Worst paths across the transform band
source flow/settings.tcl
source flow/load.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set_thread_count $threads
read_db $results/$stage.odb
set ::env(CORE_PERIOD) $repair_period
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
}
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# worst setup slack at the slow corner of each class
proc worst {label from to} {
    set from_pins [get_pins -quiet $from]
    set to_pins [get_pins -quiet $to]
    if {[llength $from_pins] == 0 || [llength $to_pins] == 0} {
        puts "band: FAIL ($label matches no pins)"
        exit 1
    }
    set paths [find_timing_paths -path_delay max -corner slow -from $from_pins -to $to_pins -group_path_count 1]
    set path_end [lindex $paths 0]
    puts [format "band: %-44s %7.3f ns  %s -> %s" $label [sta::format_time [$path_end slack] 3] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]]]
}
puts "band: $stage at the slow corner, repair period $repair_period ns"
worst "read data to capture" {u_search.g_memory*u_memory*/A_DOUT*} {u_search.capture*/D}
worst "capture to operands (crossbar)" {u_search.capture*/CLK} {u_search.operand_word*/D}
worst "operands to first butterfly stage" {u_search.operand_word*/CLK} {u_search.g_butterfly*early*/D u_search.g_butterfly*difference*/D}
worst "results to macro write data" {u_search.g_butterfly*sum_*/CLK u_search.g_butterfly*rotated_*/CLK} {u_search.g_memory*u_memory*/B_DIN*}
worst "write address to macros" {u_search.write_address*/CLK} {u_search.g_memory*u_memory*/B_ADDR*}
worst "read address to macros" {u_search.read_address*/CLK} {u_search.g_memory*u_memory*/A_ADDR*}
