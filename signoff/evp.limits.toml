# Forecastle-EVP: the specification's limits for the level evp

kind = "block"
kit = "ihp-sg13g2"
# planned size, set at twice the estimate of about 106,000 cells, since
# synthesis settings alone move the count by half
cells = 212000
related_clocks = [["core_clk", "fabric_clk"]]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clocks, fabric divided by two from core and edge-aligned
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

# scan shift at 20 MHz on both clock ports
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# sample bus from the abutting neighbour
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 2.5]

# register port
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]

# event stream
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 3.1]

# sustained throughput, three events per 128 core cycles
[[goal]]
figure = "bench_events_per_mcycle"
min = 23437

# outline at RTL freeze: 3:2 at 62% starting utilization, 2545.92 x 1697.22 um
[[goal]]
figure = "die_area_um2"
max = 4321000
