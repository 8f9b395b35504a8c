# Petalite functional mode

# core clock
# The 125 MHz grade passes CORE_PERIOD (8.0 ns), as a sign-off mode variable or from the flow.
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 8.5106}]
create_clock -name core_clk -period $core_period [get_ports core_clk]

# AXI clock, divided by two outside the block with its rising edges on core_clk's
set axi_period [expr {2.0 * $core_period}]
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_ports axi_clk]

# clock tree and margins
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.255 [all_clocks]
set_clock_uncertainty -hold 0.040 [all_clocks]

# test controls
# Hold scan_en and test_mode low: every flop then takes its functional input, every clock gate
# follows its enable and each reset passes through its synchronizer. The flow leaves them free
# (scan_controls_free), so that repair also sees the shift paths.
if {![info exists ::scan_controls_free] || !$::scan_controls_free} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.2 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set axi_reference [at_mean_arrival axi_clk]

# port budgets
# These are 65%, 45%, 50% and 40% of the 117.5 MHz periods, kept in ns at the faster grade
# because the front end's delay outside the block does not scale with its clock.
set sample_budget 5.532
set report_budget 3.830
set strobe_budget 4.256
set axi_budget 6.809

# sample stream, west
set sample_inputs [get_ports {s_sample_tvalid s_sample_tdata[*] s_sample_tuser[*]}]
set_input_delay {*}$core_reference -max $sample_budget $sample_inputs
set_input_delay {*}$core_reference -min 0.0 $sample_inputs
set_output_delay {*}$core_reference -max $sample_budget [get_ports s_sample_tready]
set_output_delay {*}$core_reference -min 0.0 [get_ports s_sample_tready]

# report stream, north
set_input_delay {*}$core_reference -max $report_budget [get_ports m_report_tready]
set_input_delay {*}$core_reference -min 0.0 [get_ports m_report_tready]
set report_outputs [get_ports {m_report_tvalid m_report_tdata[*]}]
set_output_delay {*}$core_reference -max $report_budget $report_outputs
set_output_delay {*}$core_reference -min 0.0 $report_outputs

# occasion strobe and interrupt, north
set_input_delay {*}$core_reference -max $strobe_budget [get_ports occasion_strobe]
set_input_delay {*}$core_reference -min 0.0 [get_ports occasion_strobe]
set_output_delay {*}$core_reference -max $strobe_budget [get_ports irq]
set_output_delay {*}$core_reference -min 0.0 [get_ports irq]

# AXI4-Lite, north
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_reference -max $axi_budget $axi_inputs
set_input_delay {*}$axi_reference -min 0.0 $axi_inputs
set_output_delay {*}$axi_reference -max $axi_budget $axi_outputs
set_output_delay {*}$axi_reference -min 0.0 $axi_outputs

# scan ports, live only in shift but timed here like any port: chains 0 to 6 on core_clk, 7 on axi_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_reference -max [expr {0.50 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_reference -min 0.0 $core_scan_inputs
set_output_delay {*}$core_reference -max [expr {0.50 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_reference -min 0.0 $core_scan_outputs
set_input_delay {*}$axi_reference -max [expr {0.50 * $axi_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$axi_reference -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_reference -max [expr {0.50 * $axi_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$axi_reference -min 0.0 [get_ports {scan_out[7]}]

# resets
# Both reset ports are asynchronous. Bound each to one core period, from the port to its
# synchronizer and through the synchronizer's clear to every flop it resets, and drop the hold
# check, because the release is retimed by the synchronizer on its own clock.
set reset_ports [get_ports {core_rst_n axi_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# in-reset state between the domains
# The other domain's in-reset state enters each first stage asynchronously, since it falls with
# that domain's reset port. Bound it to one core period and leave its hold to the second stage.
set first_stages [get_pins {u_registers.u_core_reset_synchronizer.first_stage*/D u_registers.u_axi_reset_synchronizer.first_stage*/D}]
set_max_delay $core_period -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages
