# Re-time of one ECO round in one mode at one corner, on its own extraction

source [file join $::env(FLOW_DIR) eco_session.tcl]
set round $::env(ECO_ROUND)
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNERS)
eco_open 6_eco_round_$round.odb $mode
read_spef -corner $corner [eco_file 6_eco_round_${round}_$corner.spef]

set slew_count [sta::max_slew_violation_count]
set cap_count [sta::max_capacitance_violation_count]
set line [format "%-8s %-6s %9s %11s %9s %11s %6d %6d" $mode $corner \
  [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
  [sta::format_time [sta::worst_slack_cmd min] 3] [sta::format_time [sta::total_negative_slack_cmd min] 3] \
  $slew_count $cap_count]
puts $line
set prefix $::env(REPORTS_DIR)/6_eco_round_${round}_${mode}_$corner
set handle [open $prefix.txt w]
puts $handle $line
close $handle

# Setup slack by endpoint: the misses, so that the round's new ones can be
# listed, and every endpoint for the next round's comparison
if {$corner eq "slow"} {
  set misses [open ${prefix}_setup.txt w]
  set slacks [open ${prefix}_slacks.txt w]
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      continue
    }
    puts $slacks [list [get_full_name $pin] [format %.4f $slack]]
    if {$slack < 0} {
      puts $misses [format "%s %.3f" [get_full_name $pin] $slack]
    }
  }
  close $misses
  close $slacks
}

# Endpoints that lost more than 0.05 ns of setup slack since the round's
# start, on a path through a cell that the round added (hold cells left
# out), go with that cell to the next round's setup step of this mode.
proc path_pins {path_end} {
  if {![catch {get_property $path_end points} points]} {
    return [lmap point $points {get_property $point pin}]
  }
  return [[$path_end path] pins]
}

proc flag_setup_losses {round mode} {
  set start {}
  set handle [open $::env(REPORTS_DIR)/6_eco_round_$::env(ECO_BASE)_${mode}_slow_slacks.txt]
  while {[gets $handle line] >= 0} {
    dict set start [lindex $line 0] [lindex $line 1]
  }
  close $handle
  set masters [eco_round_masters]
  set flagged {}
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    set slack [get_property $pin slack_max]
    if {![dict exists $start $name] || ![string is double -strict $slack]
        || $slack >= [dict get $start $name] - 0.05} {
      continue
    }
    set target [expr {[$pin is_top_level_port] ? [get_ports $name] : $pin}]
    foreach path_end [find_timing_paths -to $target -path_delay max] {
      foreach path_pin [path_pins $path_end] {
        if {[$path_pin is_top_level_port] || [set iterm [sta::sta_to_db_pin $path_pin]] in {NULL {}}} {
          continue
        }
        set inst [$iterm getInst]
        if {![dict exists $masters [$inst getName]] && ![eco_is_hold_cell $inst]} {
          dict set flagged [list $name [$inst getName]] [format %.3f [expr {$slack - [dict get $start $name]}]]
        }
      }
    }
  }
  set handle [open [eco_file 6_eco_round_${round}_flagged_$mode.txt] w]
  dict for {key loss} $flagged {
    puts $handle [list {*}$key $loss]
  }
  close $handle
  puts "[dict size $flagged] endpoint and cell pairs lost more than 0.05 ns of setup slack in round $round"
}

# A failure here costs the next round its list, not this round its re-time
if {$corner eq "slow" && $round > 0 && [catch {flag_setup_losses $round $mode} message]} {
  utl::warn FLW 94 "ECO re-time: no setup loss list for $mode: $message"
  set handle [open [eco_file 6_eco_round_$round.txt] a]
  puts $handle "note no setup loss list for $mode: $message"
  close $handle
}

# Hold cells whose own net misses slew or capacitance go to the next
# round's hold step
set handle [open [eco_file 6_eco_round_${round}_hold_nets_${mode}_$corner.txt] w]
if {$slew_count + $cap_count > 0} {
  foreach inst [eco_hold_cells] {
    set net [eco_output_net $inst]
    if {$net ne "NULL" && [eco_net_misses_limits $net]} {
      puts $handle [$inst getName]
    }
  }
}
close $handle
