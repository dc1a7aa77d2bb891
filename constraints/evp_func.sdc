# Forecastle-EVP, functional mode

# Port budgets count from the registers' mean clock arrival. The sign-off
# session loads this helper itself, and the flow names it in SIGNOFF_SDC.
if {[info commands at_mean_arrival] eq ""} {
    source $::env(SIGNOFF_SDC)
}

# core clock
create_clock -name core_clk -period 6.25 [get_ports core_clk]
set_clock_uncertainty -setup 0.19 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# fabric clock, divided by two from core_clk outside the block with rising edges aligned
create_clock -name fabric_clk -period 12.5 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.375 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# between the two clocks
set_clock_uncertainty -setup 0.375 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_clock_uncertainty -setup 0.375 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Each clock's reference register is found once, before any port delay is
# set. Read again after the tree, a search between a port's -max and -min
# would time the ports while the new -max stands beside the -min of the
# first reading, and the timer warns that -min lies over -max.
set core_reference [at_mean_arrival core_clk]
set fabric_reference [at_mean_arrival fabric_clk]

# sample bus, core_clk
set sample_inputs [get_ports {adc_data[*] adc_strobe}]
set_input_delay {*}$core_reference -max 2.5 $sample_inputs
set_input_delay {*}$core_reference -min 0.0 $sample_inputs

# register port, fabric_clk
set register_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                                s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                                 s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$fabric_reference -max 6.8 $register_inputs
set_input_delay {*}$fabric_reference -min 0.0 $register_inputs
set_output_delay {*}$fabric_reference -max 6.8 $register_outputs
set_output_delay {*}$fabric_reference -min 0.0 $register_outputs

# event stream, fabric_clk
# The Statement of Work gives no budget for m_axis_tready. We assume the
# sink drives it as late as the stream outputs are due, 3.1 ns.
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_output_delay {*}$fabric_reference -max 3.1 $stream_outputs
set_output_delay {*}$fabric_reference -min 0.0 $stream_outputs
set_input_delay {*}$fabric_reference -max 3.1 [get_ports m_axis_tready]
set_input_delay {*}$fabric_reference -min 0.0 [get_ports m_axis_tready]

# Resets assert asynchronously and are synchronized inside the block, so
# they are bounded to one cycle of their clock and carry no hold check.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# the fabric reset likewise, within one fabric cycle
set_max_delay 12.5 -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# test ports, static in this mode
# The reset synchronizers are in use in functional operation.
set_case_analysis 0 [get_ports test_mode]
# Sign-off also holds scan_en at 0 here. The flow leaves it free so that
# shift paths get hold repair, and these delays only size its tree.
set test_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_reference -max 1.0 $test_inputs
set_input_delay {*}$core_reference -min 0.0 $test_inputs
set_output_delay {*}$core_reference -max 1.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {scan_out[*]}]
