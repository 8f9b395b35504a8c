# Petalite hand-off views check
set step $::env(VIEWS_STEP)
set out_file $::env(VIEWS_OUT)
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "views: FAIL $message"
}

proc read_table {file_name} {
    if {![file exists $file_name]} {
        error "views: $file_name is missing"
    }
    set handle [open $file_name]
    set rows [lmap line [split [string trim [read $handle]] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        set line
    }]
    close $handle
    return $rows
}

# Run a tool command and return what it printed. A warning counts as a failure, because a name
# that the view doesn't know is only a warning to OpenSTA. The one warning let through is that
# axi_clk has no path from core_clk, since the divider is outside the block.
proc quiet {label args} {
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

proc netlist_top {netlist} {
    set handle [open $netlist]
    set modules [regexp -all -inline -line {^module\s+(\S+)} [read $handle]]
    close $handle
    set names [lmap {match name} $modules {set name}]
    if {[llength $names] != 1} {
        error "views: $netlist holds modules {$names}, not one flat top"
    }
    return [lindex $names 0]
}

# The cell Liberty of a corner. The flow and the delivered views read the kit's current revision
# (flow/settings.tcl, revision 0.1.4). LIBERTY_SET=platform takes the cell Liberty of the ORFS
# platform instead (revision 0.1.3), which sign-off's timing reads, with the same SRAM views, so
# that each view's figures can be given with both revisions side by side.
proc liberty_set {corner} {
    set libs [set ::${corner}_libs]
    if {![info exists ::env(LIBERTY_SET)] || $::env(LIBERTY_SET) eq "kit"} {
        return $libs
    }
    if {$::env(LIBERTY_SET) ne "platform"} {
        error "views: LIBERTY_SET must be kit or platform, not $::env(LIBERTY_SET)"
    }
    set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
    set swapped {}
    foreach lib $libs {
        if {[string match sg13g2_stdcell_* [file tail $lib]]} {
            set lib $platform_lib/[file tail $lib]
            if {![file isfile $lib]} {
                error "views: the platform has no $lib"
            }
        }
        lappend swapped $lib
    }
    return $swapped
}

# Read the netlist, after the LEFs in OpenROAD. The source constraints leave the SRAMs out of
# the mean clock arrival only where they can see the LEF masters.
proc load_netlist {corner netlist} {
    if {[info commands ::ord::get_db] ne ""} {
        read_lef $::tech_lef
        read_lef $::cell_lef
        foreach master $::sram_masters {
            read_lef $::kit_srams/lef/$master.lef
        }
    }
    foreach lib [liberty_set $corner] {
        quiet "read_liberty [file tail $lib]" read_liberty $lib
    }
    set top [netlist_top $netlist]
    quiet "read_verilog" read_verilog $netlist
    quiet "link_design" link_design $top
    return $top
}

# find the worst slack from an input, to an output or between two clocks
proc worst_slack_of {side args} {
    set slack INF
    foreach end [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set value [sta::time_sta_ui [$end slack]]
        if {$slack eq "INF" || $value < $slack} {
            set slack $value
        }
    }
    if {$slack eq "INF"} {
        return INF
    }
    return [format %.4f $slack]
}

proc finish {lines} {
    set handle [open $::out_file.part w]
    puts $handle [join $lines \n]
    foreach message $::failures {
        puts $handle "# FAIL $message"
    }
    close $handle
    if {[llength $::failures]} {
        puts "views: $::step failed with [llength $::failures] problems, see $::out_file.part"
        exit 1
    }
    file rename -force $::out_file.part $::out_file
    puts "views: $::step passed, $::out_file"
}

# list the ports of the netlist, the reference for every other view
if {$step eq "ports"} {
    source flow/settings.tcl
    set netlist $::env(NETLIST)
    puts "views: reading $netlist"
    set top [load_netlist slow $netlist]
    set lines [list "# ports of $top in $netlist"]
    foreach port [lsort -dictionary -unique [lmap port [get_ports *] {get_full_name $port}]] {
        lappend lines "$port [get_property [get_ports $port] direction]"
    }
    if {[llength $lines] < 2} {
        fail "$netlist has no ports"
    }
    puts "views: $top has [expr {[llength $lines] - 1}] ports"
    finish $lines
}

# load the abstract after the kit's technology and cells
if {$step eq "lef"} {
    source flow/settings.tcl
    set lef $::env(LEF)
    set ports [read_table $::env(PORTS)]
    puts "views: reading $lef after the kit's technology and cell LEFs"
    read_lef $tech_lef
    read_lef $cell_lef
    set before [lmap lib [[ord::get_db] getLibs] {$lib getName}]
    if {[catch {read_lef $lef} message]} {
        fail "read_lef $lef: $message"
        finish {}
    }
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        if {[$lib getName] in $before} continue
        foreach master [$lib getMasters] {
            lappend masters $master
        }
    }
    if {[llength $masters] != 1} {
        fail "$lef holds [llength $masters] macros, not one"
        finish {}
    }
    set master [lindex $masters 0]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set lines [list "# [$master getName] in $lef" "size $width $height" "class [$master getType]"]
    if {[$master getType] ne "BLOCK"} {
        fail "[$master getName] is of class [$master getType], not BLOCK"
    }
    puts "views: [$master getName], $width x $height um"

    # check that every port is a pin on the outline, and find the supply straps
    set outline [list 0 0 [$master getWidth] [$master getHeight]]
    foreach row $ports {
        lassign $row name direction
        set term [$master findMTerm $name]
        if {$term eq "NULL"} {
            fail "port $name has no pin"
            continue
        }
        set shapes {}
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                lappend shapes $box
            }
        }
        if {![llength $shapes]} {
            fail "pin $name has no shape"
            continue
        }
        set box [lindex $shapes 0]
        set layer [[$box getTechLayer] getName]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lx ly ux uy
        set side [expr {$lx == 0 ? "west" : $ux == [lindex $outline 2] ? "east" : $ly == 0 ? "south" : $uy == [lindex $outline 3] ? "north" : ""}]
        if {$side eq ""} {
            fail "pin $name does not reach the outline"
            continue
        }
        set lef_direction [string tolower [$term getIoType]]
        if {$lef_direction ne $direction} {
            fail "pin $name is $lef_direction in the LEF and $direction in the netlist"
        }
        lappend lines [format "pin %s %s %s %s %.3f %.3f" $name $direction $side $layer \
            [ord::dbu_to_microns [expr {($lx + $ux) / 2}]] [ord::dbu_to_microns [expr {($ly + $uy) / 2}]]]
    }
    set port_names [lmap row $ports {lindex $row 0}]
    set supplies {}
    foreach term [$master getMTerms] {
        set name [$term getName]
        if {[$term getSigType] in {POWER GROUND}} {
            set layers [lsort -unique [lmap pin [$term getMPins] {
                lmap box [$pin getGeometry] {[$box getTechLayer] getName}
            }]]
            set straps [llength [concat {*}[lmap pin [$term getMPins] {$pin getGeometry}]]]
            lappend lines "supply $name [$term getSigType] [join [lsort -unique [concat {*}$layers]] ,] $straps"
            lappend supplies [$term getSigType]
            if {!$straps} {
                fail "supply $name has no shape"
            }
        } elseif {$name ni $port_names} {
            fail "pin $name is no port of the netlist"
        }
    }
    foreach type {POWER GROUND} {
        if {$type ni $supplies} {
            fail "no $type pin"
        }
    }

    # measure the obstructions on every routing layer
    set covered [dict create]
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        set area [expr {[ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
        dict incr covered $layer 0
        dict set covered $layer [expr {[dict get $covered $layer] + $area}]
    }
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set name [$layer getName]
        if {![dict exists $covered $name]} {
            fail "no obstruction on $name"
            continue
        }
        set share [expr {100.0 * [dict get $covered $name] / ($width * $height)}]
        lappend lines [format "obstruction %s %.2f" $name $share]
        puts [format "views: %s obstructed over %.2f%% of the outline" $name $share]
    }
    puts "views: [llength [lsearch -all $lines {pin *}]] pins checked against [llength $ports] ports"
    finish $lines
}

# match the timing model of one corner to the ports that the flat netlist times
if {$step eq "liberty"} {
    set lib_file $::env(LIB)
    set ports [read_table $::env(PORTS)]
    set timed [dict create]
    foreach row [read_table $::env(TIMED)] {
        if {[lindex $row 0] eq "port"} {
            dict set timed [lindex $row 1] [lrange $row 3 4]
        }
    }
    puts "views: reading $lib_file"
    quiet "read_liberty" read_liberty $lib_file
    set libraries [get_libs *]
    set cells {}
    foreach library $libraries {
        foreach cell [get_lib_cells [get_name $library]/*] {
            lappend cells $cell
        }
    }
    if {[llength $cells] != 1} {
        fail "$lib_file holds [llength $cells] cells, not one"
        finish {}
    }
    set cell [lindex $cells 0]
    set lines [list "# [get_name $cell] in $lib_file"]

    # sort the arcs by the pin they end on
    set arcs [dict create]
    foreach arc_set [$cell timing_arc_sets] {
        set from [expr {[$arc_set from] eq "NULL" ? "" : [[$arc_set from] name]}]
        dict lappend arcs [[$arc_set to] name] [list $from [$arc_set role]]
    }
    set clocks {}
    dict for {name found} $arcs {
        foreach arc $found {
            if {[lindex $arc 0] ne ""} {
                lappend clocks [lindex $arc 0]
            }
        }
    }
    set clocks [lsort -unique $clocks]
    foreach row $ports {
        lassign $row name direction
        if {[$cell find_liberty_port $name] eq "NULL"} {
            fail "port $name has no pin"
            continue
        }
        set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
        set roles [lsort -unique [lmap arc $found {lindex $arc 1}]]
        if {![dict exists $timed $name]} {
            fail "port $name has no figure in $::env(TIMED)"
            continue
        }
        lassign [dict get $timed $name] setup hold
        set wanted {}
        if {$name in $clocks} {
            set wanted {"min clock tree path" "max clock tree path"}
        } elseif {$direction eq "input"} {
            if {$setup ne "INF"} { lappend wanted setup }
            if {$hold ne "INF"} { lappend wanted hold }
        } elseif {$setup ne "INF" || $hold ne "INF"} {
            lappend wanted "Reg Clk to Q"
        }
        foreach role $wanted {
            if {$role ni $roles} {
                fail "port $name is timed in the netlist but has no $role arc"
            }
        }
        foreach role $roles {
            if {$role in {setup hold "Reg Clk to Q"} && $role ni $wanted} {
                fail "port $name has a $role arc but no such path in the netlist"
            }
        }
        lappend lines "pin $name $direction {[join [lsort -unique [lmap arc $found {lindex $arc 0}]] ,]} {[join $roles ,]}"
    }
    puts "views: [get_name $cell] has arcs from [join $clocks {, }] on [dict size $arcs] pins"
    finish $lines
}

# time the netlist with its parasitics and one mode's constraints at one corner
if {$step eq "timing"} {
    source flow/settings.tcl
    source scripts/annotation.tcl
    sta::set_thread_count [expr {[info exists ::env(VIEWS_THREADS)] ? $::env(VIEWS_THREADS) : 2}]
    set corner $::env(CORNER)
    set netlist $::env(NETLIST)
    set spef $::env(SPEF)
    set sdc $::env(SDC)
    puts "views: $corner corner, $netlist with $spef and $sdc, [expr {[info exists ::env(LIBERTY_SET)] ? $::env(LIBERTY_SET) : "kit"}] cell Liberty"
    set top [load_netlist $corner $netlist]
    quiet "read_spef" read_spef $spef

    # Every driver with a load must have parasitics. Unused flop outputs, the clock-tree dummy
    # loads and unread inputs drive no wire and stay unannotated.
    set annotation [quiet "report_parasitic_annotation" report_parasitic_annotation -report_unannotated]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
        fail "parasitics: [lrange [split [string trim $annotation] \n] 0 5]"
    }
    set loaded [unannotated_loads $annotation 1]
    puts "views: $unannotated drivers without parasitics, $loaded of them with a load"

    # The source constraints measure the tree, and need to be told it is built.
    set ::clock_tree_built 1
    quiet "read_sdc $sdc" read_sdc $sdc
    set lines [list "# $top, $corner corner, $sdc"]
    foreach {side name} {max setup min hold} {
        set printed [quiet "worst $name slack" report_worst_slack -$side -digits 4]
        if {![regexp "worst slack $side (-?\[0-9.\]+)" $printed -> slack]} {
            fail "no worst $name slack in: $printed"
            continue
        }
        lappend lines "$name $slack"
        puts "views: worst $name slack $slack ns"
    }
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    foreach launch $clocks {
        foreach capture $clocks {
            if {$launch eq $capture} continue
            set range [list -from [get_clocks $launch] -to [get_clocks $capture]]
            set setup [worst_slack_of max {*}$range]
            set hold [worst_slack_of min {*}$range]
            lappend lines "crossing $launch $capture $setup $hold"
            puts "views: $launch to $capture, setup $setup ns, hold $hold ns"
        }
    }
    foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
        set object [get_ports $port]
        set direction [get_property $object direction]
        set range [list [expr {$direction eq "input" ? "-from" : "-to"}] $object]
        lappend lines "port $port $direction [worst_slack_of max {*}$range] [worst_slack_of min {*}$range]"
    }
    report_checks -path_delay max -digits 4 > $out_file.setup.rpt
    report_checks -path_delay min -digits 4 > $out_file.hold.rpt
    finish $lines
}

# Tabulate every mode and corner, with the source constraints beside the standalone ones. A view
# fails on a negative worst setup or hold slack against its own constraints.
if {$step eq "summary"} {
    set directory [file dirname $out_file]
    set lines {}
    set compared 0
    if {[info exists ::env(VIEWS_SCENARIOS)]} {
        set timing_files [lmap scenario $::env(VIEWS_SCENARIOS) {file join $directory timing_$scenario.txt}]
    } else {
        set timing_files [lsort [glob -nocomplain -directory $directory timing_*.txt]]
    }
    foreach file_name $timing_files {
        set scenario [string range [file rootname [file tail $file_name]] 7 end]
        if {![file exists $file_name]} {
            fail "$scenario view: $file_name is missing"
            continue
        }
        set figures [dict create]
        foreach row [read_table $file_name] {
            if {[lindex $row 0] in {setup hold}} {
                dict set figures [lindex $row 0] [lindex $row 1]
            } elseif {[lindex $row 0] eq "port"} {
                dict set figures [lindex $row 1] [lrange $row 3 4]
            }
        }
        foreach name {setup hold} {
            if {![dict exists $figures $name]} {
                fail "$file_name has no $name slack"
                dict set figures $name ?
            } elseif {![string is double -strict [dict get $figures $name]]} {
                fail "$scenario view: worst $name slack [dict get $figures $name] in $file_name is no number"
            } elseif {[dict get $figures $name] < 0.0} {
                fail "$scenario view: worst $name slack [dict get $figures $name] ns is below zero in $file_name"
            }
        }
        set line [format "%-16s setup %9s  hold %9s" $scenario [dict get $figures setup] [dict get $figures hold]]
        # the same view timed with the platform's cell Liberty, which sign-off reads
        set platform_file $directory/platform_$scenario.txt
        if {[info exists ::env(VIEWS_PLATFORM)] && $::env(VIEWS_PLATFORM)} {
            if {![file exists $platform_file]} {
                fail "$scenario view: $platform_file is missing"
            } else {
                set platform [dict create]
                foreach row [read_table $platform_file] {
                    if {[lindex $row 0] in {setup hold}} {
                        dict set platform [lindex $row 0] [lindex $row 1]
                    }
                }
                foreach name {setup hold} {
                    if {![dict exists $platform $name] || ![string is double -strict [dict get $platform $name]]} {
                        fail "$platform_file has no $name slack"
                        dict set platform $name ?
                    }
                }
                append line [format "   platform setup %9s  hold %9s" [dict get $platform setup] [dict get $platform hold]]
            }
        }
        set source_file $directory/source_$scenario.txt
        if {[file exists $source_file]} {
            set worst 0.0
            foreach row [read_table $source_file] {
                lassign $row kind name
                if {$kind in {setup hold}} {
                    set pairs [list [list $kind $name [dict get $figures $kind]]]
                } elseif {$kind eq "port"} {
                    set pairs [list [list "$name setup" [lindex $row 3] [lindex [dict get $figures $name] 0]] \
                        [list "$name hold" [lindex $row 4] [lindex [dict get $figures $name] 1]]]
                } else {
                    continue
                }
                foreach pair $pairs {
                    lassign $pair label source standalone
                    if {$source eq $standalone} continue
                    if {![string is double -strict $source] || ![string is double -strict $standalone]} {
                        fail "$scenario $label: $source in the source, $standalone standalone"
                        continue
                    }
                    set worst [expr {max($worst, abs($source - $standalone))}]
                }
            }
            set source_figures [dict create {*}[concat {*}[lsearch -all -inline -regexp [read_table $source_file] {^(setup|hold) }]]]
            append line [format "   source setup %9s  hold %9s  largest difference %.4f" \
                [dict get $source_figures setup] [dict get $source_figures hold] $worst]
            if {$worst > 0.0011} {
                fail [format "%s differs from its source by up to %.4f ns" $scenario $worst]
            }
            incr compared
        }
        lappend lines $line
        puts "views: $line"
    }
    if {![llength $lines]} {
        fail "no timing figures in $directory"
    }
    puts "views: [llength $lines] scenarios, $compared compared with their source constraints"
    finish $lines
}

if {$step ni {ports lef liberty timing summary}} {
    error "views: unknown step $step"
}
