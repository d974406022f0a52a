# Data pins that a test clock pad reaches in one scan mode: make check-test-clocks

set mode $::env(ECR_MODE)
set odb_file [file normalize $::env(ECR_ODB)]
set out_dir [file normalize $::env(ECR_OUT)]
set root [file dirname [file dirname [file normalize [info script]]]]
file mkdir $out_dir

if {$mode ni {shift capture}} {
  puts stderr "test_clocks: mode $mode carries no test clocks, expected shift or capture"
  exit 2
}
if {![file exists $odb_file]} {
  puts stderr "test_clocks: no database at $odb_file"
  exit 2
}

# The walk is structural, so any corner's Liberty will do
set corner slow
define_corners $corner
source [file join $root scripts corner_liberty.tcl]
read_db $odb_file
set ::SIGNOFF_MODE $mode
read_sdc $root/constraints/ecr_chip.sdc
sta::find_timing

set check_roles {setup hold recovery removal nochange}
set walk_roles {wire combinational {tristate enable} {tristate disable}}
set launch_roles {{Reg Clk to Q} {Latch En to Q}}

# A clock pin launches or references a check, a data pin is checked against one
proc pin_kind {pin} {
  global check_roles launch_roles
  set kind other
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in $check_roles || [$edge role] in $launch_roles} {
        set kind clock
      }
    }
    $edges finish
  }
  if {$kind eq "clock"} {
    return clock
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] in $check_roles} {
        set kind data
      }
    }
    $edges finish
  }
  return $kind
}

# Walk forward from the pad through wires and combinational arcs. Arcs that the case analysis or a
# set_disable_timing of the SDC turns off are not taken. Loop breaks are crossed, so that a path is
# never lost to the place where the timer cut a loop.
proc reached_pins {port} {
  global walk_roles
  set start [sta::get_port_pin $port]
  set seen [dict create [get_full_name $start] $start]
  set queue [$start vertices]
  while {[llength $queue] > 0} {
    set queue [lassign $queue vertex]
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni $walk_roles || [$edge is_disabled_constant] || [$edge is_disabled_constraint]} {
        continue
      }
      set pin [$edge to_pin]
      set name [get_full_name $pin]
      if {![dict exists $seen $name]} {
        dict set seen $name $pin
        lappend queue [$edge to]
      }
    }
    $edges finish
  }
  return $seen
}

# Pads with a test clock, from the SDC of the mode
set pads {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {![$source is_top_level_port]} {
      puts stderr "test_clocks: clock [get_name $clock] starts on [get_full_name $source], not on a pad"
      exit 2
    }
    lappend pads [list [get_full_name $source] [get_name $clock]]
  }
}
if {[llength $pads] == 0} {
  puts stderr "test_clocks: the SDC creates no clock in $mode"
  exit 2
}

# Outputs count as data pins when the mode times them, because the tester strobes them then. The SDC
# sets false paths to the rest (every output in capture, eg_clk in shift).
proc output_timed {port} {
  expr {[llength [find_timing_paths -to $port -path_delay min_max -group_path_count 1]] > 0}
}

set summary {}
set findings {}
set notes {}
foreach entry [lsort -index 0 $pads] {
  lassign $entry pad clock
  set clock_pins 0
  set data_pins 0
  dict for {name pin} [reached_pins [get_ports $pad]] {
    if {[$pin is_top_level_port]} {
      set port [$pin port]
      if {[sta::pin_direction $pin] in {output bidirect} && $name ne $pad} {
        if {[output_timed $port]} {
          lappend findings [format "%-9s %-10s %s (output, timed in %s)" $pad $clock $name $mode]
          incr data_pins
        } else {
          lappend notes [format "%-9s %-10s %s (output, not timed in %s)" $pad $clock $name $mode]
        }
      }
      continue
    }
    switch [pin_kind $pin] {
      clock {
        incr clock_pins
      }
      data {
        set cell [get_property [$pin instance] ref_name]
        lappend findings [format "%-9s %-10s %s (%s)" $pad $clock $name $cell]
        incr data_pins
      }
    }
  }

  # A test clock that reaches no clock pin means the walk or the netlist is wrong
  if {$clock_pins == 0} {
    puts stderr "test_clocks: $pad ($clock) reaches no register clock pin in $mode"
    exit 2
  }
  lappend summary [format "%-9s %-10s %10d %10d" $pad $clock $clock_pins $data_pins]
}

# Report
set report [open $out_dir/$mode.rpt w]
puts $report "Test clock pads into data pins, $mode mode, [file tail $odb_file]"
puts $report "Data pins: every timing check pin other than a clock pin, and outputs that the mode times"
puts $report ""
puts $report [format "%-9s %-10s %10s %10s" pad clock "clock pins" "data pins"]
foreach line $summary {
  puts $report $line
}
puts $report ""
puts $report "Data pins reached ([llength $findings])"
foreach line [lsort $findings] {
  puts $report $line
}
if {[llength $notes] > 0} {
  puts $report ""
  puts $report "Outputs reached and not timed"
  foreach line [lsort $notes] {
    puts $report $line
  }
}
puts $report ""
if {[llength $findings] == 0} {
  set verdict "check-test-clocks $mode: PASS, no test clock pad reaches a data pin"
} else {
  set pads_hit [lsort -unique [lmap line $findings {lindex $line 0}]]
  set count [llength $findings]
  set verdict "check-test-clocks $mode: FAIL, $count data pins reached from [join $pads_hit {, }]"
}
puts $report $verdict
close $report

set report [open $out_dir/$mode.rpt]
puts -nonewline [read $report]
close $report
exit [expr {[llength $findings] == 0 ? 0 : 1}]
