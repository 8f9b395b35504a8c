# Clock tree by sink group

set block [ord::get_db_block]
set handle [open $reports/${stage}_tree.txt w]

# clock cells by master
set cells [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match {sg13g2_buf_*} $master] && ![string match {sg13g2_inv_*} $master] \
            && ![string match {sg13g2_*lgcp_*} $master]} continue
    foreach name {X Y GCLK} {
        set pin [sta::find_pin "[$inst getName]/$name"]
        if {$pin ne "" && $pin ne "NULL"} break
    }
    if {$pin eq "" || $pin eq "NULL" || ![sta::is_clock $pin]} continue
    dict incr cells $master
}
set total 0
set line "$stage clock cells:"
foreach master [lsort [dict keys $cells]] {
    append line " [dict get $cells $master] $master,"
    incr total [dict get $cells $master]
}
set line "[string trimright $line ,]; $total in all"
puts $line
puts $handle $line

# group of a clock pin, from its instance name
proc sink_group {name} {
    if {[regexp {^u_hop_accumulator\.g_bank\\?\[([0-9])} $name -> bank]} {
        return "bank $bank"
    }
    foreach {pattern group} {
        u_axi_slave* {AXI slave} u_axi_reset_sync* {AXI slave}
        u_ingress.u_tracker* {interferer trackers} u_ingress* {ingress}
        u_hop_accumulator* {hop accumulator} u_search* {search and butterfly}
        u_detector* {detector and registers} u_registers* {detector and registers}
        u_core_reset_sync* {detector and registers}
    } {
        if {[string match $pattern $name]} {
            return $group
        }
    }
    return other
}

# floorplan region of a point, by its distance from the core's west edge
proc sink_region {x} {
    set core_x [expr {[ord::dbu_to_microns $x] - [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]}]
    if {$core_x < 469.7} {
        return west
    } elseif {$core_x < 1215.2} {
        return A
    } elseif {$core_x < 2038.0} {
        return B
    }
    return C
}

# clock cells between the port and a pin
proc clock_depth {iterm} {
    set depth 0
    set net [$iterm getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]] && $depth < 100} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        incr depth
        set input [expr {[string match {sg13g2_*lgcp_*} [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set next [$inst findITerm $input]
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return $depth
}

# insertion by group at both corners
set times [clock_arrivals 1]
set registers [clock_arrivals 0]
set groups [dict create]
dict for {clock pins} [dict get $times] {
    dict for {name time} [dict get $pins slow] {
        set index [string last / $name]
        set inst_name [string range $name 0 [expr {$index - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        set iterm [$inst findITerm [string range $name [expr {$index + 1}] end]]
        if {[[$inst getMaster] isBlock] && [string match {*g_bank*} $inst_name]} {
            set group {bank SRAM clock pins}
        } elseif {[[$inst getMaster] isBlock]} {
            set group {history and transform SRAM clock pins}
        } else {
            set group [sink_group $inst_name]
        }
        set key "$clock,$group"
        dict lappend groups $key [list [sink_region [lindex [$inst getLocation] 0]] [gated $iterm] \
            [clock_depth $iterm] $time [dict get $pins fast $name]]
    }
}
set line [format "%-36s %6s %6s %-14s %6s %21s %21s" group sinks gated regions levels \
    "slow mean/min/max" "fast mean/min/max"]
puts $line
puts $handle $line
foreach key [lsort [dict keys $groups]] {
    set entries [dict get $groups $key]
    set regions [dict create]
    set gated_count 0
    foreach entry $entries {
        dict incr regions [lindex $entry 0]
        incr gated_count [lindex $entry 1]
    }
    set region_text [join [lmap region [lsort [dict keys $regions]] {set region}] ,]
    set depths [lmap entry $entries {lindex $entry 2}]
    set slow [lmap entry $entries {lindex $entry 3}]
    set fast [lmap entry $entries {lindex $entry 4}]
    set line [format "%-36s %6d %6d %-14s %3d-%-2d %6.3f %6.3f %6.3f  %6.3f %6.3f %6.3f" \
        [string map {, { }} $key] [llength $entries] $gated_count $region_text \
        [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
        [mean $slow] [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
        [mean $fast] [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
    puts $line
    puts $handle $line
}
close $handle
