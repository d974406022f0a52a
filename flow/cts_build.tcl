# Clock tree stage: hub, tree, leaf balance and the constraints on the tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join $::env(FLOW_DIR) cts_hub.tcl]

# Tree
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
log_cmd clock_tree_synthesis {*}$::env(CTS_ARGS)
foreach inst $::ecr_clock_cells {
  $inst setPlacementStatus PLACED
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
utl::redirectFileBegin $::env(REPORTS_DIR)/4_1_clock_tree.rpt
source [file join $::env(FLOW_DIR) cts_skew.tcl]
utl::redirectFileEnd

# Group balance
source [file join $::env(FLOW_DIR) cts_balance.tcl]
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
global_connect

# Constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(ECR_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
utl::redirectFileBegin $::env(REPORTS_DIR)/4_2_balance.rpt
source [file join $::env(FLOW_DIR) cts_skew.tcl]
report_worst_slack -max
report_worst_slack -min
report_tns
utl::redirectFileEnd

write_db $::env(RESULTS_DIR)/4_1_cts.odb
write_sdc $::env(RESULTS_DIR)/4_1_cts.sdc
