# Clock tree stage: hub, tree, buffer sizes, branch balance and the constraints on the tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join $::env(FLOW_DIR) corner_rc.tcl]
ecr_corner_rc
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

# Fanout, then sizes and branch balance
source [file join $::env(FLOW_DIR) cts_fanout.tcl]
source [file join $::env(FLOW_DIR) cts_balance.tcl]

# Core reset tree
# repair_design builds the fanout tree of the core reset from sg13g2_buf_1,
# up to nine levels of 0.5 to 1.4 ns each, and its recovery met by 5 ps.
# Every buffer of that tree becomes an sg13g2_buf_8.
set reset_nets [list [[ord::get_db_block] findNet u_core.rst_core_n]]
set reset_buffers 0
while {[llength $reset_nets] > 0} {
  set net [lindex $reset_nets 0]
  set reset_nets [lrange $reset_nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      if {[[$inst getMaster] getName] ne "sg13g2_buf_8"} {
        replace_cell [get_cells [$inst getName]] sg13g2_buf_8
        incr reset_buffers
      }
      lappend reset_nets [[$inst findITerm X] getNet]
    }
  }
}
puts "Core reset tree: $reset_buffers buffers resized to sg13g2_buf_8"
source [file join $::env(FLOW_DIR) cts_fences.tcl]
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
