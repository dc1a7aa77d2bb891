include = "signoff/evp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/evp.v"
def = "build/flow/evp_final.def"
gds = "build/flow/evp_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/evp_func.sdc", "constraints/evp_func_case.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evp_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into its own two-flop synchronizer"

# assumed, as the Statement of Work gives no budget for it
[[timing.port]]
name = "m_axis_tready"
modes = ["func"]
input_ns = [0.0, 3.1]

# static in functional operation
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# the tester's budgets while shifting
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The kit's extra rules take over an hour at this size; they run at a release.
[decks]
extra_rules = false

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
