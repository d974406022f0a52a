# Timing repair in one mode on the global route's parasitics

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set mode $::env(SIGNOFF_MODE)
set kind $::env(REPAIR_KIND)

set ::clock_tree_built 1
read_sdc $::env(ECR_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source [file join $::env(FLOW_DIR) route_layers.tcl]

# Global routes of this session's own
# The database keeps the guides of the last session, but routes loaded
# from them and saved again piled up: the database grew with every step
# in a trial (52 MB to 3.9 GB over fourteen steps), and guides written
# out and read back gave parasitics that did not match the session that
# wrote them. Each session clears them and routes the design again.
foreach net [[ord::get_db_block] getNets] {
  $net clearGuides
}
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(REPAIR_STEP).rpt
estimate_parasitics -global_routing

# Before
set corner [join $::env(CORNERS) _]
set stage 5_1_$::env(REPAIR_STEP)_repair_${mode}_${kind}_$corner
set report $::env(REPORTS_DIR)/$stage.rpt
utl::redirectFileBegin $report
puts "Mode $mode, $kind repair on global route parasitics at the corners $::env(CORNERS), before"
report_worst_slack -max
report_worst_slack -min
report_tns
utl::redirectFileEnd

# Repair
# Only the nets that the repair and legalization touch are routed again.
source [file join $::env(FLOW_DIR) divided_hold.tcl]
set cells_before [llength [[ord::get_db_block] getInsts]]
if {$kind eq "antenna"} {
  # Diodes on the global routes, with a margin, so that the round after
  # detailed routing has little left to do
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
} else {
  global_route -start_incremental
  if {$kind eq "design"} {
    repair_design_helper
  } else {
    repair_timing_helper [dict get {setup -setup hold -hold div2hold -hold} $kind]
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$stage.rpt
}
global_connect
estimate_parasitics -global_routing

# After
utl::redirectFileAppendBegin $report
puts "\nMode $mode, $kind repair at the corners $::env(CORNERS), after"
puts "cells added: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]"
report_worst_slack -max
report_worst_slack -min
report_tns
utl::redirectFileEnd

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/$stage.odb
file copy -force $::env(RESULTS_DIR)/$stage.odb $::env(RESULTS_DIR)/5_1_grt.odb
