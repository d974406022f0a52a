# Worst slack of one mode at one corner on the final global route, for the route gate

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb

set ::clock_tree_built 1
read_sdc $::env(ECR_SDC_FILE)
source [file join $::env(FLOW_DIR) corner_rc.tcl]
ecr_corner_rc
set_propagated_clock [all_clocks]
source [file join $::env(FLOW_DIR) route_layers.tcl]

# The guides saved by the last repair session give the parasitics; one
# corner a session, as sign-off times them.
estimate_parasitics -global_routing

set line [format "%-8s %-6s %9s %11s %9s %11s" $::env(SIGNOFF_MODE) $::env(CORNERS) \
  [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
  [sta::format_time [sta::worst_slack_cmd min] 3] [sta::format_time [sta::total_negative_slack_cmd min] 3]]
puts $line
set handle [open $::env(REPORTS_DIR)/5_1_grt_gate.rpt a]
puts $handle $line
close $handle
