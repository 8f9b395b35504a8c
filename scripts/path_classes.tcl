# Setup endpoints by class
source flow/settings.tcl
set_thread_count $threads
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set database $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $func_sdc}]
set out_file $::env(CLASSES_OUT)
set slack_limit [expr {[info exists ::env(CLASSES_SLACK)] ? $::env(CLASSES_SLACK) : 0.0}]
set far_distance 600.0
set heavy_fanout 24

foreach file [list $database $spef $sdc] {
    if {![file isfile $file]} {
        puts "path classes: FAIL (missing $file)"
        exit 1
    }
}

# load one corner
define_corners $corner
foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
}
read_db $database
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc $sdc
puts [format "path classes: %s corner, core_clk period %.4f ns" $corner [get_property [get_clocks core_clk] period]]

# top-level unit and location of a pin's instance
proc unit_of {name} {
    set first [lindex [split $name ./] 0]
    return [expr {[string match u_* $first] ? $first : "top"}]
}
proc is_port {pin} {
    return [expr {[string first / [get_full_name $pin]] < 0}]
}
proc location {pin} {
    if {[is_port $pin]} {
        set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    return [$inst getLocation]
}
proc is_macro {pin} {
    if {[is_port $pin]} { return 0 }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    return [[$inst getMaster] isBlock]
}

# classify each endpoint below the slack limit by its worst path
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_limit]
set counts [dict create]
set worst [dict create]
set rows {}
foreach end $ends {
    set slack [get_property $end slack]
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set start_name [get_full_name $start_pin]
    set end_name [get_full_name $end_pin]
    set pins [lmap point [get_property $end points] {get_property $point pin}]
    set fanout 0
    foreach pin $pins {
        if {[is_port $pin] || [get_property $pin direction] ne "output"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set fanout [expr {max($fanout, [llength [get_pins -quiet -of_objects $net -filter "direction==input"]])}]
    }
    lassign [location $start_pin] x0 y0
    lassign [location $end_pin] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
    set end_master ""
    if {![is_port $end_pin]} {
        set end_master [get_full_name [get_property [get_cells -of_objects $end_pin] liberty_cell]]
    }
    if {[is_port $start_pin] || [is_port $end_pin]} {
        set class port
    } elseif {[is_macro $start_pin]} {
        set class sram_read
    } elseif {[is_macro $end_pin]} {
        set pin_name [lindex [split $end_name /] end]
        if {[regexp {MEN|WEN|REN|BM} $pin_name]} {
            set class sram_enable
        } elseif {[regexp {ADDR} $pin_name]} {
            set class sram_address
        } else {
            set class sram_data
        }
    } elseif {[string match *gcp* $end_master]} {
        set class gate_enable
    } elseif {$fanout >= $heavy_fanout} {
        set class high_fanout
    } elseif {[unit_of $start_name] ne [unit_of $end_name] && $distance >= $far_distance} {
        set class across_die
    } elseif {[unit_of $start_name] ne [unit_of $end_name]} {
        set class unit_to_unit
    } else {
        set class within_unit
    }
    dict incr counts $class
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
    }
    lappend rows [format "%-13s %8.3f %6d %5d um  %-18s %s -> %s" $class $slack [llength $pins] [expr {round($distance)}] \
        [unit_of $start_name]>[unit_of $end_name] $start_name $end_name]
}

# write the table and the summary
set handle [open $out_file w]
puts $handle [format "# %s, %s corner, period %.4f ns, %d endpoints below %.3f ns" $database $corner \
    [get_property [get_clocks core_clk] period] [llength $ends] $slack_limit]
foreach class [lsort [dict keys $counts]] {
    set line [format "class %-13s %5d endpoints, worst %7.3f ns" $class [dict get $counts $class] [dict get $worst $class]]
    puts $handle $line
    puts "path classes: $line"
}
foreach row [lsort -real -index 1 $rows] {
    puts $handle $row
}
close $handle
puts [format "path classes: %d endpoints below %.3f ns, table in %s" [llength $ends] $slack_limit $out_file]

# OCV cost of the clock paths on the worst 100 endpoints: the late derate on the launch latency
# and the early one on the capture latency, less the reconvergence credit
set report_file [file rootname $out_file]_worst.rpt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -digits 4 > $report_file
set handle [open $report_file]
set latencies {}
set costs {}
set shared {}
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay \(propagated\)} $line -> value]} {
        lappend latencies $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> credit]} {
        if {[llength $latencies] != 2} {
            puts "path classes: FAIL (a path in $report_file without launch and capture latency)"
            exit 1
        }
        lassign $latencies launch capture
        lappend costs [expr {$launch - $launch / 1.05 + $capture / 0.95 - $capture - $credit}]
        lappend shared [expr {$credit / 0.10}]
        set latencies {}
    } elseif {[string match *slack* $line]} {
        set latencies {}
    }
}
close $handle
if {[llength $costs] == 0} {
    puts "path classes: FAIL (no clock latencies in $report_file)"
    exit 1
}
set mean_cost [expr {[tcl::mathop::+ {*}$costs] / [llength $costs]}]
set line [format "OCV cost on the worst %d paths: mean %.3f ns, largest %.3f ns; shared clock path about %.2f ns on average" \
    [llength $costs] $mean_cost [tcl::mathfunc::max {*}$costs] [expr {[tcl::mathop::+ {*}$shared] / [llength $shared]}]]
set handle [open $out_file a]
puts $handle $line
close $handle
puts "path classes: $line"
