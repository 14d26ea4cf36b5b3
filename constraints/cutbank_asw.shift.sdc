# clocks
# both clocks come from the tester at the shift rate and in phase, so they stay timed together
set shift_period 40.0
create_clock -name clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports clk]
create_clock -name aclk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports aclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test mode on
# the chains shift on every edge and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl

set port_budget [expr {0.4 * $shift_period}]
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival aclk]

# scan chains, clk chains 0 to 6 and aclk chain 7
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $port_budget $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max $port_budget $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$axi_edge -max $port_budget [get_ports {scan_in[7]}]
set_input_delay {*}$axi_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_edge -max $port_budget [get_ports {scan_out[7]}]
set_output_delay {*}$axi_edge -min 0.0 [get_ports {scan_out[7]}]

# pixel and disparity streams, clk
set core_inputs [get_ports {pix_in_valid pix_in_sof pix_in_data[*] disp_out_ready}]
set core_outputs [get_ports {pix_in_ready disp_out_valid disp_out_sof disp_out_eol disp_out_data[*]}]
set_input_delay {*}$core_edge -max $port_budget $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max $port_budget $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# axi4-lite, aclk
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_araddr[*] s_axi_wdata[*] s_axi_wstrb[*] s_axi_awvalid s_axi_wvalid s_axi_bready s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid s_axi_bresp[*] s_axi_rresp[*] s_axi_rdata[*]}]
set_input_delay {*}$axi_edge -max $port_budget $axi_inputs
set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max $port_budget $axi_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs

# resets
# rst_n and aresetn are asynchronous. With the synchronizers bypassed they reach every register's reset
# logic directly, so they get a bound of the port budget instead of an input delay, and no hold check.
set_max_delay -ignore_clock_latency $port_budget -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]

# Each reset pin also gates its domain's handshake outputs. Like the other inputs it may change a port budget
# after the tester's edge, and the outputs keep their own budget, so these paths get the period less one budget.
set_max_delay -ignore_clock_latency [expr {$shift_period - $port_budget}] -from [get_ports rst_n] \
  -to [get_ports {pix_in_ready disp_out_valid}]
set_max_delay -ignore_clock_latency [expr {$shift_period - $port_budget}] -from [get_ports aresetn] \
  -to [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}]
