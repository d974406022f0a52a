# Timing repair in one mode on the global route's parasitics

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set mode $::env(SIGNOFF_MODE)
set kind $::env(REPAIR_KIND)

set ::clock_tree_built 1
read_sdc $::env(ECR_SDC_FILE)
source [file join $::env(FLOW_DIR) corner_rc.tcl]
ecr_corner_rc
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
utl::teeStringBegin
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(REPAIR_STEP).rpt
set route_log [utl::teeStringEnd]
estimate_parasitics -global_routing

# Overflow of the full route, for the route gate
# An incremental route that leaves overflow stops the session (GRT-0119),
# so the last session's full route gives the figure.
set overflow unknown
regexp -line {^Total\s.*/\s*(\d+)\s*$} $route_log -> overflow
set handle [open $::env(REPORTS_DIR)/5_1_grt_overflow.txt w]
puts $handle "step $::env(REPAIR_STEP) $mode $kind: overflow $overflow"
close $handle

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
# repair_design follows hold repair, so that no hold cell is left driving a
# long wire. Hold cells stay where repair_timing put them unless
# HOLD_CELLS_TO_LOADS is 1: moved onto their loads, they drive less wire than
# repair_timing timed them with, and one capture session on route-9 ended at
# -0.34 ns of hold with the move against -0.12 ns without.
source [file join $::env(FLOW_DIR) divided_hold.tcl]
source [file join $::env(FLOW_DIR) hold_sinks.tcl]
set cells_before [llength [[ord::get_db_block] getInsts]]
if {$kind eq "antenna"} {
  # Diodes on the global routes, with a margin, so that the round after
  # detailed routing has little left to do
  source [file join $::env(FLOW_DIR) antenna_diodes.tcl]
  set names_before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names_before [$inst getName] 1
  }
  repair_antennas -iterations 5 -ratio_margin 20
  if {[ecr_diodes_into_fences $names_before] > 0} {
    repair_antennas -iterations 3 -ratio_margin 20
  }
  check_placement
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
} else {
  global_route -start_incremental
  if {$kind eq "design"} {
    repair_design_helper
  } elseif {$kind eq "setup"} {
    repair_timing_helper -setup
  } else {
    set names_before {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict set names_before [$inst getName] 1
    }
    source [file join $::env(FLOW_DIR) hold_guard.tcl]
    source [file join $::env(FLOW_DIR) output_hold.tcl]
    ecr_hold_guard grt $mode
    repair_timing_helper -hold
    ecr_output_hold hold_pad_$::env(REPAIR_STEP)
    if {[env_var_equals HOLD_CELLS_TO_LOADS 1]} {
      ecr_hold_cells_to_sinks $names_before
    }
    repair_design_helper
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]

  # With the capacity cut over the channels and mouths an incremental route
  # can end with overflow there, which would stop the session (GRT-0119).
  # The next session routes the design again in full, and the route gate
  # reads the overflow of the last full route.
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_$stage.rpt
}
global_connect
estimate_parasitics -global_routing

# After
# Cells added in a hold session send the setup tables to be timed again
# before the next one (flow/grt.mk).
set cells_added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
if {$kind eq "hold" && $cells_added > 0} {
  close [open $::env(REPORTS_DIR)/setup_table_grt_stale w]
}

# Hold cells come after the antenna session, so their nets are checked here
if {$kind eq "hold"} {
  set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_$stage.log]
}
utl::redirectFileAppendBegin $report
puts "\nMode $mode, $kind repair at the corners $::env(CORNERS), after"
puts "cells added: $cells_added"
if {$kind eq "hold"} {
  puts "nets over the antenna ratio: $antenna_nets"
}
report_worst_slack -max
report_worst_slack -min
report_tns
puts "slew violations: [sta::max_slew_violation_count], capacitance violations: [sta::max_capacitance_violation_count]"
utl::redirectFileEnd

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/$stage.odb
file copy -force $::env(RESULTS_DIR)/$stage.odb $::env(RESULTS_DIR)/5_1_grt.odb
