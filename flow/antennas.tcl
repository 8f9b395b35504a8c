# Antenna repair on routed wires

# Scale the cumulative metal-to-gate ratio of every routing layer, and return the limits that
# were there before.
proc scale_cumulative_ratios {scale} {
    set limits {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule]} continue
        set rule [$layer getDefaultAntennaRule]
        set limit [lindex [$rule getCAR] 0]
        if {$limit <= 0} continue
        lappend limits $rule $limit
        $rule setCAR [expr {$limit * $scale}]
    }
    if {$limits eq ""} {
        error "antenna repair: the technology gives no routing layer a cumulative ratio"
    }
    return $limits
}

# Repair what the routed wires break of the antenna rules, with a margin. OpenROAD's checker
# leaves out the Metal1 inside each cell's input pin, which the kit's deck counts (up to 4.3 of a
# ratio of 200 on this layout's cells), and repair_antennas ignores -ratio_margin on routed nets.
# Lower the routing layers' cumulative limit for the repair, and put the kit's limits back before
# the database is written. Each round routes again, and the router's first passes take most of
# its time.
proc repair_routed_antennas {route_args rounds report_file} {
    set limits [scale_cumulative_ratios [expr {1.0 - $::route_antenna_margin / 100.0}]]
    set diodes_before [count_diodes]
    for {set round 1} {$round <= $rounds} {incr round} {
        set nets [check_antennas]
        if {$nets == 0} {
            break
        }
        puts "detailed route: antenna repair round $round, $nets nets within $::route_antenna_margin% of the limit"
        repair_antennas $::antenna_diode -iterations 1
        global_connect
        detailed_route {*}$route_args
    }

    # record the margin check, then the kit's own limits
    set left [check_antennas -report_file $report_file]
    foreach {rule limit} $limits {
        $rule setCAR $limit
    }
    set over [check_antennas]
    puts "detailed route: [expr {[count_diodes] - $diodes_before}] diodes added on routed wires,\
        $left nets left within $::route_antenna_margin% of the limit, $over over it"
}

proc count_diodes {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::antenna_diode} {
            incr count
        }
    }
    return $count
}
