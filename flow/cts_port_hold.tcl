# Hold at the pads
#
# repair_timing -hold leaves misses on paths between a pad and a register,
# such as the egress outputs against the forwarded eg_clk. Each such endpoint
# gets one delay cell a round in front of its pad or register pin, while its
# setup slack at this corner stays above the cell's delay.

set delay_cell sg13g2_dlygate4sd3_1
set margin $::env(HOLD_SLACK_MARGIN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_load_pin {start end} {
  if {[$end is_top_level_port]} {
    foreach pin [get_pins -of_objects [get_nets [get_full_name $end]]] {
      set pad [get_cells -of_objects $pin]
      if {[string match sg13g2_IOPad* [get_property $pad ref_name]]} {
        return [get_pins [get_full_name $pad]/c2p]
      }
    }
    return ""
  }
  if {[$start is_top_level_port]} {
    return $end
  }
  return ""
}

# Path ends do not outlive the next timing query, so each round reads out
# its endpoints before it asks for any pin's setup slack.
set inserted 0
for {set round 0} {$round < 12} {incr round} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                  -slack_max $margin] {
    set load [port_load_pin [get_property $path startpoint] [get_property $path endpoint]]
    if {$load ne ""} {
      dict set misses [get_full_name $load] [get_property $path slack]
    }
  }

  set loads {}
  dict for {name hold_slack} $misses {
    set load [get_pins $name]
    set setup_slack [get_property $load slack_max]
    if {[string is double -strict $setup_slack] && $setup_slack < $margin + 0.5} {
      puts "Port hold: $name left at [format %.3f $hold_slack] ns, setup slack [format %.3f $setup_slack] ns"
      continue
    }
    lappend loads $load
  }
  if {[llength $loads] == 0} {
    break
  }

  # A delay cell in front of a pad goes beside the pad net's driver, inside the rows.
  foreach load $loads {
    set anchor $load
    if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $load] ref_name]]} {
      set anchor [lindex [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"] 0]
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $anchor]] getLocation] x y
    incr inserted
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $load] -load_pins $load \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name holdport_$inserted -net_name holdport_net_$inserted
  }
  estimate_parasitics -placement
}
puts "Port hold: $inserted delay cells in [expr {$round + 1}] rounds"
