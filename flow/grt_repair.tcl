# Setup repair on global route parasitics, before detailed routing

# The placement estimate runs every net straight, while a net between the
# central band and a channel goes through a slot or round the strips. The
# functional mode is therefore repaired again on the global route's wires,
# and the report gives the figure that detailed routing is judged against.
proc grt_report {title} {
  utl::redirectFileAppendBegin $::env(REPORTS_DIR)/5_1_grt_repair.rpt
  puts "\n$title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
  utl::redirectFileEnd
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
grt_report "Functional mode on global route parasitics, before repair"

global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
global_connect

estimate_parasitics -global_routing
grt_report "Functional mode on global route parasitics, after repair"
