# units: ps and fF
source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 904.22 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# axi4-lite clock
# The SoC divides clk by two in a flop, so this clock reaches its port 35 to 50 ps
# after clk at FF and about twice that at SS. One range of 35 to 110 ps covers both
# corners, so setup and hold between the domains are checked against either extreme.
create_clock -name s_axil_aclk -period 1808.44 [get_ports s_axil_aclk]
set_clock_latency -source -early 35 [get_clocks s_axil_aclk]
set_clock_latency -source -late 110 [get_clocks s_axil_aclk]
set_clock_uncertainty -setup 27 [get_clocks s_axil_aclk]
set_clock_uncertainty -hold 8 [get_clocks s_axil_aclk]

# mode
# scan_mode and scan_en are held low in functional operation; the flow sets
# FLOW_SCAN_FREE to leave scan_en free, so that shift paths also get hold repair
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    # functional mode: clock gates follow their enables
    set_case_analysis 0 [get_ports scan_mode]
    # functional mode: scan flops take their functional input
    set_case_analysis 0 [get_ports scan_en]
} else {
    # flow only: scan_en is free here so that hold is repaired on the shift paths.
    # Its setup to the 17,555 SE pins is signed off in capture mode against the
    # 10 ns tester clock (capture.sdc leaves it free), not against clk, so the
    # flow's setup repair is kept off that fan-out; its hold is repaired here.
    set_false_path -setup -from [get_ports scan_en]
    # scan_mode is a static pin, held at 0 here as in functional operation:
    # left free, it reaches the root clock gates' SE pins, a path that no
    # sign-off mode has (each holds scan_mode constant), and the flow's
    # repair spent its effort there.
    set_case_analysis 0 [get_ports scan_mode]
}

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

# re stream from the front-end buffer
set core_clock [at_mean_arrival clk]
set re_inputs [get_ports {s_axis_re_tdata[*] s_axis_re_tvalid s_axis_re_tlast s_axis_re_tuser}]
set_input_delay {*}$core_clock -max 360 $re_inputs
set_input_delay {*}$core_clock -min 0 $re_inputs
set_output_delay {*}$core_clock -max 360 [get_ports s_axis_re_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_re_tready]

# equalized stream
set eq_outputs [get_ports {m_axis_eq_tdata[*] m_axis_eq_tvalid m_axis_eq_tlast}]
set_output_delay {*}$core_clock -max 405 $eq_outputs
set_output_delay {*}$core_clock -min 0 $eq_outputs
set_input_delay {*}$core_clock -max 405 [get_ports m_axis_eq_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_eq_tready]

# axi4-lite
set axil_clock [at_mean_arrival s_axil_aclk]
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$axil_clock -max 900 $axil_inputs
set_input_delay {*}$axil_clock -min 0 $axil_inputs
set_output_delay {*}$axil_clock -max 900 $axil_outputs
set_output_delay {*}$axil_clock -min 0 $axil_outputs

# scan ports while the core clock runs
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_clock -max 450 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# resets
# rst_n is asynchronous and enters a synchronizer that clears at once and releases
# on clk, so only the wire to it is bounded, to one clk period
set_max_delay -ignore_clock_latency 904.22 -from [get_ports rst_n]
# release is synchronized, so no hold or removal check applies to rst_n
set_false_path -hold -from [get_ports rst_n]
# s_axil_aresetn enters its own synchronizer on s_axil_aclk, bounded to one period
set_max_delay -ignore_clock_latency 1808.44 -from [get_ports s_axil_aresetn]
# release is synchronized, so no hold or removal check applies to s_axil_aresetn
set_false_path -hold -from [get_ports s_axil_aresetn]
