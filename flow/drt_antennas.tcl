# Antenna rounds after detailed routing

# The flow's own loop is off (SKIP_ANTENNA_REPAIR_POST_DRT), so that every
# round is decided by check_antennas and leaves one line in the log:
#   [INFO FLW-0082] Antenna round 1: 145 nets, 372 diodes, 104 cells moved, restart at 16782 violations, 124 after 14 iterations
# The router keeps its wires between calls in one session, and a round
# reroutes what the diodes and the legalizer changed. On route-8 that was
# 145 nets and 104 moved cells (the line above, in route-8's figures).
# A diode whose gate lies in a channel, band or mouth fence is brought into
# that fence beside its gate (flow/antenna_diodes.tcl): on route-9 net10179
# kept a ratio of 377 against 200 at bank 5's wdata[2] register inside its
# strip fence. Each round names its nets in the log.
source [file join $::env(FLOW_DIR) antenna_diodes.tcl]

proc ecr_antenna_nets {} {
  set file $::env(REPORTS_DIR)/drt_antennas_round.log
  check_antennas -report_file $file
  set handle [open $file]
  set nets [regexp -all -inline -line {^Net: (\S+)} [read $handle]]
  close $handle
  set names {}
  foreach {- name} $nets {
    lappend names $name
  }
  return $names
}

set rounds 0
set nets [ecr_antenna_nets]
set left [llength $nets]
while {$left > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  incr rounds
  utl::info FLW 86 "Antenna round $rounds, nets: [join $nets]"
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  repair_antennas
  set fenced [ecr_fenced_diodes $before]
  if {[llength $fenced] > 0} {
    set moved [ecr_place_diodes_in_fences $fenced]
    utl::info FLW 87 "Antenna round $rounds, diodes of fenced gates ($moved moved to their gate):\
      [join [lmap {diode gate} $fenced {list [$diode getName] [[$gate getGroup] getName]}]]"
  }
  set added 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      incr added
    } elseif {[dict get $before [$inst getName]] ne [$inst getLocation]} {
      incr moved
    }
  }

  utl::teeStringBegin
  detailed_route {*}$::all_args
  set route_log [utl::teeStringEnd]
  set counts [regexp -all -inline -line {Number of violations = (\d+)} $route_log]
  set restart [lindex $counts 1]
  set final [lindex $counts end]
  utl::info FLW 82 "Antenna round $rounds: $left nets, $added diodes, $moved cells moved,\
    restart at $restart violations, $final after [expr {[llength $counts] / 2}] iterations"
  set nets [ecr_antenna_nets]
  set left [llength $nets]
}
utl::info FLW 83 "Antenna rounds after detailed routing: $rounds, nets over the ratio: $left"
if {$left > 0} {
  utl::warn FLW 84 "$left nets still over the antenna ratio after $rounds rounds: [join $nets]"
}
