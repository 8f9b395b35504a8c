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

# Hold the band's units in the band, and the units planned for column A's middle in it, by fences
# (the derivative, flow/regions.tcl). The fences serve global placement only and are taken off
# again below, since the tree, repair and hold buffers that the later stages add join no group
# and would be legalized outside them.
source flow/regions.tcl
set block [ord::get_db_block]
set fence_groups {}
if {$band_fence} {
    set fence_groups [create_fences $results/fences.tcl]
}

# place the cells, then the pins by the logic within their regions
global_placement -skip_io -density $place_density
source $results/2_pin_regions.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Place again with the pins fixed, timing-driven unless place_timing_driven is 0 (the derivative,
# flow/settings_petalite_b2.tcl). With fences, the placer's rebuffering stopped
# with RSZ-2008 ("wire step options empty", an internal error of the tool's buffering) in five
# fenced runs, each time on a net with more loads than the kit Liberty's fanout limit whose
# loads lie in two or more placement regions, from a driver outside the fences: the core reset
# (1,598 loads in the band's fence, 2,078 in column A's, 2,623 outside), a fanout buffer that the
# same pass had just put on such a net, and the inverter of transform_shift[0] (80 loads in the
# band's fence, one in column A's). Nets of that kind are kept out of the placer's buffering only
# (nets_across_regions in flow/regions.tcl); the resize stage buffers them as any other net.
set held_nets {}
if {$band_fence && $place_timing_driven} {
    set held_nets [nets_across_regions [expr {$liberty_fanout_limit + 1}]]
    puts "global placement: [llength $held_nets] nets across placement regions held out of the placer's buffering: [join [lmap net $held_nets {$net getName}] { }]"
    foreach net $held_nets {
        set_dont_touch [sta::find_net [$net getName]]
    }
}

# With fences the placer's buffers stay virtual: they weight the nets, and the resize stage buffers
# the placed netlist. Kept, they belonged to no fence and stood in the gaps beside the band, and
# that placement's detailed routes ran a buf_8 into 0.93 pF (first extraction -1.731 ns at 8.0
# ns, runs/2026-12-28-derivative-timing-driven.rst).
set keep_buffers [expr {$band_fence ? {-keep_resize_below_overflow 0.0} : {}}]
if {$place_timing_driven} {
    global_placement -density $place_density -timing_driven -routability_driven {*}$keep_buffers
} else {
    global_placement -density $place_density -routability_driven
}
foreach net $held_nets {
    unset_dont_touch [sta::find_net [$net getName]]
}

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
# Timing-driven placement may have put buffers on a read-data net (17 in the derivative's placement
# with the band fence, none in the released block's): take those off first, so that the pin
# drives its register and the register can be moved.
source flow/sram_reads.tcl
set read_buffers {}
foreach pin [sram_read_pins] {
    set nets [list [[lindex $pin 0] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || ![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} continue
                lappend read_buffers [$inst getName]
                lappend next [[$inst findITerm X] getNet]
            }
        }
        set nets $next
    }
}
# Each buffer is bypassed in the database: its loads join its input net, and it and its output net
# go. (remove_buffers with a list of names took every buffer of the design off.)
foreach name [lreverse $read_buffers] {
    set buffer [$block findInst $name]
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm X] getNet]
    foreach load [$output_net getITerms] {
        if {[$load getInst] eq $buffer} continue
        $load disconnect
        $load connect $input_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
}
puts "global placement: [llength $read_buffers] buffers taken off SRAM read-data nets"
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

# take the fences off, so that the later stages' buffers may stand in them
remove_fences $fence_groups
write_db $results/3_1_global_place.odb

estimate_parasitics -placement
set stage 3_1_global_place
source flow/report_timing.tcl
