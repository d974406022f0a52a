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

# Setup misses by endpoint, so that the round's new ones can be listed
if {$corner eq "slow"} {
  set handle [open ${prefix}_setup.txt w]
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 0} {
      puts $handle [format "%s %.3f" [get_full_name $pin] $slack]
    }
  }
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
