# Choice of the ECO round whose database goes on: tclsh eco_rounds.tcl RESULTS REPORTS ROUNDS
#
# Prints the chosen round's number on its last line and writes
# 6_eco_rounds.rpt with one row per round.

lassign $argv results reports rounds
set modes {func mbist shift capture}
set corners {slow fast}

# Lines of a round's notes by their first word. "opens" and "note" lines
# repeat and are kept in order.
proc read_info {file} {
  set info {}
  if {[file exists $file]} {
    set handle [open $file]
    foreach line [split [read $handle] \n] {
      if {[llength $line] < 1} {
        continue
      }
      set key [lindex $line 0]
      if {$key in {opens note}} {
        dict lappend info $key [lrange $line 1 end]
      } else {
        dict set info $key [lrange $line 1 end]
      }
    }
    close $handle
  }
  return $info
}

proc value {info key {default -}} {
  return [expr {[dict exists $info $key] ? [dict get $info $key] : $default}]
}

# Timing lines: mode corner setup_wns setup_tns hold_wns hold_tns slew capacitance
set rows {}
for {set round 0} {$round <= $rounds} {incr round} {
  set info [read_info [file join $results 6_eco_round_$round.txt]]
  if {[dict size $info] == 0} {
    continue
  }
  set timing {}
  foreach mode $modes {
    foreach corner $corners {
      set file [file join $reports 6_eco_round_${round}_${mode}_$corner.txt]
      if {[file exists $file]} {
        set handle [open $file]
        dict set timing $mode,$corner [string trim [read $handle]]
        close $handle
      }
    }
  }
  lappend rows $round $info $timing
}

# Ranking
# Candidates are the starting database and every round that was routed
# without an open net and timed in full. The least hold TNS over every mode
# and corner sets a bar, every candidate within 0.005 ns of it stays, and the
# best setup TNS among those wins, the later round on a tie.
set candidates {}
foreach {round info timing} $rows {
  set state [value $info state]
  if {$state ni {before done} || [dict size $timing] != 8} {
    continue
  }
  if {$state eq "done" && ([value $info route] ne "ok" || [value $info open_nets_second 0] != 0)} {
    continue
  }
  set hold_tns 0.0
  set setup_tns 0.0
  foreach line [dict values $timing] {
    lassign $line - - - setup - hold
    foreach {name value} [list setup_tns $setup hold_tns $hold] {
      if {[string is double -strict $value]} {
        set $name [expr {[set $name] + $value}]
      }
    }
  }
  lappend candidates [list $round $hold_tns $setup_tns]
}
set least [tcl::mathfunc::max {*}[lmap candidate $candidates {lindex $candidate 1}]]
set kept {}
foreach candidate $candidates {
  if {[lindex $candidate 1] >= $least - 0.005} {
    lappend kept $candidate
  }
}
set chosen 0
set best_setup ""
foreach candidate $kept {
  lassign $candidate round hold_tns setup_tns
  if {$best_setup eq "" || $setup_tns >= $best_setup} {
    set chosen $round
    set best_setup $setup_tns
  }
}

# Setup misses of the chosen round that the starting database did not have
proc setup_misses {reports round mode} {
  set misses {}
  set file [file join $reports 6_eco_round_${round}_${mode}_slow_setup.txt]
  if {[file exists $file]} {
    set handle [open $file]
    foreach line [split [string trim [read $handle]] \n] {
      if {$line ne ""} {
        dict set misses [lindex $line 0] [lindex $line 1]
      }
    }
    close $handle
  }
  return $misses
}

set handle [open [file join $reports 6_eco_rounds.rpt] w]
puts $handle "ECO rounds (round 0 is the routed database the ECO started from)\n"
foreach {round info timing} $rows {
  set state [value $info state]
  set added -
  if {[string is integer -strict [value $info cells_second]] && [string is integer -strict [value $info cells_start]]} {
    set added [expr {[value $info cells_second] - [value $info cells_start]}]
  }
  if {$state eq "before"} {
    puts $handle "Round $round: the starting database"
  } else {
    puts $handle [format "Round %d: %s from round %s, route %s, cells added %s, first half %s s, second half %s s, round %s s" \
      $round $state [value $info base] [value $info route] $added [value $info first_seconds] \
      [value $info second_seconds] [value $info round_seconds]]
  }
  if {[dict exists $info clock_pins_first_before] || [dict exists $info clock_pins_second_before]} {
    puts $handle [format "  clock pins over 150 ps at the typical corner: %s at the start, %s after the first half's step,\
      %s after its route, %s after the second half's step, %s at the end" \
      [value $info clock_pins_first_before] [value $info clock_pins_first_after] [value $info clock_pins_second_before] \
      [value $info clock_pins_second_after] [value $info clock_pins_final]]
    puts $handle [format "  clock power at the typical corner (W): %s, %s, %s, %s, %s" \
      [value $info clock_power_first_before] [value $info clock_power_first_after] [value $info clock_power_second_before] \
      [value $info clock_power_second_after] [value $info clock_power_final]]
  }
  if {[dict exists $info opens]} {
    puts $handle "  open nets by database: [join [lmap entry [dict get $info opens] {join $entry { }}] {, }]"
  }
  foreach note [value $info note {}] {
    puts $handle "  [join $note { }]"
  }
  if {[dict size $timing] > 0} {
    puts $handle [format "  %-8s %-6s %9s %11s %9s %11s %6s %6s" mode corner setup "setup TNS" hold "hold TNS" slew cap]
    foreach line [dict values $timing] {
      puts $handle "  $line"
    }
  }
  puts $handle ""
}

puts $handle "Ranking: least hold TNS [format %.3f $least] ns, rounds within 0.005 ns of it kept, best setup TNS among them"
puts $handle [format "  %-6s %14s %14s  %s" round "hold TNS" "setup TNS" ""]
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  lassign $candidate round hold_tns setup_tns
  set mark [expr {$round == $chosen ? "chosen" : ([lsearch -exact $kept $candidate] >= 0 ? "kept" : "")}]
  puts $handle [format "  %-6d %14.3f %14.3f  %s" $round $hold_tns $setup_tns $mark]
}
puts $handle "Chosen: round $chosen"
set new 0
foreach mode $modes {
  set before [setup_misses $reports 0 $mode]
  dict for {pin slack} [setup_misses $reports $chosen $mode] {
    if {![dict exists $before $pin]} {
      if {$new == 0} {
        puts $handle "New setup misses at the slow corner against round 0:"
      }
      puts $handle [format "  %-8s %8.3f  %s" $mode $slack $pin]
      incr new
    }
  }
}
if {$new == 0} {
  puts $handle "New setup misses at the slow corner against round 0: none"
}
close $handle
puts $chosen
