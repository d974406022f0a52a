# Register clock latency by clock: count, spread and the middle 90%

# In the capture mode each test clock is one group. Macros and lockup latches
# are left out, since the SRAM clocks are meant to run early.
puts [format "%-10s %6s | %7s %7s %7s %7s %7s | %7s %7s %7s" clock registers \
  "slow min" p5 mean p95 max "fast min" p95 max]
foreach clock [all_clocks] {
  set late {}
  set early {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set slow [get_property $pin arrival_max_rise]
    set fast [get_property $pin arrival_min_rise]
    if {[string is double -strict $slow] && [string is double -strict $fast]} {
      lappend late $slow
      lappend early $fast
    }
  }
  set count [llength $late]
  if {$count == 0} {
    continue
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  set p5 [expr {int(0.05 * ($count - 1))}]
  set p95 [expr {int(0.95 * ($count - 1))}]
  set mean [expr {[tcl::mathop::+ {*}$late] / $count}]
  puts [format "%-10s %6d | %7.3f %7.3f %7.3f %7.3f %7.3f | %7.3f %7.3f %7.3f" [get_name $clock] $count \
    [lindex $late 0] [lindex $late $p5] $mean [lindex $late $p95] [lindex $late end] \
    [lindex $early 0] [lindex $early $p95] [lindex $early end]]
}
