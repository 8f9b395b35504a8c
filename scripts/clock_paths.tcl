# Clock paths of chosen core registers at one stage, split into cell and wire delay per stage of
# the path, with each clock net's length, layers, detour and where its driver stands.
#
#   STAGE=5_1_grt RESULTS=build/petalite [REGISTERS=file] [COUNT=12] openroad -exit scripts/clock_paths.tcl
#
# Parasitics follow the stage: placement estimates at 4_cts, global-routing estimates at 5_1_grt
# (from the guides saved in the database), and the stage's slow SPEF after detailed routing. Times
# are late arrivals at the slow corner with the SDC's derates. Without REGISTERS the report takes
# the COUNT latest core registers and, for each sink group among them, the register of that group
# whose arrival lies nearest the core mean, and writes their names to
# reports/<stage>_clock_paths.registers for the other stages.
source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
set stage $::env(STAGE)
read_db $results/$stage.odb
set ::clock_tree_built 1
set ::env(CORE_PERIOD) $repair_period
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set spef $results/${stage}_slow.spef
if {$stage in {3_place 4_cts}} {
    estimate_parasitics -placement
    set source "placement estimates"
} elseif {$stage eq "5_1_grt"} {
    estimate_parasitics -global_routing
    set source "global-routing estimates"
} elseif {[file exists $spef]} {
    read_spef -corner slow $spef
    set source "extracted wires ([file tail $spef])"
} else {
    error "clock paths: no parasitics for stage $stage ($spef missing)"
}
source flow/clock_arrivals.tcl
source flow/clock_balance.tcl
source flow/report_tree.tcl
source scripts/routes.tcl
set block [ord::get_db_block]
sta::worst_slack_cmd max

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc late_arrival {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
        error "clock paths: no pin $name"
    }
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        error "clock paths: no arrival at $name"
    }
    return $value
}

# rectilinear minimum spanning tree over the pins, as the net's Steiner estimate (at most 1.5
# times the rectilinear Steiner minimum)
proc spanning_length {points} {
    if {[llength $points] < 2} {
        return 0
    }
    set inside [list [lindex $points 0]]
    set outside [lrange $points 1 end]
    set total 0
    set best [lmap point $outside {expr 1e18}]
    set last [lindex $points 0]
    while {[llength $outside]} {
        set index 0
        set chosen -1
        set chosen_cost 1e18
        foreach point $outside {
            set cost [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            if {$cost < [lindex $best $index]} {
                lset best $index $cost
            }
            if {[lindex $best $index] < $chosen_cost} {
                set chosen_cost [lindex $best $index]
                set chosen $index
            }
            incr index
        }
        set total [expr {$total + $chosen_cost}]
        set last [lindex $outside $chosen]
        set outside [lreplace $outside $chosen $chosen]
        set best [lreplace $best $chosen $chosen]
    }
    return $total
}

# the macros on each side of a point, within 200 um, to tell a channel from open rows
proc channel_of {x y} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set near [ord::microns_to_dbu 200]
        set inside_x [expr {$x > [$box xMin] && $x < [$box xMax]}]
        set inside_y [expr {$y > [$box yMin] && $y < [$box yMax]}]
        if {$inside_x && $inside_y} {
            return "over [$inst getName]"
        }
        if {$inside_x && $y >= [$box yMax] && $y - [$box yMax] < $near} {
            lappend names "below:[$inst getName]"
        } elseif {$inside_x && $y <= [$box yMin] && [$box yMin] - $y < $near} {
            lappend names "above:[$inst getName]"
        } elseif {$inside_y && $x >= [$box xMax] && $x - [$box xMax] < $near} {
            lappend names "left:[$inst getName]"
        } elseif {$inside_y && $x <= [$box xMin] && [$box xMin] - $x < $near} {
            lappend names "right:[$inst getName]"
        }
    }
    set sides [lsort -unique [lmap name $names {lindex [split $name :] 0}]]
    if {("below" in $sides && "above" in $sides) || ("left" in $sides && "right" in $sides)} {
        return "channel ([join [lmap name $names {short_macro $name}] {, }])"
    }
    return "open"
}

# choose the registers
set arrivals [dict get [clock_arrivals 0] core_clk slow]
set core_mean [mean [dict values $arrivals]]
set list_file $reports/${stage}_clock_paths.registers
if {[info exists ::env(REGISTERS)] && $::env(REGISTERS) ne ""} {
    set handle [open $::env(REGISTERS)]
    set chosen [split [string trim [read $handle]] \n]
    close $handle
} else {
    set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 12}]
    # the latest register behind each branch, a branch being the driver of the leaf buffer's
    # input, so that one late branch does not fill the list
    set sorted [lsort -real -decreasing -stride 2 -index 1 $arrivals]
    set chosen {}
    set groups {}
    set branches [dict create]
    foreach {name time} $sorted {
        set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
        set branch [[$iterm getNet] getName]
        set leaf [[$iterm getNet] getFirstOutput]
        if {$leaf ne "NULL"} {
            foreach term {A CLK} {
                set input [[$leaf getInst] findITerm $term]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set branch [[$input getNet] getName]
                    break
                }
            }
        }
        if {[dict exists $branches $branch]} continue
        dict set branches $branch 1
        lappend chosen $name
        lappend groups [sink_group $name]
        if {[llength $chosen] >= $count} break
    }
    foreach group [lsort -unique $groups] {
        set best ""
        set best_error 1e9
        dict for {name time} $arrivals {
            if {[sink_group $name] ne $group} continue
            if {abs($time - $core_mean) < $best_error} {
                set best_error [expr {abs($time - $core_mean)}]
                set best $name
            }
        }
        lappend chosen $best
    }
    set handle [open $list_file w]
    puts $handle [join $chosen \n]
    close $handle
}

set handle [open $reports/${stage}_clock_paths.txt w]
proc out {line} {
    global handle
    puts $line
    puts $handle $line
}
lassign [core_spread] spread_mean spread_low spread_high spread
out [format "%s clock paths, %s; core registers at %.3f ns mean, %.3f to %.3f, spread %.3f ns (midway early/late, slow)" \
    $stage $source $spread_mean $spread_low $spread_high $spread]
out "columns: stage, driver (master) at x y um, cell delay ns, wire delay ns, net fanout, routed length um (source), layers um, Steiner estimate um, detour, driver to sink-centroid um, where the driver stands"
foreach name $chosen {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
        error "clock paths: no pin $name at $stage"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set total [late_arrival $name]
    set midway [expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : -1}]
    out ""
    out [format "%s (%s): late arrival %.3f ns, midway %.3f ns, %+.3f ns from the mean" $name [sink_group $name] \
        $total $midway [expr {$midway - $core_mean}]]
    set rows {}
    set load $iterm
    set cell_sum 0.0
    set wire_sum 0.0
    set level 0
    while {1} {
        set net [$load getNet]
        if {$net eq "NULL"} break
        set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
        set load_arrival [late_arrival $load_name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            # the port
            set wire $load_arrival
            set wire_sum [expr {$wire_sum + $wire}]
            lappend rows [format "  port %s: wire %.3f" [$net getName] $wire]
            break
        }
        set driver_inst [$driver getInst]
        set driver_name "[$driver_inst getName]/[[$driver getMTerm] getName]"
        set driver_arrival [late_arrival $driver_name]
        set input ""
        foreach term {A CLK} {
            set candidate [$driver_inst findITerm $term]
            if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
                set input $candidate
                break
            }
        }
        set input_arrival [expr {$input eq "" ? 0.0 : [late_arrival "[$driver_inst getName]/[[$input getMTerm] getName]"]}]
        set cell [expr {$driver_arrival - $input_arrival}]
        set wire [expr {$load_arrival - $driver_arrival}]
        set cell_sum [expr {$cell_sum + $cell}]
        set wire_sum [expr {$wire_sum + $wire}]

        # the net's geometry
        set points {}
        set sx 0
        set sy 0
        set sinks 0
        foreach other [$net getITerms] {
            lassign [$other getAvgXY] found px py
            lappend points [list $px $py]
            if {[$other isInputSignal]} {
                set sx [expr {$sx + $px}]
                set sy [expr {$sy + $py}]
                incr sinks
            }
        }
        lassign [net_route $net] kind length layers
        set steiner [spanning_length $points]
        set detour [expr {$steiner > 0 && $length > 0 ? double($length) / $steiner : 0.0}]
        lassign [$driver getAvgXY] found dx dy
        set centroid [expr {$sinks ? abs($dx - $sx / $sinks) + abs($dy - $sy / $sinks) : 0}]
        set layer_text [join [lmap {layer value} $layers {format "%s %.0f" [string map {Metal M} $layer] [um $value]}] ", "]
        lassign [$driver_inst getLocation] ix iy
        lappend rows [format "  %s (%s) at %.0f %.0f: cell %.3f, wire %.3f, fanout %d, %.0f um (%s), %s, Steiner %.0f, detour %.2f, centroid %.0f, %s" \
            [$driver_inst getName] [[$driver_inst getMaster] getName] [um $ix] [um $iy] $cell $wire $sinks \
            [um $length] $kind [expr {$layer_text eq "" ? "-" : $layer_text}] [um $steiner] $detour [um $centroid] \
            [channel_of $dx $dy]]
        if {$input eq ""} break
        set load $input
        incr level
    }
    foreach row [lreverse $rows] {
        out $row
    }
    out [format "  sum: cells %.3f ns, wires %.3f ns over %d stages" $cell_sum $wire_sum [expr {$level + 1}]]
}
close $handle
