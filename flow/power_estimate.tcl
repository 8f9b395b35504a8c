# Petalite power estimate of a stage
source flow/settings.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_cts"}]
set activity [expr {[info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : "build/activity/workload.saif"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set database $results/$stage.odb
set activity_scope petalite_tb/dut
set least_flop_share 0.90

proc fail {message} {
    puts "power: FAIL ($message)"
    exit 1
}

# stop on a missing input
foreach file [list $database $activity {*}$spef] {
    if {![file isfile $file]} {
        fail "cannot read $file"
    }
}
file mkdir $reports

# load the typical corner alone
set_thread_count $threads
foreach lib $typ_libs {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Take the extracted parasitics when given, otherwise estimate them from the global routes
# where the database holds them and from placement before that.
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set guided 0
    foreach net [[ord::get_db_block] getNets] {
        if {[llength [$net getGuides]]} {
            set guided 1
            break
        }
    }
    if {$guided} {
        estimate_parasitics -global_routing
        set parasitics "estimated from global routes"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
}
puts "power: $stage, parasitics $parasitics"

# sort every leaf cell into its class
set classes_file $reports/${stage}_power_classes.tsv
set handle [open $classes_file w]
puts $handle "instance\tcell\tclass"
set cells {}
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    switch -glob -- $cell {
        RM_IHPSG13_* { set class sram }
        sg13g2_dlygate* { set class hold }
        sg13g2_slgcp_* - sg13g2_lgcp_* { set class clock }
        sg13g2_*df* - sg13g2_dlh* - sg13g2_dll* { set class flop }
        sg13g2_buf_* - sg13g2_inv_* {
            # hold repair inserts plain buffers, named hold<n>
            set class [expr {[string match hold* [get_name $inst]] ? "hold" : "repeater"}]
            foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
                if {[llength [get_property $pin clocks]]} {
                    set class clock
                }
            }
        }
        default { set class logic }
    }
    lappend cells $inst $cell $class
    puts $handle "[string map {\\ {}} [get_full_name $inst]]\t$cell\t$class"
}
close $handle
puts "power: [expr {[llength $cells] / 3}] cells sorted into classes, $classes_file"

# Rename the RTL nets to this netlist's pins, then read them. Flops are found by their register
# bit, clock gates and SRAMs by their RTL instance, and the timer propagates the rest.
set stage_activity $results/${stage}_workload.saif
if {[catch {exec python3 scripts/netlist_saif.py --saif $activity --classes $classes_file \
        --scope $activity_scope --out $stage_activity >@ stdout} message]} {
    fail "renaming the activity: $message"
}
read_saif -scope $activity_scope $stage_activity

# Hold the tie cells still. The timer takes their outputs for inputs and gives them the default
# input activity, which then runs through the logic that they feed.
foreach {inst cell class} $cells {
    foreach {tie_cell tie_pin duty} [list {*}$tie_low 0 {*}$tie_high 1] {
        if {$cell eq $tie_cell} {
            set_power_activity -pins [$inst find_pin $tie_pin] -density 0 -duty $duty
        }
    }
}

# check how much of the netlist the activity reached
set flop_outputs 0
set flop_found 0
set gates 0
set gates_found 0
foreach {inst cell class} $cells {
    if {$class eq "flop"} {
        set pin [$inst find_pin Q]
        if {$pin eq "NULL"} continue
        incr flop_outputs
        if {[lindex [get_property $pin activity] 2] eq "saif"} {
            incr flop_found
        }
    } elseif {[string match sg13g2_*lgcp_* $cell]} {
        incr gates
        if {[lindex [get_property [$inst find_pin GCLK] activity] 2] eq "saif"} {
            incr gates_found
        }
    }
}
if {!$flop_outputs} {
    fail "no flop Q pin in $database"
}
set flop_share [expr {double($flop_found) / $flop_outputs}]
set coverage [format "flop Q pins %d of %d (%.1f%%), clock gate outputs %d of %d" \
    $flop_found $flop_outputs [expr {100.0 * $flop_share}] $gates_found $gates]
puts "power: activity from the SAIF on $coverage"
if {$flop_share < $least_flop_share} {
    fail "only [format %.1f [expr {100.0 * $flop_share}]]% of flop Q pins took activity from $activity"
}

# Bound each gate's propagated activity by its busiest input. On release 1.0 the timer alone put
# multiplier nodes at 1 GHz, and its logic at six times the activity of sign-off's gate-level run.
set pins_file $results/${stage}_power_pins.tsv
set handle [open $pins_file w]
foreach {inst cell class} $cells {
    foreach pin [get_pins -of_objects $inst] {
        set net [$pin net]
        if {$net eq "NULL"} continue
        puts $handle [join [list [get_full_name $inst] $class [get_full_name $pin] [get_property $pin direction] \
            [get_full_name $net] {*}[get_property $pin activity]] \t]
    }
}
close $handle
set bounds_file $results/${stage}_power_bounds.tcl
if {[catch {exec python3 scripts/activity_bound.py --pins $pins_file --out $bounds_file >@ stdout} message]} {
    fail "bounding the activity: $message"
}
source $bounds_file
set handle [open $bounds_file]
set bounded [regexp -all -line {^set_power_activity} [read $handle]]
close $handle

# write the power of every cell and add it up by class
set names {clock "clock tree" flop flops repeater repeaters hold "hold cells" sram SRAMs logic logic}
foreach {class name} $names {
    dict set sums $class {0 0 0 0 0}
}
set scene [sta::cmd_scene]
set handle [open $reports/${stage}_power.tsv w]
puts $handle "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclass"
foreach {inst cell class} $cells {
    set power [sta::instance_power $inst $scene]
    puts $handle [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power $class] \t]
    set sum [dict get $sums $class]
    set updated [list [expr {[lindex $sum 0] + 1}]]
    foreach part $power value [lrange $sum 1 end] {
        lappend updated [expr {$value + $part}]
    }
    dict set sums $class $updated
}
close $handle

# write the totals and the classes
set total 0
foreach {class name} $names {
    set total [expr {$total + [lindex [dict get $sums $class] 4]}]
}
set handle [open $reports/${stage}_power.txt w]
puts $handle "$stage power at the typical corner, workload activity"
puts $handle ""
puts $handle "database     $database"
puts $handle "activity     $activity"
puts $handle "parasitics   $parasitics"
puts $handle "annotated    $coverage"
puts $handle "bounded      $bounded gate outputs held to their busiest input"
puts $handle ""
puts $handle [format "%-12s %9s %12s %12s %12s %12s %7s" class cells "internal mW" "switching mW" \
    "leakage mW" "total mW" share]
foreach {class name} $names {
    lassign [dict get $sums $class] count internal switching leakage sum
    puts $handle [format "%-12s %9d %12.3f %12.3f %12.3f %12.3f %6.1f%%" $name $count [expr {1e3 * $internal}] \
        [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $sum}] [expr {100.0 * $sum / $total}]]
}
puts $handle [format "%-12s %9d %51.3f" total [expr {[llength $cells] / 3}] [expr {1e3 * $total}]]
close $handle
puts "power: $stage total [format %.2f [expr {1e3 * $total}]] mW, $reports/${stage}_power.txt"
