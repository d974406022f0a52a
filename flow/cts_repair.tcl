# Timing repair in one mode on the clock tree database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_repair.odb
set mode $::env(SIGNOFF_MODE)

set ::clock_tree_built 1
read_sdc $::env(ECR_SDC_FILE)
source [file join $::env(FLOW_DIR) corner_rc.tcl]
ecr_corner_rc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Before
set kind $::env(REPAIR_KIND)
set corner [join $::env(CORNERS) _]
set stage 4_$::env(REPAIR_STEP)_repair_${mode}_${kind}_$corner
set report $::env(REPORTS_DIR)/$stage.rpt
utl::redirectFileBegin $report
puts "Mode $mode, $kind repair at the corners $::env(CORNERS), before"
source [file join $::env(FLOW_DIR) cts_skew.tcl]
report_worst_slack -max
report_worst_slack -min
report_tns
utl::redirectFileEnd

# Repair
source [file join $::env(FLOW_DIR) divided_hold.tcl]
set repair_args [dict get {setup -setup hold -hold div2hold -hold all {} size {-setup -skip_buffering}
  ports {} unchain {} fanout {} taps {} groups {} leaves {} firm {}} $kind]
set cells_before [llength [[ord::get_db_block] getInsts]]
if {$kind eq "ports"} {
  source [file join $::env(FLOW_DIR) cts_port_hold.tcl]
} elseif {$kind eq "unchain"} {
  source [file join $::env(FLOW_DIR) cts_unchain.tcl]
} elseif {$kind eq "taps"} {
  source [file join $::env(FLOW_DIR) setup.tcl]
  source [file join $::env(FLOW_DIR) clock_groups.tcl]
  source [file join $::env(FLOW_DIR) cts_taps.tcl]
} elseif {$kind eq "groups"} {
  source [file join $::env(FLOW_DIR) cts_groups.tcl]
} elseif {$kind eq "firm"} {
  source [file join $::env(FLOW_DIR) cts_hold_cells.tcl]
  ecr_hold_clock_cells
} elseif {$kind eq "leaves"} {
  source [file join $::env(FLOW_DIR) cts_leaves.tcl]
} elseif {$kind eq "fanout"} {
  source [file join $::env(FLOW_DIR) setup.tcl]
  source [file join $::env(FLOW_DIR) cts_fanout.tcl]
} else {
  repair_timing_helper {*}$repair_args
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
global_connect
estimate_parasitics -placement

# After
utl::redirectFileAppendBegin $report
puts "\nMode $mode, $kind repair at the corners $::env(CORNERS), after"
puts "cells added: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]"
report_worst_slack -max
report_worst_slack -min
report_tns
utl::redirectFileEnd

write_db $::env(RESULTS_DIR)/$stage.odb
file copy -force $::env(RESULTS_DIR)/$stage.odb $::env(RESULTS_DIR)/4_repair.odb
