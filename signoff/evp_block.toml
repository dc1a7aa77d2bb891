# Settings shared by the block's sign-off configurations: macros, modes,
# scan, crossings, port budgets, decks and the extra benches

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

# The kit's extra rules run in every whole run; they take over an hour here.
[decks]
extra_rules = true

# lockup latches join chains where they change clock
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching puts where a chain passes from one clock to the other"

# the register port ignores address bits 1:0 and holds no field above bit 16
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wstrb[3]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "accesses are word-aligned, and no register or table field reaches above bit 16, so these bits are ignored as the interface specification states"

# Directed cases of the design reviews of the sample ring and of the
# slices' area changes, as a bench of their own: the bench holds at most
# twelve runs, and the twelve of design.json are locked. The claim checks
# are bound into every slice here, and find no slice in a flattened netlist.
[[extra_bench]]
top = "evp_tb"
files = ["tb/evp_tb.sv", "tb/evp_slice_claims.sv"]
plusargs = ["+test=ring",
            "+test=extremes",
            "+test=shift",
            "+test=catchup",
            "+test=pending",
            "+test=blocked",
            "+test=tail",
            "+test=tail_losers",
            "+test=rerun"]

# Clock gate rules of the peak search rows and the half sum gates, counted
# at the gate cells, and the sample at which a run starts, as a bench of
# its own with its own top
[[extra_bench]]
top = "evp_gates_tb"
files = ["tb/evp_gate_tap.sv", "tb/evp_gates_tb.sv"]
plusargs = ["+test=gates", "+test=run_start"]

# Deciding edges of register accesses against each reset, and the order of
# a write and a read, at the block's ports; two runs of make regs-bench
# (fabric_table_6 and fabric_lfsr_6) are left out, as a bench holds at most
# twelve runs
[[extra_bench]]
top = "evp_regs_tb"
files = ["tb/evp_regs_tb.sv"]
plusargs = ["+test=core_trig_level",
            "+test=core_lfsr",
            "+test=core_read_alone",
            "+test=core_earlier",
            "+test=core_later",
            "+test=fabric_table_2",
            "+test=fabric_table_4",
            "+test=fabric_table_lost",
            "+test=fabric_lfsr_2",
            "+test=fabric_lfsr_4",
            "+test=fabric_lfsr_lost",
            "+test=order"]

# Memory self-test through the register port, with a tap bound into every
# macro that checks the test's operations, BIST_EN and scan at the pins and
# injects the faults. The other fault runs are in make mbist-bench, to keep
# the mutant check short.
[[extra_bench]]
top = "evp_mbist_tb"
files = ["tb/evp_sram_tap.sv", "tb/evp_mbist_tb.sv"]
plusargs = ["+test=march",
            "+test=order",
            "+test=coupling_bits",
            "+test=reset_core",
            "+test=reset_fabric",
            "+test=reset_both",
            "+test=starts",
            "+test=scan"]
