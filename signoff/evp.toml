include = ["signoff/evp.limits.toml", "signoff/evp_feeds.toml", "signoff/evp_block.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/evp.v"
def = "build/flow/evp_eco.def"
gds = "build/flow/evp_eco.gds"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[frozen]
start = "flow/evp_1.3_outline.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a base-layer respin within release 1.3's outline and pins"
