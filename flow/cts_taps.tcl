# Divider, egress and ingress taps on the built tree, and the egress clock output

# These clock pins hang off the tree on purpose at a point earlier than
# its leaves, because a local tree of their own follows them. Each one is
# moved to the buffer output of its group's tree whose arrival, with the
# local tree below the pin, lands its registers nearest the mean of the
# registers they exchange data with. Only nets below buffers are taken,
# never below a clock gate, since the divider and the muxes must run free.

proc ::ecr_pin_of {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc ::ecr_arrival {iterm} {
  set arrival [get_property [::ecr_pin_of $iterm] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    return ""
  }
  return $arrival
}

proc ::ecr_mean {values} {
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Clock pins of a clock's registers, as arrivals; SRAMs left out
proc ::ecr_register_arrivals {clock_name {name_pattern *}} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock_name]] {
    set cell [get_cells -of_objects $pin]
    if {[string match RM_* [get_property $cell ref_name]] || ![string match $name_pattern [get_full_name $cell]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

# Nets of a root's tree reached through buffers alone, with their drivers
proc ::ecr_tree_nets {root_net} {
  set nets [list $root_net]
  set found {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# Moves a clock pin to the tree net, within reach, that brings the mean of
# the measured registers closest to the target, trying the nearest few in
# predicted arrival and keeping the best measured one. The pin hangs off the
# net through a buffer beside the net's driver, so that the wire to a far pin
# does not load the tree: a bare wire from the ingress mux's scan input to
# the group 1 mux output, about 1 mm, slowed that mux by 0.8 ns and left
# group 1 a whole 1.09 ns after group 0 on the global route of the pair-gate
# build, after the branches had been balanced.
proc ::ecr_tap {iterm root_net measure target label reach} {
  set block [ord::get_db_block]
  lassign [[$iterm getInst] getLocation] pin_x pin_y
  set here [$iterm getNet]
  set local [expr {[uplevel #0 $measure] - [::ecr_arrival $iterm]}]

  set candidates [list [list -1.0 $here]]
  foreach net [::ecr_tree_nets $root_net] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set arrival [::ecr_arrival $driver]
    if {$arrival eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [ecr_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    if {$distance > $reach} {
      continue
    }
    # About 0.5 ns a millimetre of wire and 0.15 ns of buffer at the slow corner
    set predicted [expr {$arrival + 0.15 + 5.0e-4 * $distance + $local}]
    lappend candidates [list [expr {abs($predicted - $target)}] $net]
  }
  set candidates [lsort -real -index 0 $candidates]

  set before [expr {abs([uplevel #0 $measure] - $target)}]
  set tap_name [string map {" " _ , ""} $label]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] tapbuf_$tap_name]
  set output [odb::dbNet_create $block tapbuf_net_$tap_name]
  $output setSigType CLOCK
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm X] connect $output

  set best_net ""
  set best_error ""
  foreach candidate [lrange $candidates 0 8] {
    set net [lindex $candidate 1]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set error [expr {abs([uplevel #0 $measure] - $target)}]
    if {$best_error eq "" || $error < $best_error} {
      set best_error $error
      set best_net $net
    }
  }
  lassign [[[$best_net getFirstOutput] getInst] getLocation] x y
  $buffer setLocation $x $y
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $best_net
  estimate_parasitics -placement
  puts [format "Tap %s: target %.3f ns, off by %.3f ns before and %.3f ns after, through a buffer on %s" \
    $label $target $before $best_error [$best_net getName]]
}

set block [ord::get_db_block]
set egress_root [[[$block findInst u_core.u_clock_hub.u_mux_g3.u_cell] findITerm X] getNet]
set ingress_root [[[$block findInst u_core.u_clock_hub.u_mux_g1.u_cell] findITerm X] getNet]
set divider_mux [$block findInst u_core.u_clock_hub.u_mux_div2.u_cell]
set divider ""
foreach inst [$block getInsts] {
  if {[string match u_core.u_clock_hub.div2_q* [$inst getName]]} {
    set divider $inst
  }
}

# Registers that exchange data with the egress: the clk registers of
# group 3 within 500 um of the divider, which sits among the egress cells
set group_means [::ecr_group_means]
lassign [$divider getLocation] divider_x divider_y
set neighbours {}
foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks clk]] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[string match RM_* [[$inst getMaster] getName]] || $inst eq $divider} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[ecr_microns [expr {abs($x - $divider_x) + abs($y - $divider_y)}]] < 500.0
      && [::ecr_group_of [sta::sta_to_db_pin $pin]] eq "g3"} {
    lappend neighbours $pin
  }
}
set neighbour_mean [::ecr_mean [lmap pin $neighbours {get_property $pin arrival_max_rise}]]
puts [format "Egress neighbours: %d group 3 registers, mean %.3f ns" [llength $neighbours] $neighbour_mean]

# Egress clock output
# eg_clk leaves from the leaf net that clocks the eg_data registers
# closest to its pad, so that the output hold at the pins does not depend
# on a clock wire across the east column. This goes first, since the
# branch that the tree built for the pad slows the divider's mux by about
# 0.25 ns until it is removed, and the divider taps must see the final tree.
set pad [$block findInst u_pad_eg_clk]
set pad_input [$pad findITerm c2p]
lassign [$pad getLocation] pad_x pad_y
set best ""
foreach inst [$block getInsts] {
  if {![string match u_core.u_egress.eg_data* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || [llength [$leaf getITerms]] > 8} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $leaf]
  }
}
if {$best eq ""} {
  utl::error FLW 65 "Egress clock output: no leaf net of the eg_data registers with room for the pad"
}
set old_net [$pad_input getNet]
$pad_input disconnect
$pad_input connect [lindex $best 1]

# The pad input is a heavy load for a leaf sized to its registers, so the
# leaf's buffer steps up until its registers see 180 ps again.
set leaf_driver [[[lindex $best 1] getFirstOutput] getInst]
set leaf_pins [get_pins -quiet -of_objects [get_nets -of_objects [::ecr_pin_of [[lindex $best 1] getFirstOutput]]] \
  -filter "direction == input"]
foreach size {2 4 8 16} {
  regexp {_(\d+)$} [[$leaf_driver getMaster] getName] -> current
  if {$size <= $current} {
    continue
  }
  estimate_parasitics -placement
  set worst 0.0
  foreach pin $leaf_pins {
    if {![string match u_pad_* [get_full_name $pin]]} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst <= 0.18} {
    break
  }
  replace_cell [get_cells [$leaf_driver getName]] sg13g2_buf_$size
}

# Buffers that the tree built for the pad alone now drive nothing
set removed 0
while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [$old_net getFirstOutput] ne "NULL"} {
  set driver [[$old_net getFirstOutput] getInst]
  if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    break
  }
  set next_net [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $old_net
  incr removed
  set old_net $next_net
}
estimate_parasitics -placement
puts "Egress clock output on [[lindex $best 1] getName] ([[$leaf_driver getMaster] getName]),\
  $removed buffers of its old branch removed"

# Divider feed
# The tree below the group 3 mux is balanced to the leaves, so no net near
# the egress lies the 1.2 ns ahead of them that the divider needs (in run
# cts-8 the best tap was still 0.56 ns late). A chain of sg13g2_buf_16 runs
# from the mux to the divider, one every 300 um, first along y and then
# along x, and its nets become tap candidates. Where even its end is early,
# sg13g2_buf_2 links beside the divider take up the rest. The feed is
# legalized before any tap is timed, since the session legalizes at its end.
set feed_master [[ord::get_db] findMaster sg13g2_buf_16]
lassign [[$block findInst u_core.u_clock_hub.u_mux_g3.u_cell] getLocation] hub_x hub_y
set vertical [expr {$divider_y - $hub_y}]
set horizontal [expr {$divider_x - $hub_x}]
set length [expr {abs($vertical) + abs($horizontal)}]
set hops [expr {max(1, int(ceil([ecr_microns $length] / 300.0)))}]
set feed $egress_root
for {set hop 1} {$hop <= $hops} {incr hop} {
  set along [expr {$length * $hop / $hops}]
  if {$along <= abs($vertical)} {
    set x $hub_x
    set y [expr {$hub_y + ($vertical < 0 ? -$along : $along)}]
  } else {
    set x [expr {$hub_x + ($horizontal < 0 ? -1 : 1) * ($along - abs($vertical))}]
    set y $divider_y
  }
  set buffer [odb::dbInst_create $block $feed_master u_core.u_clock_hub.div2_feed_$hop]
  set net [odb::dbNet_create $block u_core.u_clock_hub.div2_feed_net_$hop]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set feed $net
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
set divider_clock [$divider findITerm CLK]
set tree_net [$divider_clock getNet]
$divider_clock disconnect
$divider_clock connect $feed
estimate_parasitics -placement
set early [expr {$neighbour_mean - [::ecr_mean [::ecr_register_arrivals clk_div2]]}]
set links [expr {max(0, int(round($early / 0.12)))}]
for {set link 0} {$link < $links} {incr link} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] u_core.u_clock_hub.div2_feed_link_$link]
  set net [odb::dbNet_create $block u_core.u_clock_hub.div2_feed_link_net_$link]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  $buffer setLocation $divider_x [expr {$divider_y + [ecr_dbu 3.78]}]
  $buffer setPlacementStatus PLACED
  set feed $net
}
$divider_clock disconnect
$divider_clock connect $tree_net
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
estimate_parasitics -placement
puts [format "Divider feed: %d buffers over %.0f um and %d links, %.3f ns early at its end before the links" \
  $hops [ecr_microns $length] $links $early]

# Divider clock, functional mode
::ecr_tap $divider_clock $egress_root {::ecr_mean [::ecr_register_arrivals clk_div2]} \
  $neighbour_mean "divider" 400.0

# Divider mux test input, scan mode. The tree below the mux is the same in
# both modes, and the group 3 tree carries the test clock in scan, so the
# mux's A0 arc stands in for its A1 arc.
proc ::ecr_divider_scan_arrival {mux} {
  set below [expr {[::ecr_mean [::ecr_register_arrivals clk_div2]] - [::ecr_arrival [$mux findITerm A0]]}]
  return [expr {[::ecr_arrival [$mux findITerm A1]] + $below}]
}
::ecr_tap [$divider_mux findITerm A1] $egress_root [list ::ecr_divider_scan_arrival $divider_mux] \
  [dict get $group_means g3] "divider mux, scan input" 400.0

# The feed's end is early for the scan input too, so the input may take it
# through sg13g2_buf_2 links beside the mux, where that lands nearer the
# group 3 mean than the tree net chosen above.
set mux_input [$divider_mux findITerm A1]
set tree_net [$mux_input getNet]
set tree_error [expr {abs([::ecr_divider_scan_arrival $divider_mux] - [dict get $group_means g3])}]
$mux_input disconnect
$mux_input connect $feed
estimate_parasitics -placement
set early [expr {[dict get $group_means g3] - [::ecr_divider_scan_arrival $divider_mux]}]
set scan_links [expr {max(0, int(round($early / 0.12)))}]
lassign [$divider_mux getLocation] mux_x mux_y
set end $feed
for {set link 0} {$link < $scan_links} {incr link} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] u_core.u_clock_hub.div2_scan_link_$link]
  set net [odb::dbNet_create $block u_core.u_clock_hub.div2_scan_link_net_$link]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $end
  [$buffer findITerm X] connect $net
  $buffer setLocation $mux_x [expr {$mux_y + [ecr_dbu 3.78]}]
  $buffer setPlacementStatus PLACED
  set end $net
}
$mux_input disconnect
$mux_input connect $end
estimate_parasitics -placement
set feed_error [expr {abs([::ecr_divider_scan_arrival $divider_mux] - [dict get $group_means g3])}]
if {$feed_error >= $tree_error} {
  $mux_input disconnect
  $mux_input connect $tree_net
  while {$end ne $feed} {
    set driver [[$end getFirstOutput] getInst]
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $end
    set end $next
  }
  set scan_links 0
  estimate_parasitics -placement
}
puts [format "Divider mux, scan input: %.3f ns off on the tree, %.3f ns on the feed with %d links, %s kept" \
  $tree_error $feed_error $scan_links [expr {$scan_links > 0 ? "the feed" : "the tree"}]]

# Feed buffers that neither tap took
set unused 0
while {[llength [$feed getITerms]] == 1} {
  set driver [[$feed getFirstOutput] getInst]
  set next [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $feed
  incr unused
  set feed $next
  if {$feed eq $egress_root} {
    break
  }
}
estimate_parasitics -placement
puts "Divider feed: $unused buffers that no tap took removed"

# Ingress mux test input, scan mode
# The ingress root sits at the west edge beside its pad, and in scan and
# MBIST it takes the group 1 clock.
set ingress_mux [$block findInst u_core.u_clock_hub.u_mux_ing.u_cell]
proc ::ecr_ingress_scan_arrival {mux} {
  set below [expr {[::ecr_mean [::ecr_register_arrivals ing_clk]] - [::ecr_arrival [$mux findITerm A0]]}]
  return [expr {[::ecr_arrival [$mux findITerm A1]] + $below}]
}
::ecr_tap [$ingress_mux findITerm A1] $ingress_root [list ::ecr_ingress_scan_arrival $ingress_mux] \
  [dict get $group_means g1] "ingress mux, scan input" 1200.0
