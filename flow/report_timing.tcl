# Timing summary of a stage, in mode func at both corners

# hold the test controls as the functional mode does
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# the unit of a register is the first level of its name
proc unit_of {pin} {
    set name [get_full_name $pin]
    set dot [string first . $name]
    if {$dot < 0} {
        return top
    }
    return [string range $name 0 [expr {$dot - 1}]]
}

set handle [open $reports/${stage}_timing.txt w]
foreach corner {slow fast} {
    set setup [format %.3f [worst_slack -corner $corner -max]]
    set total [format %.3f [total_negative_slack -corner $corner -max]]
    set hold [format %.3f [worst_slack -corner $corner -min]]
    set line "$stage $corner: setup WNS $setup ns, TNS $total ns, hold WNS $hold ns"
    puts $line
    puts $handle $line
}

# worst endpoints at the slow corner, grouped by unit
set ends [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -corner slow]
set groups [dict create]
foreach path_end [lrange $ends 0 9] {
    set pins [[$path_end path] pins]
    set start [get_property $path_end startpoint]
    set end [$path_end pin]
    set slack [sta::format_time [$path_end slack] 3]
    dict lappend groups "[unit_of $start] -> [unit_of $end]" \
        [format "  %8s  %s -> %s (%d pins)" $slack [get_full_name $start] [get_full_name $end] [llength $pins]]
}
puts $handle "\nten worst endpoints at the slow corner, by unit"
dict for {units lines} $groups {
    puts $handle $units
    foreach line $lines {
        puts $handle $line
    }
}

# the worst endpoint of each pair of units, among the 3,000 worst at the slow corner
set worst_by_units [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 -sort_by_slack -corner slow] {
    set units "[unit_of [get_property $path_end startpoint]] -> [unit_of [$path_end pin]]"
    if {![dict exists $worst_by_units $units]} {
        dict set worst_by_units $units [format "  %8s  %s" [sta::format_time [$path_end slack] 3] $units]
    }
}
puts $handle "\nworst endpoint of each pair of units, among the 3,000 worst at the slow corner"
dict for {units line} $worst_by_units {
    puts $handle $line
}

# every failing endpoint at the slow corner, by register group
set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0 -corner slow]
set summary [dict create]
foreach path_end $failing {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [$path_end pin]]
    regsub -all {\[[0-9]+\]} $start {[*]} start
    regsub -all {\[[0-9]+\]} $end {[*]} end
    regsub {\$_[A-Z0-9_]+_/} $start {/} start
    regsub {\$_[A-Z0-9_]+_/} $end {/} end
    set key "$start -> $end"
    set slack [$path_end slack]
    if {![dict exists $summary $key]} {
        dict set summary $key [list $slack 1]
    } else {
        lassign [dict get $summary $key] worst count
        dict set summary $key [list [expr {min($worst, $slack)}] [incr count]]
    }
}
puts $handle "\nfailing endpoints at the slow corner: [llength $failing], by register group"
set rows {}
dict for {key value} $summary {
    lappend rows [list [lindex $value 0] [lindex $value 1] $key]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 39] {
    lassign $row slack count key
    puts $handle [format "  %8s %5d  %s" [sta::format_time $slack 3] $count $key]
}
close $handle
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -corner slow \
    -fields {slew cap fanout} -digits 3 > $reports/${stage}_paths_slow.txt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -corner fast \
    -digits 3 > $reports/${stage}_paths_fast.txt
