# laypnr settings for the timing ECO (flow/eco.tcl sources this file)

# Setup repair stopped short of its margin, judging that further slack cost
# more area than it was worth, while sign-off read the gather's sums 0.08 ns
# worse than the ECO's extraction. Let it trade more area for slack, and
# search harder.
set_opt_config -area_per_period 30 -effort high
