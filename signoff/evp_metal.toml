include = ["signoff/evp.limits.toml", "signoff/evp_feeds.toml", "signoff/evp_block.toml"]
design = "build/flow/metal/design.json"

[files]
synth = "build/flow/metal/synth/evp.v"
def = "build/flow/metal/evp_metal.def"
gds = "build/flow/metal/evp_metal.gds"

[frozen]
start = "build/flow/evp_eco.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change on the released layout"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# a metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The case of the design review's finding A13, which failed on release
# 1.3 and passes since release 1.3.1 and in release 1.4's RTL
[[extra_bench]]
top = "evp_tb"
files = ["tb/evp_tb.sv", "tb/evp_slice_claims.sv"]
plusargs = ["+test=rerun"]
