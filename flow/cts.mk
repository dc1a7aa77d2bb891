# Clock tree settings for evp

# clock tree, built for IHP's fanout limit of 8 with a bound on skew; the
# memory read clocks are set early before it
export CTS_CLUSTER_SIZE    = 8
export CTS_MAX_SKEW        = 0.3
export PRE_CTS_TCL         = $(PROJECT_DIR)/flow/cts_pre.tcl

# timing repair after the tree, in the hook, against the reread constraints
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(PROJECT_DIR)/flow/cts_post.tcl
export CONSTRAINTS         = $(SDC_FILE)
export HOLD_SLACK_MARGIN   = 0.1
# Setup keeps 0.05 ns in hand after the tree. With the estimates fitted to
# the extraction, routing takes no setup slack back from the gather's sums,
# which the platform's estimates had closed only with 0.2 ns in hand.
export SETUP_SLACK_MARGIN  = 0.05
