# Clock tree summary of a stage
source flow/clock_arrivals.tcl

set handle [open $reports/${stage}_clocks.txt w]
set port_pins [port_registers]
set register_times [clock_arrivals 0]
set sink_times [clock_arrivals 1]
foreach corner {slow fast} {
    foreach {clock period} [list core_clk [get_property [get_clocks core_clk] period] axi_clk [get_property [get_clocks axi_clk] period]] {
        if {![dict exists $register_times $clock $corner]} {
            puts $handle "$stage $corner $clock: no propagated arrivals"
            continue
        }
        set arrivals [dict get $register_times $clock $corner]
        set values [dict values $arrivals]
        set average [mean $values]
        set worst_offset 0.0
        set worst_pin ""
        foreach pin $port_pins {
            if {![dict exists $arrivals $pin]} continue
            set offset [expr {[dict get $arrivals $pin] - $average}]
            if {abs($offset) > abs($worst_offset)} {
                set worst_offset $offset
                set worst_pin $pin
            }
        }
        set macro_values {}
        dict for {pin time} [dict get $sink_times $clock $corner] {
            if {![dict exists $arrivals $pin]} {
                lappend macro_values $time
            }
        }
        set line [format "%s %s %s: %d registers, insertion mean %.3f ns, min %.3f, max %.3f, spread %.3f ns; port registers within %+.3f ns of the mean (%s), limit %.3f ns" \
            $stage $corner $clock [llength $values] $average [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $worst_offset $worst_pin [expr {max(0.02 * $period, 0.300)}]]
        if {[llength $macro_values]} {
            append line [format "; %d SRAM clock pins, mean %.3f ns, min %.3f, max %.3f" [llength $macro_values] [mean $macro_values] \
                [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values]]
        }
        puts $line
        puts $handle $line
    }
}

# worst slew on the clock network, the larger of the two corners
set worst 0.0
set worst_pin ""
set count 0
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    incr count
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
set line [format "%s: worst clock slew %.3f ns at %s, %d clock pins" $stage $worst $worst_pin $count]
puts $line
puts $handle $line

# largest fanout of a clock driver, gates included
set largest 0
set largest_pin ""
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || ![$pin is_driver]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    set loads [expr {[llength [get_pins -of_objects $net]] - 1}]
    if {$loads > $largest} {
        set largest $loads
        set largest_pin [get_full_name $pin]
    }
}
set line [format "%s: largest clock fanout %d at %s" $stage $largest $largest_pin]
puts $line
puts $handle $line
close $handle
source flow/report_tree.tcl
