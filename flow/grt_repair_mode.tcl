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
source [file join $::env(FLOW_DIR) repair_target.tcl]
ecr_repair_dont_use
source [file join $::env(FLOW_DIR) route_layers.tcl]

# Global route
# Design and setup sessions route the whole design, and the last of them
# routes the clock nets for the last time. Every later session reads the
# route that the one before wrote (5_1_grt.segs) and routes again only the
# nets it changes, so that the clock diodes and the hold paths keep the
# clock routes they were repaired on. Guides saved in the database are not
# loaded: routes taken from them and saved again piled up (52 MB to 3.9 GB
# over fourteen steps in a trial), and their parasitics did not match the
# session that wrote them. The segment file gives back the same slack and
# net capacitance.
foreach net [[ord::get_db_block] getNets] {
  $net clearGuides
}
if {$kind in {design setup}} {
  utl::teeStringBegin
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(REPAIR_STEP).rpt
  set route_log [utl::teeStringEnd]

  # Overflow of the last full route, for the route gate
  set overflow unknown
  regexp -line {^Total\s.*/\s*(\d+)\s*$} $route_log -> overflow
  set handle [open $::env(REPORTS_DIR)/5_1_grt_overflow.txt w]
  puts $handle "step $::env(REPAIR_STEP) $mode $kind: overflow $overflow"
  close $handle
} else {
  read_global_route_segments $::env(RESULTS_DIR)/5_1_grt.segs

  # The antenna checker and repair_antennas see no routes after the read
  # until the router has run once in the session, and an empty incremental
  # route leaves every net as it was read.
  global_route -start_incremental
  global_route -end_incremental -allow_congestion
}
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
# repair_design follows hold repair, so that no hold cell is left driving a
# long wire. Hold cells stay where repair_timing put them unless
# HOLD_CELLS_TO_LOADS is 1: moved onto their loads, they drive less wire than
# repair_timing timed them with, and one capture session on route-9 ended at
# -0.34 ns of hold with the move against -0.12 ns without.
source [file join $::env(FLOW_DIR) divided_hold.tcl]
source [file join $::env(FLOW_DIR) hold_sinks.tcl]
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set names_before {}
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
source [file join $::env(FLOW_DIR) new_cells.tcl]
set masters_before [ecr_masters]

# Clock nets and the places of the cells on them, to tell which clock nets
# the session routed again
set clock_places {}
set clock_jumpers_before 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_jumpers_before [$net hasJumpers]
  foreach iterm [$net getITerms] {
    dict set clock_places [[$iterm getInst] getName] [[$iterm getInst] getLocation]
  }
}

if {$kind in {clock_antenna antenna}} {
  # Diodes on the global routes, with a margin, so that the round after
  # detailed routing has little left to do. repair_antennas cannot be kept
  # off a net (a dont_touch net makes it fail with ODB-0373), so the pass
  # before the hold sessions takes every net, and the pass after them finds
  # clock nets over the ratio only where a hold session routed one again.
  # On a route read from the segment file the repair's own reroute ended
  # with GRT-0116 although the route read had no overflow, so it may leave
  # congestion as the incremental routes do.
  source [file join $::env(FLOW_DIR) antenna_diodes.tcl]
  repair_antennas -iterations 5 -ratio_margin 20 -allow_congestion
  if {[ecr_diodes_into_fences $names_before] > 0} {
    repair_antennas -iterations 3 -ratio_margin 20 -allow_congestion
  }
  check_placement
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_$stage.log
} else {
  global_route -start_incremental
  if {$kind eq "design"} {
    ecr_repair_design_to_target
  } elseif {$kind eq "setup"} {
    repair_timing_helper -setup
  } else {
    source [file join $::env(FLOW_DIR) hold_guard.tcl]
    source [file join $::env(FLOW_DIR) output_hold.tcl]
    ecr_hold_guard grt $mode
    repair_timing_helper -hold
    ecr_output_hold hold_pad_$::env(REPAIR_STEP)
    if {[env_var_equals HOLD_CELLS_TO_LOADS 1]} {
      ecr_hold_cells_to_sinks $names_before
    }
    ecr_repair_design_to_target
  }
  ecr_fence_new_cells $masters_before 30
  ecr_legalize_new_cells $masters_before

  # Clock leaves stretched by the legalization
  # It moves the registers of the crowded bank channels while their leaf
  # drivers stay held. In the release 1.3 run, leaves of banks 5 and 7 that
  # spanned 68 to 209 um on the tree spanned 221 to 460 um after the design
  # session, and the first hold session took one of bank 1 from 139 to
  # 329 um, so every session that legalizes runs the tree's leaf step again.
  source [file join $::env(FLOW_DIR) cts_leaves.tcl]

  # With the capacity cut over the channels and mouths an incremental route
  # can end with overflow there, which would stop the session (GRT-0119).
  # The route gate reads the overflow of the last full route, and the
  # congestion report of this route is written only when it has overflow.
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_$stage.rpt
}
global_connect
estimate_parasitics -global_routing

# After
# Cells added in a hold session send the setup tables to be timed again
# before the next one (flow/grt.mk).
set cells_added [expr {[llength [$block getInsts]] - $cells_before}]
if {$kind eq "hold" && $cells_added > 0} {
  close [open $::env(REPORTS_DIR)/setup_table_grt_stale w]
}

# Clock nets that a cell move, a diode or a jumper routed again
set clock_nets_moved {}
set clock_diodes 0
set clock_jumpers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_jumpers [$net hasJumpers]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $names_before [$inst getName]]} {
      incr clock_diodes [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
    } elseif {[dict exists $clock_places [$inst getName]] && [dict get $clock_places [$inst getName]] ne [$inst getLocation]} {
      dict set clock_nets_moved [$net getName] 1
    }
  }
}
set clock_jumpers_added [expr {$clock_jumpers - $clock_jumpers_before}]
if {$kind eq "antenna" && $clock_diodes + $clock_jumpers_added > 0} {
  utl::warn FLW 86 "Antenna repair after the hold sessions changed clock nets: $clock_diodes diodes, $clock_jumpers_added nets with new jumpers"
}

# Hold cells come after the clock antenna pass, so their nets are checked here
if {$kind eq "hold"} {
  set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_$stage.log]
}
lassign [ecr_pins_above_target] above worst
utl::redirectFileAppendBegin $report
puts "\nMode $mode, $kind repair at the corners $::env(CORNERS), after"
puts "cells added: $cells_added"
puts "clock nets routed again after a cell move: [dict size $clock_nets_moved]"
puts "diodes on clock nets added: $clock_diodes, clock nets with new jumpers: $clock_jumpers_added"
if {$kind eq "hold"} {
  puts "nets over the antenna ratio: $antenna_nets"
}
report_worst_slack -max
report_worst_slack -min
report_tns
puts "slew violations: [sta::max_slew_violation_count], capacitance violations: [sta::max_capacitance_violation_count]"
puts "core data pins above the $::ecr_slew_target ns target: $above (worst $worst ns)"
utl::redirectFileEnd

write_guides $::env(RESULTS_DIR)/route.guide
write_global_route_segments $::env(RESULTS_DIR)/5_1_grt.segs
write_db $::env(RESULTS_DIR)/$stage.odb
file copy -force $::env(RESULTS_DIR)/$stage.odb $::env(RESULTS_DIR)/5_1_grt.odb
