# Room for the hold and transition ECO

# Count the pins between the ECO's transition limit and the base's, and the endpoints with less
# hold slack than the ECO's added uncertainty at either corner, so that the ECO's size is known
# before it is written. A pin with a lower limit of its own (an SRAM input's 0.595 ns) counts
# against that limit.
set eco_transition 0.8
set base_transition 1.2
set eco_hold_step 0.020

set_max_transition $base_transition [current_design]
set over_base [sta::max_slew_violation_count]
set_max_transition $eco_transition [current_design]
set over_eco [sta::max_slew_violation_count]
set_max_transition $base_transition [current_design]

set hold_ends {}
foreach corner {slow fast} {
    set ends [find_timing_paths -corner $corner -path_delay min -slack_max $eco_hold_step \
        -group_path_count 1000000 -endpoint_path_count 1]
    set names [lsort -unique [lmap path_end $ends {get_full_name [$path_end pin]}]]
    lappend hold_ends $corner [llength $names]
}
puts [format "eco room: %d pins at either corner between %.1f and %.1f ns of slew, %d over their own limits; hold endpoints under %.0f ps: %d slow, %d fast" \
    [expr {$over_eco - $over_base}] $eco_transition $base_transition $over_base \
    [expr {1000 * $eco_hold_step}] [dict get $hold_ends slow] [dict get $hold_ends fast]]
