# Petalite port buffers and electrical repair
source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
read_db $results/3_2_scan_chains.odb
set ::scan_controls_free 1
set ::env(CORE_PERIOD) $repair_period
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $layout_dont_use
estimate_parasitics -placement

# buffer every port that switches
buffer_ports -inputs -outputs

set block [ord::get_db_block]
set halo [ord::microns_to_dbu $macro_halo]

# Buffer each SRAM read-data pin whose loads lie farther than the reach, at the pin, so that no
# macro output drives a long wire. One such pin read 66.78 fF against its own 64 fF limit on the
# detailed routes, though repair had judged it on estimates.
source flow/sram_reads.tcl
set sram_buffers 0
foreach pin [sram_read_pins] {
    lassign $pin iterm pin_x pin_y front_y
    if {![string match {*_DOUT*} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    set reach 0
    foreach load [$net getITerms] {
        if {$load eq $iterm} continue
        lassign [$load getAvgXY] found x y
        set reach [expr {max($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {$reach <= [ord::microns_to_dbu $sram_output_reach]} continue
    incr sram_buffers
    insert_buffer -net [$net getName] -buffer_cell $sram_output_buffer \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $front_y]] \
        -buffer_name sram_output_$sram_buffers -net_name sram_output_net_$sram_buffers
}
puts "resize: $sram_buffers SRAM read-data pins buffered at the pin"

# Split each net whose driver and loads sit on both sides of a macro, within its width. No
# vertical routing layer crosses an SRAM, so the route runs round the nearer side, and the Steiner
# estimate that repair buffers along misses the detour. The captured history data of sectors 0 and
# 1 ran up to 1,000 um round tone history 1 against 400 um estimated. A buffer at the side of the
# macro, level with the driver, makes both halves' estimates follow the route.
proc detour_side {box driver_x load_xs} {
    set west 0
    set east 0
    foreach x [concat $driver_x $load_xs] {
        incr west [expr {$x - [$box xMin]}]
        incr east [expr {[$box xMax] - $x}]
    }
    return [expr {$west <= $east ? "west" : "east"}]
}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
set core [$block getCoreArea]
set detour_buffers 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] > 16 || [[[$driver getInst] getMaster] isBlock]} continue
    if {[lsearch -glob [lmap load $loads {[$load getMTerm] getName}] *CLK*] >= 0} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach box $macro_boxes {
        if {$driver_x <= [$box xMin] || $driver_x >= [$box xMax]} continue
        set below [expr {$driver_y < [$box yMin]}]
        if {!$below && $driver_y <= [$box yMax]} continue
        set far {}
        set far_xs {}
        foreach load $loads {
            lassign [$load getAvgXY] found x y
            if {$x <= [$box xMin] || $x >= [$box xMax]} continue
            if {($below && $y > [$box yMax]) || (!$below && $y < [$box yMin])} {
                lappend far $load
                lappend far_xs $x
            }
        }
        if {![llength $far]} continue
        set side [detour_side $box $driver_x $far_xs]

        # take the other side of a macro that sits against the core edge, where no row is left
        if {$side eq "east" && [$box xMax] + 2 * $halo > [$core xMax]} {
            set side west
        } elseif {$side eq "west" && [$box xMin] - 2 * $halo < [$core xMin]} {
            set side east
        }
        set detour [expr {2 * ($side eq "west" ? $driver_x - [$box xMin] : [$box xMax] - $driver_x)}]
        if {$detour < [ord::microns_to_dbu $detour_least]} continue
        set x [expr {$side eq "west" ? [$box xMin] - 2 * $halo : [$box xMax] + 2 * $halo}]
        set pins {}
        foreach load $far {
            lappend pins [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
        incr detour_buffers
        set net_args [expr {[llength $pins] > 1 ? [list -net [$net getName]] : {}}]
        insert_buffer {*}$net_args -load_pins $pins -buffer_cell $detour_buffer \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $driver_y]] \
            -buffer_name detour_$detour_buffers -net_name detour_net_$detour_buffers
        break
    }
}
puts "resize: $detour_buffers nets split at the side of a macro"

# Repair slew, capacitance, fanout and long wires on data nets. No wire is left longer than
# max_wire_length (400 um, flow/settings.tcl), because a buf_1 placed by repair drove 636 um at
# 1.54 ns on the detailed routes.
repair_design -max_wire_length $max_wire_length
report_design_area

write_db $results/3_3_resize.odb
