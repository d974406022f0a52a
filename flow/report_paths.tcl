# Timing by clock and by start and end unit, after placement or on the final global route

# After placement the clocks are ideal. On the global route (REPORT_STAGE=5_1)
# the mode's clocks are propagated and the wires carry sign-off's RC.
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3"}]
if {$stage eq "5_1"} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/5_1_grt.odb
  set ::clock_tree_built 1
  read_sdc $::env(ECR_SDC_FILE)
  source [file join $::env(FLOW_DIR) corner_rc.tcl]
  ecr_corner_rc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  set stage_name "on the final global route, $::env(SIGNOFF_MODE) mode"
  set report_stem 5_1_path_groups_$::env(SIGNOFF_MODE)
} else {
  source $::env(SCRIPTS_DIR)/load.tcl
  set odb [expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : "3_place.odb"}]
  load_design $odb 3_place.sdc
  estimate_parasitics -placement
  set stage_name "after placement"
  set report_stem 3_path_groups
}

# Unit of a path point: the core's unit, a macro or a pad
proc unit_of {point} {
  set name [get_full_name $point]
  if {[regexp {^u_core\.u_sorter\.(u_[a-z_]+|g_[a-z_]+|[a-z]+_)} $name -> part]} {
    return u_sorter.[string trimright $part _]
  }
  if {[regexp {^u_core\.([^./]+)} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_pad_[a-z_]+?)(_\d+)?/} $name -> pad]} {
    return $pad
  }
  return $name
}

set corner slow
set paths [find_timing_paths -path_delay max -corner $corner -sort_by_slack \
  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.5]

set by_clock {}
set by_units {}
foreach path $paths {
  set slack [get_property $path slack]
  set clock [get_name [get_property $path endpoint_clock]]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set key [list [unit_of $start] [unit_of $end]]
  set ends [list [get_full_name $start] [get_full_name $end]]
  foreach {table entry} [list by_clock $clock by_units $key] {
    if {![dict exists [set $table] $entry]} {
      dict set $table $entry [list $slack 0.0 0 $ends]
    }
    lassign [dict get [set $table] $entry] worst total count worst_ends
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
    dict set $table $entry [list $worst $total $count $worst_ends]
  }
}

set report [open $::env(REPORTS_DIR)/$report_stem.rpt w]
puts $report "Setup at the $corner corner $stage_name, endpoints within 0.5 ns of failing\n"
puts $report [format "%-12s %10s %12s %10s" clock "WNS (ns)" "TNS (ns)" failing]
foreach {clock entry} $by_clock {
  lassign $entry worst total count
  puts $report [format "%-12s %10.3f %12.3f %10d" $clock $worst $total $count]
}
puts $report ""
puts $report [format "%-28s %-28s %10s %12s %10s" start end "WNS (ns)" "TNS (ns)" failing]
set rows [lsort -real -index 1 [lmap {key entry} $by_units {list $key [lindex $entry 0] $entry}]]
foreach row $rows {
  lassign [lindex $row 0] start end
  lassign [lindex $row 2] worst total count
  puts $report [format "%-28s %-28s %10.3f %12.3f %10d" $start $end $worst $total $count]
}

# Hold before the clock tree, with ideal clocks, at the fast corner
set hold_worst [sta::worst_slack_cmd min]
puts $report [format "\nHold WNS (ns, %s clocks, all loaded corners): %.3f" [expr {$stage eq "5_1" ? "propagated" : "ideal"}] $hold_worst]
close $report

# Full paths of the five worst unit pairs. Path objects do not outlive the
# next search, so the worst path of each pair is found again by its pins.
proc path_point {name} {
  set found [get_pins -quiet $name]
  if {[llength $found] == 0} {
    set found [get_ports $name]
  }
  return $found
}
set detail [open $::env(REPORTS_DIR)/${report_stem}_detail.rpt w]
close $detail
foreach row [lrange $rows 0 4] {
  lassign [lindex $row 2 3] start end
  utl::redirectFileAppendBegin $::env(REPORTS_DIR)/${report_stem}_detail.rpt
  report_checks -path_delay max -corner $corner -format full_clock_expanded \
    -from [path_point $start] -to [path_point $end] -fields {fanout cap slew}
  utl::redirectFileEnd
}
