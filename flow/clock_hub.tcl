# Clock hub at the core centre, test clock trunks and the core reset root

source [file join $::env(FLOW_DIR) setup.tcl]

set block [ecr_block]
lassign [ecr_core_box] core_llx core_lly core_urx core_ury
set hub_x [expr {($core_llx + $core_urx) / 2}]
set hub_y [expr {($core_lly + $core_ury) / 2}]

proc hub_move {inst x y} {
  $inst setLocation [ecr_dbu $x] [ecr_dbu $y]
  $inst setPlacementStatus PLACED
}

proc hub_driver_inst {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

# Group muxes and root gates
# From the centre every branch reaches its channel through a slot or the
# band, and no branch has to run round the strips through the east mouths.
set hub_cells {}
foreach mux {g0 g1 g2 g3} {
  lappend hub_cells [$block findInst u_core.u_clock_hub.u_mux_$mux.u_cell]
}
if {"NULL" in $hub_cells} {
  utl::error FLW 60 "Clock hub: a group mux is missing"
}

set root_gates {}
foreach mux {g0 g1 g2 g3} {
  set root [[[$block findInst u_core.u_clock_hub.u_mux_$mux.u_cell] findITerm X] getNet]
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
      lappend root_gates $inst
    }
  }
}

set offset 0
foreach inst [concat $hub_cells $root_gates] {
  hub_move $inst [expr {$hub_x + 6.0 * ($offset % 8)}] [expr {$hub_y + 3.78 * ($offset / 8)}]
  incr offset
}
puts "Clock hub: [llength $hub_cells] muxes and [llength $root_gates] root gates at\
  ([format %.1f $hub_x], [format %.1f $hub_y])"

# Core reset root
# The synchronizer and its scan bypass gate go to the hub too, so that the
# reset tree that repair_design builds starts from the middle of its loads.
set reset_cells {}
foreach inst [$block getInsts] {
  if {[string match u_core.u_test_control.u_sync_core.sync_stage* [$inst getName]]} {
    lappend reset_cells $inst
  }
}
set reset_net [$block findNet u_core.rst_core_n]
if {$reset_net eq "NULL" || [llength $reset_cells] < 2} {
  utl::error FLW 61 "Core reset root: net u_core.rst_core_n or its synchronizer flops not found"
}
set bypass [hub_driver_inst $reset_net]
lappend reset_cells $bypass
foreach iterm [$bypass getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    set inst [hub_driver_inst [$iterm getNet]]
    if {$inst ne "" && [[$inst getMaster] getType] eq "CORE" && $inst ni $reset_cells} {
      lappend reset_cells $inst
    }
  }
}
set offset 0
foreach inst $reset_cells {
  hub_move $inst [expr {$hub_x - 40.0 + 6.0 * $offset}] [expr {$hub_y - 7.56}]
  incr offset
}
puts "Core reset root: [llength $reset_cells] cells beside the hub"

# Ingress root beside its pad
# Its registers take data from the west pads against ing_clk at its pin, so
# the root stays at the west edge.
set ing_box [[$block findInst u_pad_ing_clk] getBBox]
hub_move [$block findInst u_core.u_clock_hub.u_mux_ing.u_cell] [expr {$core_llx + 15.0}] \
  [ecr_microns [expr {([$ing_box yMin] + [$ing_box yMax]) / 2}]]

# Test clock trunks
# Each test clock pad drives a chain of sg13g2_buf_16 of its own, north
# through the east column and west to the hub, with the same number of
# buffers on every trunk so that the four groups see the same pad-to-mux
# delay in capture. The SPI logic reads spi_sclk, spi_cs_n and spi_mosi
# through a separate buffer at the pad, which keeps its loads off the trunk.
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set pad_master [[ord::get_db] findMaster sg13g2_buf_2]
set trunk_step 300.0
set pads {u_pad_clk u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi}

set trunk_length 0.0
foreach pad $pads {
  set box [[$block findInst $pad] getBBox]
  set pad_x [ecr_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set trunk_length [expr {max($trunk_length, ($hub_y - $core_lly) + abs($pad_x - $hub_x))}]
}
set trunk_buffers [expr {int(ceil($trunk_length / $trunk_step))}]

set lane 0
foreach pad $pads {
  set pad_inst [$block findInst $pad]
  set box [$pad_inst getBBox]
  set pad_x [ecr_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pad_net [[$pad_inst findITerm p2c] getNet]
  set turn_y [expr {$hub_y - 15.12 - 3.78 * $lane}]

  set hub_loads {}
  set other_loads {}
  foreach iterm [$pad_net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $pad_inst} {
      continue
    }
    if {[$iterm getInst] in $hub_cells} {
      lappend hub_loads $iterm
    } else {
      lappend other_loads $iterm
    }
  }

  if {[llength $other_loads] > 0} {
    set buffer [odb::dbInst_create $block $pad_master ${pad}_logic]
    set net [odb::dbNet_create $block ${pad}_logic_net]
    [$buffer findITerm A] connect $pad_net
    [$buffer findITerm X] connect $net
    foreach iterm $other_loads {
      $iterm disconnect
      $iterm connect $net
    }
    hub_move $buffer [expr {$pad_x - 20.0}] [expr {$core_lly + 3.78}]
  }

  # Buffers spread evenly along the L from the pad to the hub
  set vertical [expr {$turn_y - $core_lly}]
  set horizontal [expr {abs($pad_x - $hub_x)}]
  set length [expr {$vertical + $horizontal}]
  set net $pad_net
  for {set link 0} {$link < $trunk_buffers} {incr link} {
    set along [expr {$length * $link / $trunk_buffers}]
    if {$along <= $vertical} {
      set x $pad_x
      set y [expr {$core_lly + $along}]
    } else {
      set x [expr {$pad_x - ($along - $vertical) * ($pad_x > $hub_x ? 1 : -1)}]
      set y $turn_y
    }
    set buffer [odb::dbInst_create $block $trunk_master ${pad}_trunk_$link]
    set next [odb::dbNet_create $block ${pad}_trunk_net_$link]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    hub_move $buffer $x $y
    set net $next
  }
  foreach iterm $hub_loads {
    $iterm disconnect
    $iterm connect $net
  }
  puts "Trunk $pad: $trunk_buffers buffers over [format %.0f $length] um to [llength $hub_loads] mux inputs,\
    [llength $other_loads] other loads on the pad buffer"
  incr lane
}

global_connect
