# Timing repair in one mode on the clock tree database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set mode $::env(SIGNOFF_MODE)

set ::clock_tree_built 1
read_sdc $::env(ECR_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Before
set stage 4_$::env(REPAIR_STEP)_repair_$mode
set report $::env(REPORTS_DIR)/$stage.rpt
utl::redirectFileBegin $report
puts "Mode $mode before repair"
source [file join $::env(FLOW_DIR) cts_skew.tcl]
report_worst_slack -max
report_worst_slack -min
report_tns
utl::redirectFileEnd

# Repair
# Setup is repaired too in the functional mode, which also runs last, so that
# hold buffers of the test modes cannot leave a setup miss behind.
set repair_args -hold
if {$mode eq "func"} {
  set repair_args {}
}
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing_helper {*}$repair_args
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
global_connect
estimate_parasitics -placement

# After
utl::redirectFileAppendBegin $report
puts "\nMode $mode after repair"
puts "cells added: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]"
report_worst_slack -max
report_worst_slack -min
report_tns
utl::redirectFileEnd

write_db $::env(RESULTS_DIR)/$stage.odb
file copy -force $::env(RESULTS_DIR)/$stage.odb $::env(RESULTS_DIR)/4_cts.odb
