# clocks
# clk's period in ns is the speed grade's (specification, section Speed grades): 8.333 at 120 MHz and 6.944 at
# 144 MHz. Each grade's sign-off configuration gives it under its func mode's vars, and the flow in
# flow/config.mk; with none given, reading this file stops.
set clk_period $::env(CLK_PERIOD_NS)
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2}]] [get_ports clk]

# aclk is clk divided by two outside the block and rises with every other clk edge. It is timed with clk, so a
# path between the two gets one clk period. Its period is exactly twice clk's (16.666 ns at 120 MHz, 13.888 ns at
# 144 MHz): at the rounded 16.667 ns the edges would drift apart by 1 ps a cycle, and a crossing would be timed
# over that 1 ps.
set aclk_period [expr {2 * $clk_period}]
create_clock -name aclk -period $aclk_period -waveform [list 0 [expr {$aclk_period / 2}]] [get_ports aclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test mode off
# scan shift and scan mode are static low in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set bus_inputs [get_ports {pix_in_valid pix_in_sof pix_in_data[*] disp_out_ready s_axi_awaddr[*] s_axi_araddr[*] s_axi_wdata[*] s_axi_wstrb[*] s_axi_awvalid s_axi_wvalid s_axi_bready s_axi_arvalid s_axi_rready}]
set other_inputs [get_ports {clk aclk rst_n aresetn scan_en scan_mode scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $bus_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $other_inputs
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl

# pixel input, clk
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 3.3 [get_ports {pix_in_valid pix_in_sof pix_in_data[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {pix_in_valid pix_in_sof pix_in_data[*]}]
set_output_delay {*}$core_edge -max 3.3 [get_ports pix_in_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports pix_in_ready]

# disparity output, clk
set_output_delay {*}$core_edge -max 3.75 [get_ports {disp_out_valid disp_out_sof disp_out_eol disp_out_data[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {disp_out_valid disp_out_sof disp_out_eol disp_out_data[*]}]
set_input_delay {*}$core_edge -max 3.75 [get_ports disp_out_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports disp_out_ready]

# axi4-lite, aclk
set axi_edge [at_mean_arrival aclk]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_araddr[*] s_axi_wdata[*] s_axi_wstrb[*] s_axi_awvalid s_axi_wvalid s_axi_bready s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid s_axi_bresp[*] s_axi_rresp[*] s_axi_rdata[*]}]
set_input_delay {*}$axi_edge -max 8.3 $axi_inputs
set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max 8.3 $axi_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs

# scan ports, clk chains 0 to 6 and aclk chain 7
set_input_delay {*}$core_edge -max [expr {0.4 * $clk_period}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_edge -max [expr {0.4 * $clk_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$axi_edge -max [expr {0.4 * $aclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$axi_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_edge -max [expr {0.4 * $aclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$axi_edge -min 0.0 [get_ports {scan_out[7]}]

# resets
# rst_n and aresetn are asynchronous and enter two-flop synchronizers. They get a bound from the pin to the
# first stage instead of a port budget, and no hold check.
set_max_delay -ignore_clock_latency 4.0 -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
