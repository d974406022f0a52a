# Timing ECO in one mode on the routed database's extracted parasitics

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set mode $::env(SIGNOFF_MODE)
set kind $::env(REPAIR_KIND)
set prepare [expr {$kind eq "prepare"}]
read_db $::env(RESULTS_DIR)/[expr {$prepare ? "6_final.odb" : "6_eco.odb"}]

# Preparation
# The fillers go, and the pins of every signal net are kept, so that
# eco_route.tcl can tell the nets that the sessions changed.
if {$prepare} {
  remove_fillers
  set handle [open $::env(RESULTS_DIR)/eco_pins.txt w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
    }
    puts $handle [list [$net getName] [lsort $terms]]
  }
  close $handle
  write_db $::env(RESULTS_DIR)/6_eco.odb
  exit
}

set ::clock_tree_built 1
read_sdc $::env(ECR_SDC_FILE)
source [file join $::env(FLOW_DIR) corner_rc.tcl]
ecr_corner_rc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The routed database's parasitics, scaled by corner as sign-off's SPEF
# files are (6_final_CORNER.spef, written by flow/eco.mk); nets that a
# session changes get new estimates until the ECO is routed and extracted
# again
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}

# Before
set corner [join $::env(CORNERS) _]
set stage 6_eco_$::env(REPAIR_STEP)_${mode}_${kind}_$corner
set report $::env(REPORTS_DIR)/$stage.rpt
utl::redirectFileBegin $report
puts "Mode $mode, $kind repair on extracted parasitics at the corners $::env(CORNERS), before"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
utl::redirectFileEnd

# Repair
# The router's callbacks are on for a routed database and crash on the
# first resized cell unless an incremental route has started; it is never
# ended here. A timing repair that came first then stopped with RSZ-0074 on
# a net whose routes the router could not rebuild, while one after
# repair_design ran through, so every session starts with repair_design.
# repair_design runs again after hold repair, so that no hold cell is left
# driving a long wire. Hold cells stay where repair_timing put them unless
# HOLD_CELLS_TO_LOADS is 1, as at global route (flow/grt_repair_mode.tcl).
source [file join $::env(FLOW_DIR) divided_hold.tcl]
source [file join $::env(FLOW_DIR) hold_sinks.tcl]
set cells_before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
repair_design_helper
if {$kind eq "setup"} {
  repair_timing_helper -setup
} elseif {$kind in {hold div2hold}} {
  set names_before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names_before [$inst getName] 1
  }
  source [file join $::env(FLOW_DIR) hold_guard.tcl]
  ecr_hold_guard eco $mode
  repair_timing_helper -hold
  if {[env_var_equals HOLD_CELLS_TO_LOADS 1]} {
    ecr_hold_cells_to_sinks $names_before
  }
  repair_design_helper
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
global_connect

# After, on the old parasitics
set cells_added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
if {$kind in {hold div2hold} && $cells_added > 0} {
  close [open $::env(REPORTS_DIR)/setup_table_eco_stale w]
}
utl::redirectFileAppendBegin $report
puts "\nMode $mode, $kind repair at the corners $::env(CORNERS), after"
puts "cells added: $cells_added"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "slew violations: [sta::max_slew_violation_count], capacitance violations: [sta::max_capacitance_violation_count]"
utl::redirectFileEnd

write_db $::env(RESULTS_DIR)/6_eco.odb
