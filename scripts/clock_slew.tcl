# Clock tree slew at every corner and mode
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/petalite/6_final.odb"}]
set spef_files [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set modes [expr {[info exists ::env(CHECK_MODES)] ? $::env(CHECK_MODES) : "func constraints/petalite_func.sdc shift constraints/petalite_shift.sdc"}]
set eco_limit 0.8
set tree_fanout 32

# read the kit views of each corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set libraries [dict create]
foreach {corner names} $corners {
    lassign $names cell_name sram_corner
    set files [list $kit/sg13g2_stdcell/lib/$cell_name.lib]
    foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
        lappend files $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
    }
    foreach file $files {
        if {![file isfile $file]} {
            puts "clock_slew: FAIL (missing $file)"
            exit 1
        }
        read_liberty $file
    }
    dict set libraries $corner $files
}

# read the database
puts "clock_slew: reading $database"
if {![file isfile $database] || [catch {read_db $database} message]} {
    puts "clock_slew: FAIL (cannot read $database)"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    puts "clock_slew: FAIL ($database holds no design)"
    exit 1
}

# Record every clock-path slew limit while the SDC is read, and pass the command on unchanged.
rename set_max_transition ::clock_slew_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set values {}
        foreach argument $args {
            if {[string index $argument 0] ne "-"} {
                lappend values $argument
            }
        }
        set clocks {}
        foreach object [concat {*}[lrange $values 1 end]] {
            if {[catch {get_name $object} name]} {
                set name $object
            }
            lappend clocks $name
        }
        lappend ::clock_path_limits($::reading_mode) [list [lindex $values 0] $clocks]
    }
    uplevel 1 [list ::clock_slew_set_max_transition {*}$args]
}

# read each mode's constraints with the clocks propagated
set ::clock_tree_built 1
foreach {mode sdc} $modes {
    if {![file isfile $sdc]} {
        puts "clock_slew: FAIL (missing $sdc)"
        exit 1
    }
    set ::reading_mode $mode
    set ::clock_path_limits($mode) {}
    read_sdc -mode $mode $sdc
}

# pick the parasitics of each corner
set parasitics [dict create]
foreach corner [dict keys $libraries] {
    set matching {}
    foreach file $spef_files {
        if {[string match *$corner* [file tail $file]]} {
            lappend matching $file
        }
    }
    if {[llength $matching] == 0 && [llength $spef_files] == 1} {
        set matching $spef_files
    }
    if {[llength $matching] == 0 && [llength $spef_files] > 1} {
        foreach file $spef_files {
            if {[string match *slow* [file tail $file]]} {
                lappend matching $file
            }
        }
        if {[llength $matching] == 1} {
            puts "clock_slew: note: no SPEF of the $corner corner, so it takes the slow corner's (max RC)"
        }
    }
    if {[llength $spef_files] > 0 && [llength $matching] != 1} {
        puts "clock_slew: FAIL (no single SPEF for the $corner corner among: $spef_files)"
        exit 1
    }
    foreach file $matching {
        if {![file isfile $file]} {
            puts "clock_slew: FAIL (cannot read $file)"
            exit 1
        }
    }
    dict set parasitics $corner [lindex $matching 0]
}

# read each SPEF once, and give it to the scenes of its corner
set spef_names [dict create]
foreach file [lsort -unique [dict values $parasitics]] {
    if {$file eq ""} continue
    set name [file rootname [file tail $file]]
    puts "clock_slew: reading $file"
    read_spef -name $name $file
    dict set spef_names $file $name
}

# define a scene for each mode and corner
foreach {mode sdc} $modes {
    foreach corner [dict keys $libraries] {
        set spef [dict get $parasitics $corner]
        if {$spef eq ""} {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
        } else {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner] -spef [dict get $spef_names $spef]
            puts "clock_slew: $mode $corner: parasitics from $spef"
        }
    }
}
if {[llength $spef_files] == 0} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts "clock_slew: no SPEF given, so wire parasitics are estimated from placement"
}

# find the clock network: tree cells, gates and the clock pins of registers and macros
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
        lappend clock_pins $pin
    }
}
foreach port [get_ports *] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
        lappend clock_pins [sta::get_port_pin $port]
    }
}
if {[llength $clock_pins] == 0} {
    puts "clock_slew: FAIL (no clock pin found)"
    exit 1
}

# flag a database whose clock nets are still unbuffered
set loads [dict create]
foreach pin $clock_pins {
    if {[$pin is_load] && [$pin net] ne "NULL"} {
        dict incr loads [get_full_name [$pin net]]
    }
}
set largest 0
dict for {net count} $loads {
    if {$count > $largest} {
        set largest $count
        set largest_net $net
    }
}
if {$largest > $tree_fanout} {
    puts "clock_slew: note: no clock tree, $largest_net drives $largest clock pins"
}
set sinks [dict create]
foreach pin [sta::all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] 1
}
puts "clock_slew: [llength $clock_pins] pins on the clock network, [dict size $sinks] of them register and macro clock pins"

# measure and judge every pin in every scene
set failures 0
foreach {mode sdc} $modes {
    if {[llength $::clock_path_limits($mode)] == 0} {
        puts "clock_slew: $mode: $sdc sets no clock-path slew limit (set_max_transition -clock_path), measured against the ECO revision's $eco_limit ns"
    } else {
        foreach limit $::clock_path_limits($mode) {
            puts "clock_slew: $mode: clock-path limit [lindex $limit 0] ns on [join [lindex $limit 1] {, }]"
        }
    }
    foreach corner [dict keys $libraries] {
        set scene [sta::find_scene ${mode}_$corner]
        set worst 0.0
        set worst_pin ""
        set worst_sink 0.0
        set over 0
        foreach pin $clock_pins {
            set vertex [lindex [$pin vertices] 0]
            set slew 0.0
            foreach edge {rise fall} {
                set value [string trim [$vertex slew_scenes_string $edge [list $scene] max 0 4]]
                if {[string is double -strict $value]} {
                    set slew [expr {max($slew, $value)}]
                }
            }

            # take the tightest clock-path limit of the pin's clocks, else the ECO figure
            set limit $eco_limit
            if {[llength $::clock_path_limits($mode)]} {
                set pin_clocks {}
                foreach clock [get_property $pin clocks] {
                    lappend pin_clocks [get_name $clock]
                }
                set tightest ""
                foreach entry $::clock_path_limits($mode) {
                    lassign $entry value clocks
                    foreach clock $pin_clocks {
                        if {$clock in $clocks && ($tightest eq "" || $value < $tightest)} {
                            set tightest $value
                        }
                    }
                }
                if {$tightest ne ""} {
                    set limit $tightest
                }
            }
            if {$slew > $limit} {
                incr over
                if {$over <= 5} {
                    puts [format "clock_slew: %s %s: FAIL %.3f ns at %s, limit %.3f ns" $mode $corner $slew [get_full_name $pin] $limit]
                }
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            if {[dict exists $sinks [get_full_name $pin]]} {
                set worst_sink [expr {max($worst_sink, $slew)}]
            }
        }
        set margin [expr {$eco_limit - $worst}]
        set against [format [expr {$margin >= 0 ? "%.3f ns below" : "%.3f ns over"}] [expr {abs($margin)}]]
        puts [format "clock_slew: %s %s: worst %.3f ns at %s, worst at a register or macro clock pin %.3f ns, %s %.1f ns" \
            $mode $corner $worst $worst_pin $worst_sink $against $eco_limit]
        if {$over} {
            puts "clock_slew: $mode $corner: $over pins over the limit"
            incr failures
        }
    }
}

if {$failures} {
    puts "clock_slew: FAIL ($failures of [expr {[dict size $libraries] * [llength $modes] / 2}] scenes over the limit)"
    exit 1
}
puts "clock_slew: PASS"
