# Petalite global placement
source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
read_db $results/2_floorplan.odb

# leave the test controls free, so that shift paths are buffered too
set ::scan_controls_free 1
set ::env(CORE_PERIOD) $repair_period
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells

# routing layers for the congestion estimate
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# give every constant load its own tie cell
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]

# place the cells, then the pins by the logic within their regions
global_placement -skip_io -density $place_density
source $results/2_pin_regions.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# place again with the pins fixed
global_placement -density $place_density -timing_driven -routability_driven

# Pull the sample stream's port flops up to their pins, since the sample path has only 35% of
# the period inside the block. A placement region for them made the placer diverge.
set block [ord::get_db_block]
set moved 0
foreach port [$block getBTerms] {
    if {![string match {s_sample_*} [$port getName]]} continue
    set pin [[lindex [$port getBPins] 0] getBBox]
    foreach iterm [[$port getNet] getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential]} continue
        $inst setLocation [expr {[$pin xMax] + [ord::microns_to_dbu $sample_inset]}] [$pin yMin]
        incr moved
    }
}
puts "global placement: $moved sample port flops moved to their pins"

# Pull each register that an SRAM read-data pin drives up to that pin, in the channel in front of
# the macro. The read leaves under a nanosecond of the 8.0 ns period after the macro's access
# time, and the placer had put half of bank 2's imaginary word 920 um away, by the adders that
# read it.
source flow/sram_reads.tcl
set moved 0
foreach pin [sram_read_pins] {
    lassign $pin iterm pin_x pin_y y
    foreach load [[$iterm getNet] getITerms] {
        set register [$load getInst]
        if {![$load isInputSignal] || ![[$register getMaster] isSequential]} continue
        $register setLocation $pin_x $y
        incr moved
    }
}
puts "global placement: $moved SRAM read registers moved to their read-data pins"

write_db $results/3_1_global_place.odb

estimate_parasitics -placement
set stage 3_1_global_place
source flow/report_timing.tcl
