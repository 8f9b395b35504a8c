# Petalite floorplan
source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads

# read the netlist
read_lef $tech_lef
read_lef $cell_lef

# Read the SRAMs from run-time copies whose input gate areas leave room for the metal inside the
# macro, which the antenna checker does not count. The abstract still takes the kit's values.
source flow/sram_antennas.tcl
foreach master $sram_masters {
    read_lef [sram_antenna_lef $kit_srams/lef/$master.lef $results/sram_lef]
}
read_verilog $results/1_synth.v
link_design $design
set block [ord::get_db_block]

# drop what synthesis buffered, so repair starts from clean nets
remove_buffers

# measure the synthesized area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core for 53% utilization (cells and macros over the core) once scan, tree and repair
# are in. With one butterfly the netlist has 13 SRAMs, 11 * 150,650 + 2 * 96,266 = 1.850 mm2.
# The allowances are measured on the first routed run: scan replacement adds 5,737 * 16.33 um2 =
# 0.094 mm2 to the 0.608 mm2 of synthesized cells (x 1.154), and the tree, repair and hold cells
# took the routed cells to 0.888 mm2 (a further x 1.265). The core is then (1.850 + 0.888) / 0.53
# = 5.165 mm2, or 2,784 x 1,856 um at 1.5 to 1, and the die adds 16.8 um at each side and
# 11.34 um at top and bottom, 5.29 mm2. Three macro columns take 685.5 + 702.8 + 685.5 + 2 * 120 =
# 2,314 um from the east edge, which leaves a west band of 470 um.
# The gaps between columns are 120 um, because all vertical traffic between the banks and the
# middle band passes through them, and at 64 um global routing sent bank nets around by the west band.
# That band must hold the 144 north pins at 2 um (288 um plus margins) and the port logic, so the
# core is widened only if it would fall below the least west band. The stack in column B is
# 4 * 219.8 + 2 * 137.0 + 2 * 140 + 260 + 4 * 10 = 1,733 um high, inside the core. The bank and
# tone-history channels are 140 um, since a bank's update logic meets 64 SRAM pins on each side. The middle
# of column C and the strips behind the banks in column B take no cells, which leaves about
# 2.4 mm2 for the 0.9 mm2 of cells.
# Each run derives these from its netlist.
set planned_cell_area [expr {$cell_area * (1.0 + $scan_allowance) * (1.0 + $repair_allowance)}]
set core_area [expr {($macro_area + $planned_cell_area) / $target_utilization}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]
puts [format "floorplan: cells %.0f um2, planned %.0f um2, macros %.0f um2, core %.0f um2" \
    $cell_area $planned_cell_area $macro_area $core_area]

# sort the macros into their groups
proc macros_of {macros master pattern} {
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![string match $pattern [$inst getName]]} continue
        lappend found [$inst getName]
    }
    return [lsort -dictionary $found]
}
set history [macros_of $macros $bank_master $history_pattern]
set banks {}
foreach name [macros_of $macros $bank_master *] {
    if {$name ni $history} {
        lappend banks $name
    }
}
set transforms [macros_of $macros $transform_master *]
puts "floorplan: [llength $history] tone history, [llength $banks] bank and [llength $transforms] transform macros"
if {[llength $history] != 3 || [llength $banks] != 8 || [llength $transforms] ni {2 4}} {
    error "floorplan: unexpected macro groups"
}

# macro sizes
set size [dict create]
foreach master $sram_masters {
    set lef_master [[ord::get_db] findMaster $master]
    dict set size $master [list [ord::dbu_to_microns [$lef_master getWidth]] [ord::dbu_to_microns [$lef_master getHeight]]]
}
lassign [dict get $size $bank_master] bank_width bank_height
lassign [dict get $size $transform_master] transform_width transform_height

# Column A holds tone history, column B the banks and the transform band, column C the banks.
# With two butterflies the second pair of transform macros goes to column C.
set transform_count [llength $transforms]
set column_b_width [expr {max($bank_width, $transform_width)}]
set column_c_width [expr {$transform_count == 4 ? $column_b_width : $bank_width}]
set columns_width [expr {$bank_width + $column_b_width + $column_c_width + 2 * $column_gap}]

# widen the core if the west band or the column stack would not fit
set least_width [expr {$least_west_band + $columns_width}]
set least_height [expr {4 * $bank_height + 2 * $transform_height + 2 * $bank_channel + $transform_channel + 4 * $macro_halo}]
set least_width [expr {max($least_width, $least_height * $aspect_ratio)}]
if {$core_width < $least_width} {
    puts [format "floorplan: core widened from %.1f to %.1f um to fit the west band and the macro columns" $core_width $least_width]
    set core_width $least_width
}

# snap to sites and rows
set site_width 0.48
set row_height 3.78
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_width / $aspect_ratio / $row_height) * $row_height}]
if {[llength $die_outline] == 2} {
    # hold the fixed outline; the derived core is only reported
    lassign $die_outline fixed_die_width fixed_die_height
    set fixed_width [expr {$fixed_die_width - 2 * $core_margin_x}]
    set fixed_height [expr {$fixed_die_height - 2 * $core_margin_y}]
    foreach {value grid what} [list $fixed_width $site_width "core width" $fixed_height $row_height "core height"] {
        set steps [expr {$value / $grid}]
        if {abs($steps - round($steps)) > 1e-6} {
            error [format "floorplan: the fixed outline's %s %.2f um is not a whole number of %.2f um steps" $what $value $grid]
        }
    }
    if {$fixed_width < $least_width - 1e-6} {
        error [format "floorplan: the fixed core width %.2f um is under the %.2f um that the west band and macro columns need" \
            $fixed_width $least_width]
    }
    puts [format "floorplan: derived core %.2f x %.2f um, held at the fixed outline's %.2f x %.2f um" \
        $core_width $core_height $fixed_width $fixed_height]
    set core_width $fixed_width
    set core_height $fixed_height
} elseif {[llength $die_outline] != 0} {
    error "floorplan: die_outline must be empty or a width and a height"
}
set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin_x}]
set die_uy [expr {$core_uy + $core_margin_y}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, planned utilization %.1f%%" \
    $core_width $core_height $die_ux $die_uy \
    [expr {100.0 * ($macro_area + $planned_cell_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy] -site CoreSite

# add tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}
proc place {name x y orientation} {
    place_macro -macro_name $name -location [list [snap $x 0.48] [snap $y 0.42]] -orientation $orientation
}

# columns from the east edge, the west band takes the rest
set column_c [expr {$core_ux - $column_c_width}]
set column_b [expr {$column_c - $column_gap - $column_b_width}]
set column_a [expr {$column_b - $column_gap - $bank_width}]
puts [format "floorplan: west band %.1f um, columns at x = %.1f, %.1f, %.1f" \
    [expr {$column_a - $core_lx}] $column_a $column_b $column_c]

# tone history: 0 and 1 share a channel at the south, 2 faces down from the north edge
place [lindex $history 0] $column_a $core_ly MX
place [lindex $history 1] $column_a [expr {$core_ly + $bank_height + $history_channel}] R0
place [lindex $history 2] $column_a [expr {$core_uy - $bank_height}] R0

# accumulator banks: each pair faces its own channel, 0 and 1 south, 2 and 3 north, column C flush east
foreach bank {0 1 2 3} column [list $column_b $column_c $column_b $column_c] {
    set lower [lindex $banks [expr {2 * $bank}]]
    set upper [lindex $banks [expr {2 * $bank + 1}]]
    if {$bank < 2} {
        set lower_y $core_ly
    } else {
        set lower_y [expr {$core_uy - 2 * $bank_height - $bank_channel}]
    }
    if {$column == $column_c} {
        set column [expr {$core_ux - $bank_width}]
    }
    place $lower $column $lower_y MX
    place $upper $column [expr {$lower_y + $bank_height + $bank_channel}] R0
}

# Place the transform macros in column B, the lower one facing up and the upper one facing down,
# so that both pin rows open onto the butterfly band between them. The released block centres
# them around a band of transform_channel. The derivative (transform_stack back_to_back) sets each
# transform macro back to back with the inner macro of its bank, two halos apart, and the band
# takes the rest of the column height: the space behind the macros then holds no strip that only
# macro backs face, and the band is sized by the outline and the macro sizes.
proc macro_box {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
set middle [expr {($core_ly + $core_uy) / 2.0}]
if {$transform_stack eq "back_to_back"} {
    set south_stack_top [lindex [macro_box [lindex $banks 1]] 3]
    set north_stack_bottom [lindex [macro_box [lindex $banks 4]] 1]
    set lower_transform_y [snap_up [expr {$south_stack_top + 2 * $macro_halo}] 0.42]
    set upper_transform_y [snap [expr {$north_stack_bottom - 2 * $macro_halo - $transform_height}] 0.42]
    set band_height [expr {$upper_transform_y - $lower_transform_y - $transform_height}]
    puts [format "floorplan: transform macros back to back with the banks, band %.2f um between their pin edges (%.2f um between their halos)" \
        $band_height [expr {$band_height - 2 * $macro_halo}]]
    if {$band_height < $transform_channel} {
        error [format "floorplan: the band of %.2f um is under the least transform_channel of %.2f um" $band_height $transform_channel]
    }
} elseif {$transform_stack eq "middle"} {
    set lower_transform_y [expr {$middle - $transform_channel / 2.0 - $transform_height}]
    set upper_transform_y [expr {$middle + $transform_channel / 2.0}]
} else {
    error "floorplan: transform_stack must be middle or back_to_back, not $transform_stack"
}
foreach name $transforms index [lsearch -all $transforms *] {
    set upper_row [expr {$index >= $transform_count / 2}]
    set column [expr {($transform_count == 4 && $index % 2) ? $column_c : $column_b}]
    if {$upper_row} {
        place $name $column $upper_transform_y R0
    } else {
        place $name $column $lower_transform_y MX
    }
}

# keep cells out of a halo around every macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep cells out of the spaces that only macro backs face: the middle of column C and the strips
# in column B between the banks and the transform band. A cell placed there reaches its SRAM's pins
# only around the macro, which global routing showed as 1.8 mm detours on the bank inputs. The
# blockages are hard, so that the tree builder also moves its buffers out of them.
set behind {}
foreach {south north x width} [list [lindex $banks 1] [lindex $banks 4] $column_b $column_b_width \
        [lindex $banks 3] [lindex $banks 6] $column_c $column_c_width] {
    set south_top [lindex [macro_box $south] 3]
    set north_bottom [lindex [macro_box $north] 1]
    set edges [list [expr {$south_top + $macro_halo}]]
    foreach name $transforms {
        lassign [macro_box $name] transform_lx transform_ly transform_ux transform_uy
        if {$transform_lx >= $x - 1.0 && $transform_lx < $x + $width} {
            lappend edges [expr {$transform_ly < $middle ? $transform_ly - $macro_halo : $transform_uy + $macro_halo}]
        }
    }
    lappend edges [expr {$north_bottom - $macro_halo}]
    set edges [lsort -real $edges]
    foreach {bottom top} $edges {
        lappend behind [list $x $bottom [expr {$x + $width}] $top]
    }
}
foreach region $behind {
    if {[lindex $region 3] - [lindex $region 1] < 1.0} continue
    create_blockage -region $region
    puts [format "floorplan: no cells in %.1f %.1f %.1f %.1f" {*}$region]
}

# cap the density in front of the macro pins
foreach inst $macros {
    set box [$inst getBBox]
    set lx [ord::dbu_to_microns [$box xMin]]
    set ux [ord::dbu_to_microns [$box xMax]]
    if {[$inst getOrient] eq "MX"} {
        set edge [ord::dbu_to_microns [$box yMax]]
        set region [list $lx [expr {$edge + $macro_halo}] $ux [expr {$edge + $macro_halo + $pin_density_radius}]]
    } else {
        set edge [ord::dbu_to_microns [$box yMin]]
        set region [list $lx [expr {$edge - $macro_halo - $pin_density_radius}] $ux [expr {$edge - $macro_halo}]]
    }
    create_blockage -region $region -max_density [expr {100.0 * $pin_density_cap}]
}

# pins by side
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}
set west_pins [port_names {core_clk core_rst_n s_sample_*}]
set north_pins [port_names {axi_clk axi_rst_n m_report_* s_axi_* occasion_strobe irq}]
set south_pins [port_names {scan_en test_mode scan_in* scan_out*}]
set west_span [expr {[llength $west_pins] * 3.0}]
set regions [list \
    $west_pins [format "left:%.2f-%.2f" [expr {$middle - $west_span / 2.0}] [expr {$middle + $west_span / 2.0}]] \
    $north_pins [format "top:%.2f-%.2f" [expr {$core_lx + 20.0}] [expr {$column_a - 20.0}]] \
    $south_pins [format "bottom:%.2f-%.2f" [expr {$core_lx + 20.0}] [expr {$column_a - 20.0}]]]

# keep the regions for placement, which places the pins again by the logic
set handle [open $results/2_pin_regions.tcl w]
foreach {names region} $regions {
    puts $handle [list set_io_pin_constraint -pin_names $names -region $region]
}
close $handle
source $results/2_pin_regions.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

write_db $results/2_1_floorplan.odb
