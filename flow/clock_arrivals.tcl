# Clock arrivals at registers

# Read each register's arrival as the sign-off SDC procedures do, midway between early and late at
# each corner, so that the means here are the ones that the port budgets count from. The result is
# a dictionary of clock, corner and clock pin, in ns.
proc clock_arrivals {with_macros} {
    set skip [expr {$with_macros ? {} : [::clock_arrival::macros]}]
    set found [dict create]
    dict for {clock pins} [::clock_arrival::latencies $skip] {
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict set found $clock $corner [get_full_name $pin] [expr {1e9 * $time}]
            }
        }
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# clock pins of the registers on port paths
proc port_registers {} {
    set found {}
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {core_clk axi_clk core_rst_n axi_rst_n scan_en test_mode}} {
            lappend inputs $port
        }
    }
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend found [get_full_name [get_cells -of_objects [$path_end pin]]]/CLK
    }
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
            -endpoint_path_count 16 -unique_paths_to_endpoint] {
        lappend found [get_full_name [get_property $path_end startpoint]]
    }
    return [lsort -unique $found]
}
