# Petalite ECO timing of one mode
source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set parasitics [expr {[info exists ::env(SPEF_STAGE)] ? $::env(SPEF_STAGE) : $stage}]
read_db $results/$stage.odb
foreach corner {slow fast} {
    read_spef -corner $corner $results/${parasitics}_$corner.spef
}
set ::clock_tree_built 1
read_sdc eco/petalite_eco_$mode.sdc

# slack, hold misses and transition misses per corner
file mkdir $reports
set handle [open $reports/${stage}_eco_$mode.txt w]
foreach corner {slow fast} {
    set hold_misses [llength [find_timing_paths -path_delay min -corner $corner -slack_max 0.0 \
        -group_path_count 100000 -endpoint_path_count 1]]
    set line [format "%s %s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, %d hold endpoints below 0" \
        $stage $mode $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] $hold_misses]
    puts $line
    puts $handle $line
}

# transition misses at each corner
foreach corner {slow fast} {
    set violators $reports/${stage}_eco_${mode}_slew_$corner.txt
    report_check_types -max_slew -violators -corner $corner -digits 3 > $violators
    set count [regexp -all {VIOLATED} [read [set file [open $violators]]]]
    close $file
    set line "$stage $mode $corner: $count pins over their transition limit"
    puts $line
    puts $handle $line
}
close $handle
