# Leaf balance of the built tree

# The tree builder balances each gated branch on its own and inserted no
# delay between them, so the free registers of a group came out up to 1 ns
# ahead of those behind the root gates. Each leaf net that is more than
# 0.2 ns ahead of the 90th percentile leaf gets a chain of buffers ahead of
# its registers, sized from the 0.16 ns that one sg13g2_buf_2 adds at the
# slow corner. The bank channel branches, whose gates stay in their strips,
# are the latest tenth by up to 1 ns. Bringing every other leaf up to them
# would take several thousand more buffers, so they are left late and hold
# repair takes the paths into them.

# The divider register keeps its early leaf, because the divided clock comes
# another clock-to-output, mux and tree later than the core registers anyway.

# Latest clock arrival of each leaf net's registers: net -> {arrival pins}
proc ::ecr_leaf_arrivals {clock_name} {
  set leaves {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock_name]] {
    set cell [get_cells -of_objects $pin]
    if {[string match RM_* [get_property $cell ref_name]]
        || [string match *u_clock_hub?div2_q* [get_full_name $cell]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[dict exists $leaves $net]} {
      lassign [dict get $leaves $net] latest pins
      dict set leaves $net [list [expr {max($latest, $arrival)}] [concat $pins [list $pin]]]
    } else {
      dict set leaves $net [list $arrival [list $pin]]
    }
  }
  return $leaves
}

# Centre of a list of pins, in microns
proc ::ecr_pins_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set scale [expr {[llength $pins] * [[ord::get_db_block] getDbUnitsPerMicron]}]
  return [list [expr {$x / $scale}] [expr {$y / $scale}]]
}

set ::balance_count 0
foreach clock_name {clk ing_clk} {
  set leaves [ecr_leaf_arrivals $clock_name]
  set arrivals [lsort -real [lmap {net entry} $leaves {lindex $entry 0}]]
  set target [lindex $arrivals [expr {int(0.9 * ([llength $arrivals] - 1))}]]
  set first $::balance_count
  dict for {net entry} $leaves {
    lassign $entry latest pins
    set chain [expr {int(round(($target - $latest - 0.1) / 0.16))}]
    set location [ecr_pins_centre $pins]
    for {set link 0} {$link < $chain} {incr link} {
      incr ::balance_count
      insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets $net] -load_pins $pins \
        -location $location -buffer_name clkdelay_$::balance_count \
        -net_name clkdelay_net_$::balance_count
      set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
    }
  }
  puts "Leaf balance, $clock_name: [llength $arrivals] leaf nets, target [format %.3f $target] ns,\
    latest [format %.3f [lindex $arrivals end]] ns, [expr {$::balance_count - $first}] buffers"
}
