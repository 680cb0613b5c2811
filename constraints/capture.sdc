# units: ps and fF
source /opt/signoff/sdc.tcl

# tester clock on both clock ports
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
# The tester drives s_axil_aclk through the SoC's divider path, so it keeps the
# functional source latency range of 35 to 110 ps against clk.
create_clock -name s_axil_aclk -period 10000 [get_ports s_axil_aclk]
set_clock_latency -source -early 35 [get_clocks s_axil_aclk]
set_clock_latency -source -late 110 [get_clocks s_axil_aclk]
set_clock_uncertainty -setup 27 [get_clocks s_axil_aclk]
set_clock_uncertainty -hold 8 [get_clocks s_axil_aclk]

# mode
# test mode: clock gates are held open through their test enable
set_case_analysis 1 [get_ports scan_mode]
# capture: scan_en is left free, so that its path from the port to every scan
# flop's SE pin is timed for setup and hold against the tester clock, with the
# 2,000 ps input budget below; with it free, the scan inputs' paths are timed
# here too, as in shift mode

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# core ports against the tester
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {s_axis_re_tdata[*] s_axis_re_tvalid s_axis_re_tlast s_axis_re_tuser m_axis_eq_tready scan_en scan_mode scan_in[*]}]
set core_outputs [get_ports {s_axis_re_tready m_axis_eq_tdata[*] m_axis_eq_tvalid m_axis_eq_tlast scan_out[*]}]
set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# axi4-lite ports against the tester
set axil_clock [at_mean_arrival s_axil_aclk]
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$axil_clock -max 2000 $axil_inputs
set_input_delay {*}$axil_clock -min 0 $axil_inputs
set_output_delay {*}$axil_clock -max 2000 $axil_outputs
set_output_delay {*}$axil_clock -min 0 $axil_outputs

# resets
# rst_n is asynchronous and enters a synchronizer that clears at once and releases
# on clk, so only the wire to it is bounded, to 2 ns as for every tester input
set_max_delay -ignore_clock_latency 2000 -from [get_ports rst_n]
# release is synchronized, so no hold or removal check applies to rst_n
set_false_path -hold -from [get_ports rst_n]
# s_axil_aresetn enters its own synchronizer on s_axil_aclk, bounded the same way
set_max_delay -ignore_clock_latency 2000 -from [get_ports s_axil_aresetn]
# release is synchronized, so no hold or removal check applies to s_axil_aresetn
set_false_path -hold -from [get_ports s_axil_aresetn]
