# Petalite repair on the routed wires
source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
read_db $results/5_route.odb
set ::scan_controls_free 1
set ::clock_tree_built 1
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells
foreach corner {slow fast} {
    read_spef -corner $corner $results/5_route_$corner.spef
}
puts [format "route repair: before, setup WNS %.3f ns slow, hold WNS %.3f ns slow, %.3f ns fast" \
    [worst_slack -corner slow -max] [worst_slack -corner slow -min] [worst_slack -corner fast -min]]

# note every cell's master and every net's pins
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

# Repair with the extracted wires. Slew and capacitance keep the margin of global routing, and hold
# takes its margin here, where the clock arrivals are those that sign-off will see.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
repair_timing -setup -sequence sizeup,swap -setup_margin 0.0 -verbose
repair_timing -hold -hold_margin $route_hold_margin -verbose

# Repair slew and capacitance once more, then hold. A hold buffer put in front of a whole net left
# a buf_1 driving 366 fF and a bank's B_ADDR[7] at 3.1 ns of slew. The new nets have no extracted
# wires, and without estimates for them repair_design found 134 slew misses and mended none.
estimate_parasitics -placement
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
repair_timing -hold -hold_margin $route_hold_margin -verbose

# Legalize the new and resized cells only. Every other cell is locked meanwhile, so that its
# wires stay valid.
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
puts "route repair: [dict size $changed] cells added or resized, $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $reports/5_3_repair_congestion.rpt
set route_args [list -output_drc $reports/5_3_repair_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# repair antennas
source flow/antennas.tcl
repair_routed_antennas $route_args $route_antenna_rounds
check_antennas -report_file $reports/5_3_repair_antennas.txt
report_design_area

write_db $results/5_3_repair.odb
