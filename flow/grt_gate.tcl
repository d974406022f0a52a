# Worst slack of one mode at one corner on the final global route, for the route gate

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb

set ::clock_tree_built 1
read_sdc $::env(ECR_SDC_FILE)
source [file join $::env(FLOW_DIR) corner_rc.tcl]
ecr_corner_rc
set_propagated_clock [all_clocks]
source [file join $::env(FLOW_DIR) route_layers.tcl]

# The route that the last repair session wrote, one corner a session, as
# sign-off times them
foreach net [[ord::get_db_block] getNets] {
  $net clearGuides
}
read_global_route_segments $::env(RESULTS_DIR)/5_1_grt.segs
estimate_parasitics -global_routing

set line [format "%-8s %-6s %9s %11s %9s %11s" $::env(SIGNOFF_MODE) $::env(CORNERS) \
  [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
  [sta::format_time [sta::worst_slack_cmd min] 3] [sta::format_time [sta::total_negative_slack_cmd min] 3]]
puts $line
set handle [open $::env(REPORTS_DIR)/5_1_grt_gate.rpt a]
puts $handle $line
close $handle

# Slew against the repair target and sign-off's clock-pin bar, in one mode
if {$::env(SIGNOFF_MODE) eq "func"} {
  source [file join $::env(FLOW_DIR) repair_target.tcl]
  lassign [ecr_pins_above_target] above worst
  lassign [ecr_clock_pin_slew] clock_above clock_worst
  set handle [open $::env(REPORTS_DIR)/5_1_grt_slew_$::env(CORNERS).txt w]
  puts $handle "$::env(CORNERS): core data pins above the $::ecr_slew_target ns target $above (worst $worst ns),\
    clock pins above 0.150 ns $clock_above (worst [format %.3f $clock_worst] ns)"
  close $handle
}

# Nets over the antenna ratio, counted once
# The checker finds no routes after the read until the router has run, and
# an empty incremental route keeps every net as read.
if {$::env(SIGNOFF_MODE) eq "func" && $::env(CORNERS) eq "slow"} {
  global_route -start_incremental
  global_route -end_incremental -allow_congestion
  set log $::env(REPORTS_DIR)/grt_antennas_final.log
  set antenna_nets [check_antennas -report_file $log]
  set clock_nets 0
  set handle [open $log]
  foreach line [split [read $handle] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        incr clock_nets
      }
    }
  }
  close $handle
  set handle [open $::env(REPORTS_DIR)/5_1_grt_antennas.txt w]
  puts $handle "nets over the antenna ratio: $antenna_nets (clock nets $clock_nets)"
  close $handle
}
