# Forecastle-EVP, scan shift mode

if {[info commands at_mean_arrival] eq ""} {
    source $::env(SIGNOFF_SDC)
}

# test clock, 20 MHz on both clock ports in phase
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name fabric_clk -period 50.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.19 [get_clocks core_clk]
set_clock_uncertainty -setup 0.375 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_clock_uncertainty -setup 0.375 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_clock_uncertainty -setup 0.375 -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Shifting needs scan_en at 1, and test_mode at 1 so that the reset
# synchronizers are bypassed and the resets come straight from the pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# scan chains, from and to the tester
set_input_delay {*}[at_mean_arrival core_clk] -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports {scan_out[*]}]

# functional ports, held by the tester while shifting, each against the
# clock that times it in functional operation
set held_core_inputs [get_ports {adc_data[*] adc_strobe}]
set_input_delay {*}[at_mean_arrival core_clk] -max 10.0 $held_core_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $held_core_inputs
set held_fabric_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                                   s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready m_axis_tready}]
set_input_delay {*}[at_mean_arrival fabric_clk] -max 10.0 $held_fabric_inputs
set_input_delay {*}[at_mean_arrival fabric_clk] -min 0.0 $held_fabric_inputs
set held_fabric_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                                    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid m_axis_tdata[*] m_axis_tvalid}]
set_output_delay {*}[at_mean_arrival fabric_clk] -max 10.0 $held_fabric_outputs
set_output_delay {*}[at_mean_arrival fabric_clk] -min 0.0 $held_fabric_outputs

# The resets reach every flip-flop through the synchronizer bypass. They
# are held inactive while shifting, so they are bounded to half the test
# cycle and carry no hold check.
set_max_delay 25.0 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
