# Clock routes through a repair round

# Copy the wires and guides of every routed clock net, the wires to copies that belong to no net.
# In a repair round the incremental global router tears up nets that nobody changed where the
# round's new cells crowd the gcells, and routes them again round what is left: bank 3's
# forward-clock root went from 454 to 2,424 um, and its registers came 0.6 ns after the mean.
proc hold_clock_routes {} {
    set block [ord::get_db_block]
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        set copy [odb::dbWire_create $block]
        $copy append [$net getWire]
        set guides [lmap guide [$net getGuides] {
            set box [$guide getBox]
            list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]
        }]
        lappend held [list [$net getName] $copy $guides]
    }
    puts "clock routes: [llength $held] clock nets held"
    return $held
}

# Give every held net that lost its wire to the global router the wire and guides it had, unless
# the round changed its pins, and drop the copies.
proc restore_clock_routes {held changed_name} {
    upvar 1 $changed_name changed
    suppress_message ODB 62
    set block [ord::get_db_block]
    set restored 0
    foreach entry $held {
        lassign $entry name copy guides
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] eq "NULL" && ![dict exists $changed $name]} {
            set wire [odb::dbWire_create $net]
            $wire append $copy
            foreach guide [$net getGuides] {
                odb::dbGuide_destroy $guide
            }
            foreach guide $guides {
                lassign $guide layer via_layer x_min y_min x_max y_max congested to_term jumper
                set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
                $new setIsConnectedToTerm $to_term
                $new setIsJumper $jumper
            }
            incr restored
        }
        odb::dbWire_destroy $copy
    }
    puts "clock routes: $restored clock nets torn up by the global router given their routes back"
    return $restored
}

# End a repair round's incremental global route, keeping the non-default rules, and count the nets
# whose rule the router turned off to relieve congestion (GRT-0273). Where reroute_rule_gate is
# set, the stage stops on any such net or on overflow: the derivative's first full pass ended
# here with 202 overflowed gcells in the gap between transform memories 2 and 3, after the router
# had turned the clock rules off one net at a time on one thread. The released block's release 1.2
# turned the rule off two bank product-clock nets in its first round and signed off, so there the
# count is reported only.
proc end_incremental_route {report_file} {
    set ruled {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            lappend ruled $net
        }
    }
    file delete -force $report_file
    global_route -end_incremental -congestion_report_file $report_file
    set turned_off 0
    foreach net $ruled {
        if {[$net getNonDefaultRule] eq "NULL"} {
            incr turned_off
        }
    }
    set overflow 0
    if {[file exists $report_file]} {
        set handle [open $report_file]
        foreach line [split [read $handle] \n] {
            if {[string trim $line] ne ""} {
                incr overflow
            }
        }
        close $handle
    }
    puts "clock routes: incremental route kept the rule on [expr {[llength $ruled] - $turned_off}] of\
        [llength $ruled] nets, turned it off $turned_off; congestion report $overflow lines"
    if {$::reroute_rule_gate && ($turned_off > 0 || $overflow > 0)} {
        error "clock routes: the incremental route turned the rule off $turned_off nets and left a congestion report of $overflow lines"
    }
}
