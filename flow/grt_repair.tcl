# Timing on global route parasitics, after the flow's repair there

# The placement estimate runs every net straight, while a net between the
# central band and a channel goes through a slot or round the strips. The
# flow repairs slew, capacitance, setup and hold again on the global
# route's wires (SKIP_INCREMENTAL_REPAIR = 0), and this report gives the
# figure that detailed routing is judged against.
utl::redirectFileBegin $::env(REPORTS_DIR)/5_1_grt_repair.rpt
puts "Functional mode on global route parasitics, after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
utl::redirectFileEnd
