# Route gate: the final global route's slack by mode and corner, overflow and verdict in one report
# Usage: tclsh flow/route_gate.tcl REPORTS_DIR
# With ROUTE_GATE_STOP=1 (working builds) a miss exits 1, so detailed routing
# does not start on a layout that the gate already failed. make signoff sets 0,
# because a release build must run to its end; the report then tells whether
# its detailed route started clean.

set reports [lindex $argv 0]
set setup_limit -0.1
set hold_limit 0.0
set modes {func mbist shift capture}
set corners {slow fast}

# The table prints three decimals, so a slack that reads -0.000 lies below
# zero although Tcl compares it equal to 0.0. A value at its limit with a
# minus sign is therefore a miss.
proc below_limit {value limit} {
  if {![string is double -strict $value]} {
    return 1
  }
  return [expr {$value < $limit || ($value == $limit && [string index [string trim $value] 0] eq "-")}]
}

set rows {}
set table $reports/5_1_grt_gate.rpt
if {[file exists $table]} {
  set handle [open $table]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 6 && [lindex $line 0] in $modes} {
      dict set rows [lindex $line 0],[lindex $line 1] $line
    }
  }
  close $handle
}

set misses {}
set overflow unknown
if {[file exists $reports/5_1_grt_overflow.txt]} {
  set handle [open $reports/5_1_grt_overflow.txt]
  set overflow_line [string trim [read $handle]]
  close $handle
  regexp {overflow (\S+)$} $overflow_line -> overflow
}
if {$overflow ne "0"} {
  lappend misses "overflow $overflow"
}

# Antenna nets are reported, not gated, because detailed routing repairs
# them in its own rounds
set antennas "not counted"
if {[file exists $reports/5_1_grt_antennas.txt]} {
  set handle [open $reports/5_1_grt_antennas.txt]
  regexp {ratio: (.*)$} [string trim [read $handle]] -> antennas
  close $handle
}

# Slew figures are reported, not gated
set slews {}
foreach corner $corners {
  set file $reports/5_1_grt_slew_$corner.txt
  if {[file exists $file]} {
    set handle [open $file]
    lappend slews "Slew at $corner, func: [string trim [read $handle]]"
    close $handle
  } else {
    lappend slews "Slew at $corner, func: not counted"
  }
}

set body {}
foreach mode $modes {
  foreach corner $corners {
    if {![dict exists $rows $mode,$corner]} {
      lappend misses "$mode $corner not timed"
      continue
    }
    set row [dict get $rows $mode,$corner]
    lappend body $row
    lassign $row - - setup - hold -
    if {[below_limit $setup $setup_limit]} {
      lappend misses "$mode $corner setup $setup"
    }
    if {[below_limit $hold $hold_limit]} {
      lappend misses "$mode $corner hold $hold"
    }
  }
}

if {[llength $misses] == 0} {
  set verdict "ROUTE GATE MET"
} else {
  set verdict "ROUTE GATE NOT MET: [join $misses {, }]"
}

set handle [open $table w]
puts $handle "Final global route (5_1_grt.odb), sign-off RC, one corner a session"
puts $handle "Gate: no overflow, setup at least $setup_limit ns and hold at least $hold_limit ns at every corner"
puts $handle "Overflow of the last full route: $overflow"
puts $handle "Nets over the antenna ratio: $antennas"
puts $handle [join $slews \n]
puts $handle ""
puts $handle [format "%-8s %-6s %9s %11s %9s %11s" mode corner setup "setup TNS" hold "hold TNS"]
foreach row $body {
  puts $handle $row
}
puts $handle ""
puts $handle $verdict
close $handle
puts "nets over the antenna ratio on the final global route: $antennas"
puts $verdict

if {[llength $misses] > 0 && [info exists ::env(ROUTE_GATE_STOP)] && $::env(ROUTE_GATE_STOP) eq "1"} {
  puts "route gate: detailed routing not started (ROUTE_GATE_STOP=1)"
  exit 1
}
