# Petalite hold and transition ECO
source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
set base [expr {[info exists ::env(BASE)] ? $::env(BASE) : "build/petalite"}]
set base_stage $::env(BASE_STAGE)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "6_final"}]
set stage $::env(STAGE)
set round [expr {[info exists ::env(ROUND)] ? $::env(ROUND) : 1}]
read_db $base/$base_stage.odb
set ::scan_controls_free 1
set ::clock_tree_built 1
set ::env(CORE_PERIOD) $repair_period
read_sdc eco/petalite_eco_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

file mkdir $reports

# ECO margins
set eco_slew_margin 10
set eco_hold_margin 0.05
set eco_setup_floor 0.02
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Free the delay cells for hold. The base bans every sg13g2_dl* cell, latches and delay cells
# alike. The ECO keeps the latches banned and lets hold repair take sg13g2_dlygate4sd*, which
# give a hold miss its delay in one cell where buffers need a chain, and the ECO may change
# at most 3% of the cells.
set eco_dont_use [lsearch -all -inline -not -exact $dont_use_cells sg13g2_dl*]
lappend eco_dont_use sg13g2_dlh* sg13g2_dll*
set_dont_use $eco_dont_use

# Read the extracted parasitics: the base's 6_final in the first round, which differs from the
# routed database only by fill, and the first round's own in the second. Nets that the ECO changes
# are estimated from placement, and the rest keep their extracted wires.
foreach corner {slow fast} {
    read_spef -corner $corner $base/${parasitics}_$corner.spef
}
est::set_parasitics_src placement

# slack and transition summary
proc eco_status {step} {
    puts [format "eco %s: setup WNS %.3f ns slow, %.3f ns fast, hold WNS %.3f ns slow, %.3f ns fast, %d transition misses" \
        $step [worst_slack -corner slow -max] [worst_slack -corner fast -max] \
        [worst_slack -corner slow -min] [worst_slack -corner fast -min] [sta::max_slew_violation_count]]
}

# Worst setup and hold slack of the paths that take the hold delay: the sample inputs at the
# west pins, the accumulator banks and the butterfly's SRAMs in u_search.
proc path_group {path_end} {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [$path_end pin]]
    if {[string match s_sample_* $start]} {
        return sample
    }
    if {[string match u_hop_accumulator.* $end]} {
        return bank
    }
    if {[string match u_search.g_memory* $start] || [string match u_search.g_memory* $end]} {
        return butterfly
    }
    return ""
}

proc report_groups {step} {
    foreach corner {slow fast} {
        foreach check {max min} {
            set worst [dict create]
            foreach path_end [find_timing_paths -path_delay $check -corner $corner -group_path_count 2000 \
                                  -endpoint_path_count 1 -sort_by_slack] {
                set group [path_group $path_end]
                if {$group ne "" && ![dict exists $worst $group]} {
                    dict set worst $group "$group [sta::format_time [$path_end slack] 3] ns ([get_full_name [$path_end pin]])"
                }
            }
            set name [expr {$check eq "max" ? "setup" : "hold"}]
            foreach group {sample bank butterfly} {
                if {[dict exists $worst $group]} {
                    puts "eco $step $corner $name: [dict get $worst $group]"
                }
            }
        }
    }
}
eco_status before
report_groups before

# note every cell's master and place and every net's pins
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set connections [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set connections [$net getName] [net_pins $net]
}

# routing layers as in the base
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Take a new cell's place out of every hard blockage and macro by the nearest edge. Legalization
# would move it sideways into a column gap, which put a buffer for an SRAM output on its top edge
# 546 um away.
set keepouts {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc outside_keepouts {x y} {
    set gap 2000
    for {set pass 0} {$pass < 3} {incr pass} {
        set moved 0
        foreach box $::keepouts {
            lassign $box x_min y_min x_max y_max
            if {$x < $x_min || $x >= $x_max || $y < $y_min || $y >= $y_max} continue
            set steps [list [expr {$x - $x_min}] [list [expr {$x_min - $gap}] $y] \
                           [expr {$x_max - $x}] [list [expr {$x_max + $gap}] $y] \
                           [expr {$y - $y_min}] [list $x [expr {$y_min - $gap}]] \
                           [expr {$y_max - $y}] [list $x [expr {$y_max + $gap}]]]
            lassign [lindex [lsort -real -stride 2 -index 0 $steps] 1] x y
            set moved 1
        }
        if {!$moved} break
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Repair transition by buffering each net over its transition or capacitance limit right at its
# driver, against a limit tightened by the ECO margin. repair_design is not used: it resizes base
# cells, which then move, and it misses the worst nets, whose routed wires detour around the
# SRAMs at up to 2.4 times the Steiner length that it estimates. The buffer takes every load,
# since a load near the driver can be routed the long way too, and a driver slower than 1.0 ns
# gets sg13g2_buf_8.
set_max_transition [expr {0.8 * (1.0 - $eco_slew_margin / 100.0)}] [current_design]

proc over_limit_pins {} {
    set pins {}
    foreach corner {slow fast} {
        set path $::reports/eco_violators_$corner.txt
        report_check_types -max_slew -max_capacitance -violators -corner $corner -digits 3 > $path
        set handle [open $path]
        set text [read $handle]
        close $handle
        foreach line [split $text \n] {
            if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
                lappend pins $pin
            }
        }
    }
    lappend pins {*}[sram_inputs_over $::sram_input_slew_limit $::sram_input_slew_margin]
    return [lsort -unique $pins]
}

set buffered 0
proc buffer_drivers {} {
    global buffered
    set done [dict create]
    foreach pin_name [over_limit_pins] {
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
        if {$net eq "" || [dict exists $done $pin_name]} continue
        foreach pin [get_pins -of_objects $net] {
            dict set done [get_full_name $pin] 1
        }
        set db_net [sta::sta_to_db_net $net]
        set driver ""
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [$db_net getSigType] eq "CLOCK"} {
            puts "eco: $pin_name left, its net has no cell driver or is a clock"
            continue
        }
        lassign [$driver getAvgXY] found x y
        set loads {}
        foreach iterm [$db_net getITerms] {
            if {$iterm ne $driver} {
                lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set slew [get_property $driver_pin slew_max]
        set cell [expr {$slew > 1.0 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
        set name "eco${::round}_slew_$buffered"
        if {[catch {insert_buffer -buffer_cell $cell -net $net -load_pins $loads -buffer_name $name -net_name ${name}_net \
                        -location [outside_keepouts $x $y]} message]} {
            puts "eco: $pin_name left, insert_buffer failed: $message"
            continue
        }
        puts [format "eco: %s %s on %s, %d of its loads, driver slew %.3f ns" $name $cell [get_full_name $net] [llength $loads] $slew]
        incr buffered
    }
}
buffer_drivers
eco_status buffered

# a second round for the new nets that are still over the limit
buffer_drivers
puts "eco: $buffered buffers at drivers over the limit"
set_max_transition 0.8 [current_design]
eco_status transition

# hold endpoints below zero, with their setup slack
proc hold_misses {} {
    set pins {}
    foreach corner {fast slow} {
        foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max 0.0 \
                              -group_path_count 10000 -endpoint_path_count 1] {
            lappend pins [get_full_name [$path_end pin]]
        }
    }
    return [lsort -unique $pins]
}

proc report_hold_misses {step} {
    foreach pin_name [hold_misses] {
        set pin [get_pins $pin_name]
        set hold [tcl::mathfunc::min [get_property $pin slack_min_fall] [get_property $pin slack_min_rise]]
        set setup [tcl::mathfunc::min [get_property $pin slack_max_fall] [get_property $pin slack_max_rise]]
        puts [format "eco %s hold miss: %s hold %.3f ns, setup %.3f ns" $step $pin_name $hold $setup]
    }
}
report_hold_misses transition

# repair hold at the production uncertainty
repair_timing -hold -hold_margin $eco_hold_margin -verbose
eco_status hold
report_groups hold

# Give each hold miss that repair left a delay cell right at its endpoint, the smallest of the
# three that clears it, and take the cell out again where the slow corner's setup drops below
# the floor.
set delayed 0
foreach pin_name [hold_misses] {
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] x y
    set name "eco${round}_hold_$delayed"
    set cell ""
    foreach candidate $delay_cells {
        if {$cell eq ""} {
            insert_buffer -buffer_cell $candidate -net $net -load_pins $pin -buffer_name $name \
                -net_name ${name}_net -location [outside_keepouts $x $y]
        } else {
            replace_cell [get_cells $name] $candidate
        }
        set hold [tcl::mathfunc::min [get_property $pin slack_min_fall] [get_property $pin slack_min_rise]]
        set setup [tcl::mathfunc::min [get_property $pin slack_max_fall] [get_property $pin slack_max_rise]]
        if {$setup < $eco_setup_floor} {
            if {$cell ne ""} {
                replace_cell [get_cells $name] $cell
            }
            break
        }
        set cell $candidate
        if {$hold >= 0.0} break
    }
    if {$cell eq ""} {
        puts [format "eco: %s left at hold %.3f ns, no delay cell fits its setup" $pin_name $hold]
        if {[llength [get_cells -quiet $name]] == 1} {
            remove_buffers $name
        }
        continue
    }
    set hold [tcl::mathfunc::min [get_property $pin slack_min_fall] [get_property $pin slack_min_rise]]
    set setup [tcl::mathfunc::min [get_property $pin slack_max_fall] [get_property $pin slack_max_rise]]
    puts [format "eco: %s with %s at %s, hold %.3f ns, setup %.3f ns" $name $cell $pin_name $hold $setup]
    incr delayed
}
puts "eco: $delayed delay cells at hold endpoints"
eco_status delay
report_groups delay

# Recover setup by sizing only. Buffer removal would take cells of the base away.
if {[worst_slack -corner slow -max] < 0.0 || [worst_slack -corner fast -max] < 0.0} {
    repair_timing -setup -sequence sizeup,swap -setup_margin 0.0 -verbose
    eco_status setup
}

# A diode beside each cell input that the antenna model finds within the margin on a net that
# reaches an SRAM pin (flow/antennas.tcl); legalized and routed with the ECO's own cells.
source flow/antennas.tcl
place_gate_diodes

# Legalize the new and resized cells only. Every other cell is locked meanwhile, so that its
# wires and place stay as in the base.
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        dict set changed $name 1
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
source flow/blockages.tcl
move_out_of_blockages
detailed_placement -max_displacement {600 200}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_status placed

# Drop the wires of every net whose pins changed or moved, and route those nets again.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
    }
    if {$touched} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
set added [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
        dict incr added [[$inst getMaster] getName]
    }
}
puts "eco: added by master: $added"
puts "eco: [dict size $changed] cells added or resized, $rerouted nets routed again"
source flow/clock_routes.tcl
end_incremental_route $reports/${stage}_congestion.rpt
set route_args [list -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# repair antennas
# the second round's database is the one that the finish reads
repair_routed_antennas $route_args $route_antenna_rounds $reports/${stage}_antennas.txt [expr {$round == 2}]
report_design_area

write_db $results/$stage.odb
