# Petalite parasitics correlation
set step $::env(CORRELATION_STEP)
set out_file $::env(CORRELATION_OUT)
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "correlation: FAIL $message"
}

proc finish {lines} {
    set handle [open $::out_file.part w]
    puts $handle [join $lines \n]
    foreach message $::failures {
        puts $handle "# FAIL $message"
    }
    close $handle
    if {[llength $::failures]} {
        puts "correlation: $::step failed with [llength $::failures] problems, see $::out_file.part"
        exit 1
    }
    file rename -force $::out_file.part $::out_file
    puts "correlation: $::step passed, $::out_file"
}

# Run a tool command and fail on any warning or error it prints. The one warning let through is
# that axi_clk has no path from core_clk, since the divider is outside the block.
proc checked {label args} {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $args} message]
    set printed [sta::redirect_string_end]
    foreach line [split $printed \n] {
        if {[regexp {^Warning 1062: generated clock axi_clk source pin axi_clk missing paths} $line]} continue
        if {[regexp {^(Warning|Error)} $line]} {
            fail "$label: $line"
        }
    }
    if {$status} {
        fail "$label: $message"
    }
    return $printed
}

# time one corner with one set of parasitics and list the slack of every endpoint
if {$step eq "slacks"} {
    source flow/settings.tcl
    source scripts/annotation.tcl
    sta::set_thread_count [expr {[info exists ::env(VIEWS_THREADS)] ? $::env(VIEWS_THREADS) : 1}]
    set corner $::env(CORNER)
    set netlist $::env(NETLIST)
    set spef $::env(SPEF)
    set sdc $::env(SDC)
    foreach file_name [list $netlist $spef $sdc] {
        if {![file isfile $file_name]} {
            fail "$file_name is missing"
        }
    }
    if {[llength $failures]} {
        finish {}
    }
    puts "correlation: $corner corner, $netlist with $spef and $sdc"

    # load the netlist and its parasitics
    foreach lib [set ${corner}_libs] {
        checked "read_liberty [file tail $lib]" read_liberty $lib
    }
    checked "read_verilog" read_verilog $netlist
    checked "link_design" link_design $design
    checked "read_spef" read_spef $spef

    # Fail on any driver with a load but no parasitics. Unused flop outputs, the clock-tree dummy
    # loads and unread inputs drive no wire and stay unannotated.
    set annotation [checked "report_parasitic_annotation" report_parasitic_annotation -report_unannotated]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "parasitics: no annotation counts in: [lrange [split [string trim $annotation] \n] 0 5]"
        finish {}
    }
    if {$partial} {
        fail "parasitics: $partial drivers partially annotated from $spef"
    }
    set loaded [unannotated_loads $annotation 0]
    if {$loaded} {
        fail "parasitics: $loaded drivers with a load have none in $spef"
    }
    puts "correlation: $unannotated drivers without parasitics, $loaded of them with a load"

    # time the mode and list every constrained endpoint
    checked "read_sdc $sdc" read_sdc $sdc
    set lines [list "# $corner corner, $netlist, $spef, $sdc"]
    set worst [dict create]
    foreach pin [sta::endpoints] {
        set name [get_full_name $pin]
        foreach {check property} {setup slack_max hold slack_min} {
            set slack [get_property $pin $property]
            if {![string is double -strict $slack] || abs($slack) > 1e20} continue
            lappend lines "$check $slack $name"
            if {![dict exists $worst $check] || $slack < [dict get $worst $check]} {
                dict set worst $check $slack
            }
        }
    }

    # check the listing against the timer's own worst slack
    foreach {check side} {setup max hold min} {
        set printed [checked "worst $check slack" report_worst_slack -$side -digits 6]
        if {![regexp "worst slack $side (-?\[0-9.\]+)" $printed -> reported]} {
            fail "no worst $check slack in: $printed"
            continue
        }
        if {![dict exists $worst $check]} {
            fail "no endpoint with a $check slack"
            continue
        }
        if {abs($reported - [dict get $worst $check]) > 0.0001} {
            fail "worst $check slack $reported ns, but [dict get $worst $check] ns over the endpoints"
        }
        puts "correlation: worst $check slack $reported ns, [llength [lsearch -all $lines "$check *"]] endpoints"
    }
    finish $lines
}

# List sign-off's own slack of every endpoint, as its timing run wrote them for one mode and
# corner (a line "slack max|min CHECK INDEX SLACK ENDPOINT STARTPOINT" each), the worst per
# endpoint and side. Sign-off times with its own Liberty and parasitics.
if {$step eq "signoff"} {
    set facts $::env(SIGNOFF_FACTS)
    if {![file isfile $facts]} {
        fail "$facts is missing"
        finish {}
    }
    set worst [dict create setup {} hold {}]
    set handle [open $facts]
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack"} continue
        lassign $fields - side kind - slack name
        if {$side ni {max min} || ![string is double -strict $slack] || $name eq ""} {
            fail "$facts: unparsed line: $line"
            continue
        }
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        if {![dict exists $worst $check $name] || $slack < [dict get $worst $check $name]} {
            dict set worst $check $name $slack
        }
    }
    close $handle
    set lines [list "# sign-off's slacks from $facts"]
    foreach check {setup hold} {
        if {[dict size [dict get $worst $check]] == 0} {
            fail "$facts has no $check slack"
        }
        dict for {name slack} [dict get $worst $check] {
            lappend lines "$check $slack $name"
        }
        puts "correlation: sign-off, [dict size [dict get $worst $check]] $check endpoints"
    }
    finish $lines
}

# compare the endpoints that sign-off makes worst, corner by corner
if {$step eq "compare"} {
    set directory [file dirname $out_file]
    set mode $::env(MODE)
    set count $::env(COUNT)
    set lines [list \
        "# $mode mode, the $count worst endpoints of each check by sign-off's slack" \
        "# difference is the flow's slack minus sign-off's, worst is over every endpoint (ns)"]
    set table [list [format "%-6s %-6s %9s %10s %10s %10s %10s %13s" \
        corner check endpoints mean max min "flow worst" "signoff worst"]]
    foreach corner $::env(CORNERS) {
        set slacks [dict create]
        foreach side {flow signoff} {
            set file_name $directory/slacks_${mode}_${corner}_$side.txt
            dict set slacks $side [dict create setup {} hold {}]
            if {![file isfile $file_name]} {
                fail "$file_name is missing"
                dict unset slacks $side
                continue
            }
            set handle [open $file_name]
            foreach line [split [string trim [read $handle]] \n] {
                if {[string match "# *" $line]} {
                    lappend lines "# $side [string range $line 2 end]"
                } elseif {[regexp {^(setup|hold) (\S+) (\S+)$} $line -> check slack name]
                    && [string is double -strict $slack]} {
                    dict set slacks $side $check $name $slack
                } else {
                    fail "$file_name: unparsed line: $line"
                }
            }
            close $handle
        }

        if {[dict size $slacks] < 2} continue
        foreach check {setup hold} {
            set flow [dict get $slacks flow $check]
            set signoff [dict get $slacks signoff $check]
            set ranked [lsort -real -stride 2 -index 1 $signoff]
            if {[dict size $signoff] < $count} {
                fail "$corner $check: [dict size $signoff] endpoints in sign-off's slacks, fewer than $count"
                continue
            }
            set differences {}
            set largest {}
            foreach {name slack} [lrange $ranked 0 [expr {2 * $count - 1}]] {
                if {![dict exists $flow $name]} {
                    fail "$corner $check: $name has no slack in the flow's views"
                    continue
                }
                set difference [expr {[dict get $flow $name] - $slack}]
                lappend differences $difference
                if {$largest eq "" || abs($difference) > abs([lindex $largest 1])} {
                    set largest [list $name $difference]
                }
            }
            if {[llength $differences] < $count} continue
            set mean [expr {[tcl::mathop::+ {*}$differences] / double([llength $differences])}]
            set flow_worst [tcl::mathfunc::min {*}[dict values $flow]]
            set signoff_worst [lindex $ranked 1]
            lappend table [format "%-6s %-6s %9d %10.6f %10.6f %10.6f %10.4f %13.4f" $corner $check \
                [llength $differences] $mean [tcl::mathfunc::max {*}$differences] \
                [tcl::mathfunc::min {*}$differences] $flow_worst $signoff_worst]
            puts [format "correlation: %s %s, largest difference %.6f ns at %s" $corner $check \
                [lindex $largest 1] [lindex $largest 0]]
        }
    }
    foreach line $table {
        puts "correlation: $line"
    }
    finish [concat $lines $table]
}

if {$step ni {slacks signoff compare}} {
    error "correlation: unknown step $step"
}
