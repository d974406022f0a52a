# Worst slack of one mode at one corner on an extraction, before the ECO and after each of its routes

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(ECR_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner $::env(CORNERS) $::env(RESULTS_DIR)/6_final_$::env(CORNERS).spef

set line [format "%-8s %-6s %9s %11s %9s %11s" $::env(SIGNOFF_MODE) $::env(CORNERS) \
  [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
  [sta::format_time [sta::worst_slack_cmd min] 3] [sta::format_time [sta::total_negative_slack_cmd min] 3]]
puts $line
set handle [open $::env(REPORTS_DIR)/$::env(ECO_SLACK_REPORT).rpt a]
puts $handle $line
close $handle
