# Petalite scan shift mode

# shift clock, driven by the tester on both clock ports
set shift_period 40.0
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 1 [get_ports axi_clk]

# clock tree and margins
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.255 [all_clocks]
set_clock_uncertainty -hold 0.040 [all_clocks]

# test controls
# Hold scan_en high so that every flop takes its chain input and every clock gate stays open, and
# test_mode high so that the tester drives each reset directly, past its synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
set budget [expr {0.5 * $shift_period}]

# chains 0 to 6 shift on core_clk, chain 7 on axi_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_reference -max $budget $core_scan_inputs
set_input_delay {*}$core_reference -min 0.0 $core_scan_inputs
set_output_delay {*}$core_reference -max $budget $core_scan_outputs
set_output_delay {*}$core_reference -min 0.0 $core_scan_outputs
set_input_delay {*}$axi_reference -max $budget [get_ports {scan_in[7]}]
set_input_delay {*}$axi_reference -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_reference -max $budget [get_ports {scan_out[7]}]
set_output_delay {*}$axi_reference -min 0.0 [get_ports {scan_out[7]}]

# functional ports, held steady by the tester while it shifts
set core_inputs [get_ports {s_sample_tvalid s_sample_tdata[*] s_sample_tuser[*] m_report_tready occasion_strobe}]
set core_outputs [get_ports {s_sample_tready m_report_tvalid m_report_tdata[*] irq}]
set_input_delay {*}$core_reference -max $budget $core_inputs
set_input_delay {*}$core_reference -min 0.0 $core_inputs
set_output_delay {*}$core_reference -max $budget $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_reference -max $budget $axi_inputs
set_input_delay {*}$axi_reference -min 0.0 $axi_inputs
set_output_delay {*}$axi_reference -max $budget $axi_outputs
set_output_delay {*}$axi_reference -min 0.0 $axi_outputs

# resets
# With test_mode high each reset port reaches every flop of its domain through the bypass, without
# a synchronizer. The tester changes it only between shifts, so bound it to half a shift period and
# drop the hold check.
set reset_ports [get_ports {core_rst_n axi_rst_n}]
set_max_delay $budget -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
