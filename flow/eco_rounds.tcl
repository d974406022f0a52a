# Choice of the ECO round whose database goes on: tclsh eco_rounds.tcl RESULTS REPORTS ROUNDS
#
# Prints the chosen round's number on its last line and writes
# 6_eco_rounds.rpt with one row per round.

lassign $argv results reports rounds
set modes {func mbist shift capture}
set corners {slow fast}

proc read_info {file} {
  set info {}
  if {[file exists $file]} {
    set handle [open $file]
    foreach line [split [read $handle] \n] {
      if {[llength $line] >= 1} {
        dict set info [lindex $line 0] [lrange $line 1 end]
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

# Candidates are the starting database and every round that was routed
# without an open net and timed in full. The last one that closes hold wins. Without one, the
# least hold TNS over every mode and corner wins, the later round on a tie.
set chosen 0
set chosen_closes 0
set best_tns ""
foreach {round info timing} $rows {
  set state [value $info state]
  if {$state ni {before done} || [dict size $timing] != 8} {
    continue
  }
  if {$state eq "done" && ([value $info route] ne "ok" || [value $info open_nets 0] != 0)} {
    continue
  }
  set closes 1
  set hold_tns 0.0
  foreach line [dict values $timing] {
    lassign $line - - - - hold tns
    if {![string is double -strict $hold] || $hold < 0} {
      set closes 0
    }
    if {[string is double -strict $tns]} {
      set hold_tns [expr {$hold_tns + $tns}]
    }
  }
  if {$closes} {
    set chosen $round
    set chosen_closes 1
  } elseif {!$chosen_closes && ($best_tns eq "" || $hold_tns >= $best_tns)} {
    set chosen $round
    set best_tns $hold_tns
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
  set cells [value $info cells]
  set added -
  if {[string is integer -strict $cells] && [string is integer -strict [value $info cells_start]]} {
    set added [expr {$cells - [value $info cells_start]}]
  }
  puts $handle [format "Round %d: %s, route %s, cells added %s, route %s s, round %s s, open nets %s, antenna nets %s" \
    $round $state [value $info route] $added [value $info route_seconds] [value $info round_seconds] \
    [value $info open_nets] [value $info antenna_nets]]
  if {[dict exists $info note]} {
    puts $handle "  [value $info note]"
  }
  if {[dict size $timing] > 0} {
    puts $handle [format "  %-8s %-6s %9s %11s %9s %11s %6s %6s" mode corner setup "setup TNS" hold "hold TNS" slew cap]
    foreach line [dict values $timing] {
      puts $handle "  $line"
    }
  }
  puts $handle ""
}

set reason [expr {$chosen_closes ? "the last round that closes hold in every mode at both corners"
  : "no round closes hold, so the round with the least hold TNS"}]
puts $handle "Chosen: round $chosen, $reason"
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
