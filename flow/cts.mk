# Clock tree settings for evp

# clock tree, built for IHP's fanout limit of 8 with a bound on skew; the
# memory read clocks are set early before it
export CTS_CLUSTER_SIZE    = 8
export CTS_MAX_SKEW        = 0.3

# Cells of the tree: inverters of every size and buffers up to
# sg13g2_buf_8, not sg13g2_buf_16. In the typical library a buffer spends
# about three times the internal energy of an inverter of the same drive:
# 0.073 pJ for a rising output at the fastest input and smallest load for
# sg13g2_buf_16, against 0.020 pJ for sg13g2_inv_16, whose larger input
# (0.044 against 0.017 pF) costs less than the difference. The release 1.4
# candidate's tree held 131 sg13g2_buf_16, 65 of them at
# leaves of 8 registers, and the clock network took 9.42 mW at full load.
# Without sg13g2_buf_8 as well, the tree's latency grew by 0.8 ns to 3.0 ns
# for about the same power after the tree (run record 029).
export CTS_TREE_CELLS      = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 \
                             sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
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
