# Petalite flow settings

# kit
set pdk_root $::env(PDK_ROOT)
set kit_cells $pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell
set kit_srams $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $kit_cells/lef/sg13g2_tech.lef
set cell_lef $kit_cells/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set slow_libs [list $kit_cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $kit_cells/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set typ_libs [list $kit_cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
    lappend slow_libs $kit_srams/lib/${master}_slow_1p08V_125C.lib
    lappend typ_libs $kit_srams/lib/${master}_typ_1p20V_25C.lib
    lappend fast_libs $kit_srams/lib/${master}_fast_1p32V_m55C.lib
}

# build area
set design petalite
set config [expr {[info exists ::env(CONFIG)] && $::env(CONFIG) ne "" ? $::env(CONFIG) : $design}]
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/petalite"}]
set reports $results/reports
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# timing target
# Placement, the tree and repair time the layout at the 125 MHz grade's period. The port budgets
# are fixed in ns, so a layout that meets it also meets 117.5 MHz. Views and sign-off take the
# period of the grade that they are for.
set repair_period 8.0

# synthesis
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dl* sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*}
set scan_flop sg13g2_sdfrbp_1

# Once scan is in, sizing may choose within the scan-flop family. A captured-sample flop
# (sdfrbp_1) left to drive 400 um of wire reached 1.83 ns of slew at the slow corner.
set layout_dont_use [lsearch -all -inline -not $dont_use_cells sg13g2_sdf*]
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# floorplan
set target_utilization 0.53
set aspect_ratio 1.5
set scan_allowance 0.154
set repair_allowance 0.265
set core_margin_x 16.80
set core_margin_y 11.34
# The block's outline is fixed at release 1.0's, 2,817.12 x 1,878.66 um, so that the chip's
# floorplan keeps its footprint from release to release. The floorplan still derives a core from
# the netlist's area and prints it beside the fixed one; it stops if the fixed core is narrower
# than the macro columns and the least west band need. Empty derives the outline from the netlist.
set die_outline {2817.12 1878.66}
set least_west_band 400.0
set column_gap 120.0
set history_channel 140.0
set bank_channel 140.0
set transform_channel 260.0
# transform macros centred around a band of transform_channel (middle) or set back to back with
# their banks' inner macros, the band taking the rest (back_to_back)
set transform_stack middle
set macro_halo 10.0
set pin_density_radius 40.0
set pin_density_cap 0.45
set signal_layers {Metal1 Metal5}

# Keep clock nets off Metal1, the most resistive layer and the one that cell pins crowd. A clock
# branch routed again in a repair round put 1,280 um of its 2,285 um there.
set clock_layers {Metal2 Metal5}

set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set track_pitch_x 0.48
set track_pitch_y 0.42

# macro groups by hierarchical name
set history_pattern {*ingress*}
set transform_master RM_IHPSG13_2P_256x32_c2_bm_bist
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist

# power grid
set rail_width 0.44
set strap_width 4.0
set strap_pitch 100.8
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# placement
set place_density 0.60
set max_wire_length 400
set weak_repeaters {sg13g2_buf_1 sg13g2_buf_2}
set sram_output_buffer sg13g2_buf_2
set sram_output_reach 100
set detour_buffer sg13g2_buf_4
set detour_least 100
set sample_inset 20.0
# hold the band's units (flow/regions.tcl) in the band by a fence during global placement
set band_fence 0
# place globally for timing as well as routability (0: routability alone)
set place_timing_driven 1
# the kit cell Liberty's default_max_fanout, which the placer's and repair's buffering keep to
set liberty_fanout_limit 8
set routing_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.05 Metal5 0.05}

# scan chains
set scan_chains 8
set chain_strip 150.0
set first_stage_pattern {*first_stage*}

# clock tree
set func_sdc constraints/petalite_func.sdc
set shift_sdc constraints/petalite_shift.sdc
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8}
set tree_root_buffer sg13g2_buf_16
set tree_branch_buffer sg13g2_buf_8
set tree_leaf_buffer sg13g2_buf_4
set tree_cluster_size 8
set tree_cluster_diameter 60
set tree_buffer_distance 800
set tree_repair_distance 400
set trunk_repeater_distance 400
set gate_cluster_diameter 200
set gate_split_reach 400
set balance_window 0.15
set balance_reach 200
set balance_spread 0.25
set balance_step 0.09
set balance_delay_buffer sg13g2_buf_2
set balance_quantile 0.995
set tree_heavy_net 0.20
set sram_clock_lead {*u_bank* 0.0 * 0.6}
set root_delay_span 200.0
set port_window 0.20
set port_delay_buffer sg13g2_buf_4
set setup_moves unbuffer,sizedown,sizeup,swap,clone,split
set setup_margin 0.10
set hold_margin 0.05

# routing
set route_hold_margin 0.07
set route_slew_margin 20
set route_setup_moves sizeup,swap
# stop a repair round whose incremental route turns a non-default rule off or leaves overflow
# (flow/clock_routes.tcl)
set reroute_rule_gate 0
set sram_input_slew_limit 0.5952
set sram_input_slew_margin 0.10
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10
set route_antenna_rounds 3
set route_antenna_margin 10

# finishing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set extraction_rules $platform_dir/rcx_patterns.rules
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# a derivative's own values
set config_settings flow/settings_$config.tcl
if {$config ne $design} {
    if {![file isfile $config_settings]} {
        error "settings: configuration $config has no $config_settings"
    }
    source $config_settings
}
