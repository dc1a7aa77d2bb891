# A budget on a port that evp does not have; the design check must fail on it.
set_input_delay 1.0 -clock core_clk [get_ports adc_valid]
