# Register clock latency by clock: count, earliest, mean and latest arrival

# In the capture mode each test clock is one group. Macros and lockup latches
# are left out, since the SRAM clocks are meant to run early.
puts [format "%-10s %6s %8s %8s %8s %8s   %8s %8s %8s" clock registers \
  "slow min" mean max skew "fast min" max skew]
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
  if {[llength $late] == 0} {
    continue
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  puts [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f   %8.3f %8.3f %8.3f" [get_name $clock] [llength $late] \
    [lindex $late 0] $mean [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}] \
    [lindex $early 0] [lindex $early end] [expr {[lindex $early end] - [lindex $early 0]}]]
}
