# Setup repair once the cells are legal, then their supplies

# The stock flow repairs setup only after the clock tree. Here the fanout
# trees that repair_design builds are strings of sg13g2_buf_1, which cost
# up to 4 ns on the merge window enables, so we size them now.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]

# Repair buffers, lockup latches and scan muxes come without supply
# connections until the global connection rules are applied again.
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
