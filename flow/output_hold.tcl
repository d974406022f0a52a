# Hold cells where repair_timing puts none

# repair_timing -hold puts no cell on a path that ends at an output port
# behind its pad: eg_data[13] kept -0.007 ns at the fast corner in func and
# mbist through route-9's global route and the hold order's trial. Each output
# port still under the margin gets delay cells in front of its pad, beside the
# driver of the pad's input, when the port's setup over the four modes
# (ecr_hold_guard's tables) pays for them.
#
# repair_timing also skips every endpoint that the timer marks as a clock pin.
# In shift and capture scan_clk3 enters at spi_mosi and runs through the SPI
# address decode into the read mux, so the D pins of read_shift_q are clock
# pins there, and read_shift_q[7] kept -0.020 ns at the fast corner through
# both ECO rounds of release 1.2. Such a pin under the margin gets its delay
# cells right in front of it, beside its own cell, on the same setup test.
proc ecr_output_hold {name_prefix {cost 0.75} {gain 0.29}} {
  set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.0}]
  set delay_cell sg13g2_dlygate4sd3_1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]

  # Output ports and their pads
  set misses {}
  foreach port [get_ports -quiet * -filter "direction == output"] {
    set hold [get_property $port slack_min]
    if {![string is double -strict $hold] || $hold >= $margin} {
      continue
    }
    set pad_pin ""
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]] {
      set pad [get_cells -of_objects $pin]
      if {[string match sg13g2_IOPad* [get_property $pad ref_name]]} {
        set pad_pin [sta::find_pin [get_full_name $pad]/c2p]
      }
    }
    if {$pad_pin eq "" || $pad_pin eq "NULL"} {
      puts "Output hold: [get_full_name $port] at [format %.3f $hold] ns has no pad input to delay"
      continue
    }
    # A buffer that drives the pad keeps its wire, and the cells go in front
    # of it. On eg_data[13] a delay cell at the pad's input drove that wire
    # with a 1.45 ns slew at the slow corner and took 1.6 ns more setup than
    # one in front of wire13129.
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pad_pin] -filter "direction == output"] 0]
    set driver_cell [get_cells -of_objects $driver]
    set load $pad_pin
    if {[string match sg13g2_buf_* [get_property $driver_cell ref_name]]} {
      set load [lindex [get_pins -of_objects $driver_cell -filter "direction == input"] 0]
    }
    lappend misses [get_full_name $port] $load $driver_cell $hold
  }

  # Data pins on a clock network
  foreach pin [sta::endpoints] {
    if {![sta::is_clock $pin] || [$pin is_top_level_port]} {
      continue
    }
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || $hold >= $margin} {
      continue
    }
    lappend misses [get_full_name $pin] $pin [get_cells -of_objects $pin] $hold
  }

  set inserted 0
  foreach {name load anchor hold} $misses {
    set cells [expr {max(1, int(ceil(($margin - $hold) / $gain)))}]
    set key [list end $name]
    set slack [expr {[dict exists $::ecr_setup_worst $key] ? [dict get $::ecr_setup_worst $key] : $::ecr_setup_bound}]
    if {$slack < $cells * $cost} {
      puts "Output hold: $name left at [format %.3f $hold] ns, setup [format %.3f $slack] ns over the modes"
      continue
    }
    lassign [[sta::sta_to_db_inst $anchor] getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    for {set cell 1} {$cell <= $cells} {incr cell} {
      incr inserted
      insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $load] -load_pins $load \
        -location $location -buffer_name ${name_prefix}_$inserted -net_name ${name_prefix}_net_$inserted
    }
    puts "Output hold: $name at [format %.3f $hold] ns, $cells delay cells in front of\
      [get_full_name $load] beside [get_full_name $anchor], setup [format %.3f $slack] ns over the modes"
  }
  return $inserted
}
