# Clock insertion delay at crossing and port registers
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/petalite/6_final.odb"}]
set spef_files [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/petalite_func.sdc"}]
set crossing_limit 0.150
set port_share 0.02
set port_floor 0.300
set tree_fanout 32
set spread_limit 0.50
set spread_corner slow
set clocks {core_clk axi_clk}

# read the kit views of both corners
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}}
define_corners {*}[dict keys $corners]
foreach {corner names} $corners {
    lassign $names cell_name sram_corner
    set files [list $kit/sg13g2_stdcell/lib/$cell_name.lib]
    foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
        lappend files $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
    }
    foreach file $files {
        if {![file isfile $file]} {
            puts "clock_insertion: FAIL (missing $file)"
            exit 1
        }
        read_liberty -corner $corner $file
    }
}

# read the database, the parasitics and the functional constraints
puts "clock_insertion: reading $database"
if {![file isfile $database] || [catch {read_db $database} message]} {
    puts "clock_insertion: FAIL (cannot read $database)"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    puts "clock_insertion: FAIL ($database holds no design)"
    exit 1
}
foreach corner [dict keys $corners] {
    set matching {}
    foreach file $spef_files {
        if {[string match *$corner* [file tail $file]]} {
            lappend matching $file
        }
    }
    if {[llength $matching] == 0 && [llength $spef_files] == 1} {
        set matching $spef_files
    }
    if {[llength $spef_files] > 0 && [llength $matching] != 1} {
        puts "clock_insertion: FAIL (no single SPEF for the $corner corner among: $spef_files)"
        exit 1
    }
    foreach file $matching {
        if {![file isfile $file]} {
            puts "clock_insertion: FAIL (cannot read $file)"
            exit 1
        }
        puts "clock_insertion: $corner parasitics from $file"
        read_spef -corner $corner $file
    }
}
if {![file isfile $sdc]} {
    puts "clock_insertion: FAIL (missing $sdc)"
    exit 1
}
set ::clock_tree_built 1
read_sdc $sdc
if {[llength $spef_files] == 0} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts "clock_insertion: no SPEF given, so wire parasitics are estimated from placement"
}

# stop where the clock nets are still unbuffered
set loads [dict create]
foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin] && [$pin is_load] && [$pin net] ne "NULL"} {
        dict incr loads [get_full_name [$pin net]]
    }
}
set largest 0
set largest_net ""
dict for {net count} $loads {
    if {$count > $largest} {
        set largest $count
        set largest_net $net
    }
}
if {$largest > $tree_fanout} {
    puts "clock_insertion: no clock tree ($largest_net drives $largest clock pins, a built tree at most $tree_fanout)"
    puts "clock_insertion: FAIL (no clock tree)"
    exit 1
}
puts "clock_insertion: clock tree present, largest clock net drives $largest pins"

# Take the insertion of each register's rising edge midway between its early and late arrival,
# at each corner. Clock gates are no sinks: their clock pin feeds the tree onwards.
sta::worst_slack_cmd max
set insertion [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set gate 0
    set pins [[$pin instance] pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_driver] && [sta::is_clock $other]} {
            set gate 1
        }
    }
    $pins finish
    if {$gate} continue
    set times [dict create]
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} continue
            dict lappend times [list $clock $corner] [expr {1e9 * [$path arrival]}]
        }
        $paths finish
    }
    if {[string match {RM_*} [get_property [$pin instance] ref_name]]} {
        set macros([get_full_name [$pin instance]]) 1
    }
    dict for {key values} $times {
        lassign $key clock corner
        set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
        dict set insertion $clock $corner [get_full_name [$pin instance]] $middle
    }
}
foreach clock $clocks {
    if {![dict exists $insertion $clock]} {
        puts "clock_insertion: FAIL (no register reached by $clock)"
        exit 1
    }
}

# find the registers of each clock fed by the other clock's registers
# Leave out ends under set_max_delay: the reset ports and the in-reset synchronizers are bounded
# without clock latency, so their registers need not follow the tree.
proc endpoints {ends} {
    set names {}
    foreach path_end $ends {
        if {[$path_end is_path_delay]} continue
        lappend names [get_full_name [[$path_end pin] instance]]
    }
    return [lsort -unique $names]
}
set crossing [dict create]
foreach from $clocks {
    foreach to $clocks {
        if {$from eq $to} continue
        set ends [find_timing_paths -from [all_registers -clock $from] -to [all_registers -clock $to] \
            -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
        dict set crossing $to [endpoints $ends]
        set bounded 0
        foreach path_end $ends {
            incr bounded [$path_end is_path_delay]
        }
        puts "clock_insertion: [llength [dict get $crossing $to]] $to registers fed by $from registers ($bounded under set_max_delay left out)"
    }
}

# find the registers behind an input port or ahead of an output port
set port_registers {}
set ends [find_timing_paths -from [all_inputs] -to [all_registers -data_pins] \
    -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
set port_registers [endpoints $ends]
foreach path_end [find_timing_paths -from [all_registers -clock_pins] -to [all_outputs] \
    -path_delay max -group_path_count 1000000 -endpoint_path_count 16 -unique_paths_to_endpoint] {
    set start [[$path_end path] start_path]
    if {![$path_end is_path_delay] && $start ne "NULL" && $start ne ""} {
        lappend port_registers [get_full_name [[$start pin] instance]]
    }
}
set port_registers [lsort -unique $port_registers]

# summarise a group of registers of one clock at one corner
proc figures {clock corner names} {
    set values {}
    foreach name $names {
        if {[dict exists $::insertion $clock $corner $name]} {
            lappend values [dict get $::insertion $clock $corner $name]
        }
    }
    if {[llength $values] == 0} {
        return {}
    }
    set mean [expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$values]] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list [llength $values] $mean $low $high [expr {max($high - $mean, $mean - $low)}]]
}

# print the figures and judge them
set failures 0
foreach corner [dict keys $corners] {
    set crossing_means {}
    foreach clock $clocks {
        set period [[sta::find_clock $clock] period]
        set period [expr {$period > 1e-6 ? $period : 1e9 * $period}]
        set all [dict keys [dict get $insertion $clock $corner]]
        lassign [figures $clock $corner $all] count mean low high deviation
        set budget_mean $mean
        puts [format "clock_insertion: %s %s: all %d registers, mean %.3f ns, %.3f to %.3f ns" \
            $corner $clock $count $mean $low $high]

        # Judge the spread of the flip-flops alone. The SRAM clock pins are skewed on purpose and
        # reported as a group of their own.
        set flops {}
        set srams {}
        foreach name $all {
            if {[info exists macros($name)]} {
                lappend srams $name
            } else {
                lappend flops $name
            }
        }
        lassign [figures $clock $corner $flops] count flop_mean low high deviation
        set spread [expr {$high - $low}]
        if {$corner eq $spread_corner} {
            set verdict [expr {$spread <= $spread_limit ? "ok" : "FAIL"}]
            if {$verdict ne "ok"} {
                incr failures
            }
            set judged [format " (limit %.3f ns): %s" $spread_limit $verdict]
        } else {
            set judged ""
        }
        puts [format "clock_insertion: %s %s: flip-flops %d, mean %.3f ns, %.3f to %.3f ns, spread %.3f ns%s" \
            $corner $clock $count $flop_mean $low $high $spread $judged]
        foreach {kind pattern} {{bank SRAMs} {*g_bank*} {other SRAMs} {*}} {
            set members [lsearch -all -inline -glob $srams $pattern]
            set srams [lsearch -all -inline -not -glob $srams $pattern]
            if {![llength $members]} continue
            lassign [figures $clock $corner $members] count mean low high deviation
            puts [format "clock_insertion: %s %s: %s %d, mean %.3f ns, %.3f to %.3f ns, %+.3f ns from the flip-flops' mean" \
                $corner $clock $kind $count $mean $low $high [expr {$mean - $flop_mean}]]
        }

        set group [figures $clock $corner [dict get $crossing $clock]]
        if {[llength $group] == 0} {
            puts "clock_insertion: $corner $clock: no crossing register"
        } else {
            lassign $group count mean low high deviation
            lappend crossing_means $clock $mean
            puts [format "clock_insertion: %s %s: crossing %d registers, mean %.3f ns, %.3f to %.3f ns" \
                $corner $clock $count $mean $low $high]
        }

        set group [figures $clock $corner $port_registers]
        if {[llength $group] == 0} {
            puts "clock_insertion: $corner $clock: FAIL no port register found"
            incr failures
            continue
        }
        # Hold the port registers to 2% of the period or 300 ps, whichever is larger, of the mean
        # arrival at all registers of their clock, which the port budgets count from. Sign-off
        # allows a design with macros 3% or 500 ps, but the port budgets assume this.
        lassign $group count mean low high deviation
        set deviation [expr {max($high - $budget_mean, $budget_mean - $low)}]
        set window [expr {max($port_share * $period, $port_floor)}]
        set verdict [expr {$deviation <= $window ? "ok" : "FAIL"}]
        puts [format "clock_insertion: %s %s: port %d registers, mean %.3f ns, %.3f to %.3f ns, within %.3f ns of the mean of all registers (window %.3f ns): %s" \
            $corner $clock $count $mean $low $high $deviation $window $verdict]
        if {$verdict ne "ok"} {
            incr failures
        }
    }

    # compare both trees at the crossing registers
    if {[dict size $crossing_means] == 2} {
        set difference [expr {abs([dict get $crossing_means core_clk] - [dict get $crossing_means axi_clk])}]
        set verdict [expr {$difference <= $crossing_limit ? "ok" : "FAIL"}]
        puts [format "clock_insertion: %s: crossing means differ by %.3f ns (limit %.3f ns): %s" \
            $corner $difference $crossing_limit $verdict]
        if {$verdict ne "ok"} {
            incr failures
        }
    } else {
        puts "clock_insertion: $corner: FAIL crossing registers missing in one domain"
        incr failures
    }
}

if {$failures} {
    puts "clock_insertion: FAIL ($failures figures out of bounds)"
    exit 1
}
puts "clock_insertion: PASS"
