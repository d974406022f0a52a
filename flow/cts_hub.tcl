# Clock cells held for the tree

source [file join $::env(FLOW_DIR) setup.tcl]

# SPI clock mux at the hub
# In scan mode the SPI registers belong to group 1, but their mux beside
# the SPI logic took the test clock from the pad buffer, about 1.6 ns ahead
# of the rest of the group, which comes through the trunk and the hub. The
# mux moves to the hub, and its scan input goes on the spi_sclk trunk.
set block [ecr_block]
set spi_mux [$block findInst u_core.u_clock_hub.u_mux_spi.u_cell]
set trunk_end ""
foreach net [$block getNets] {
  if {[regexp {^u_pad_spi_sclk_trunk_net_(\d+)$} [$net getName] -> link]
      && ($trunk_end eq "" || $link > [lindex $trunk_end 0])} {
    set trunk_end [list $link $net]
  }
}
if {$spi_mux eq "NULL" || $trunk_end eq ""} {
  utl::error FLW 62 "SPI clock mux or the spi_sclk trunk not found"
}
set scan_input [$spi_mux findITerm A1]
$scan_input disconnect
$scan_input connect [lindex $trunk_end 1]
set hub_mux [$block findInst u_core.u_clock_hub.u_mux_g1.u_cell]
lassign [$hub_mux getLocation] x y
$spi_mux setLocation $x [expr {$y + [ecr_dbu 7.56]}]
$spi_mux setPlacementStatus PLACED

# Divider output
# The divider's output drives its mux buffer, its own feedback and a scan
# link, and the stitch may put that link far away. Everything but the mux
# buffer moves behind a second buffer beside it, so that the divided clock
# path carries two buffer inputs whatever the chain order.
set block [ecr_block]
set divider ""
foreach inst [$block getInsts] {
  if {[string match u_core.u_clock_hub.div2_q* [$inst getName]]} {
    set divider $inst
  }
}
set divided [[$divider findITerm Q] getNet]
set mux_buffer [$block findInst u_core.u_clock_hub.div2_mux_buffer]
set side_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] u_core.u_clock_hub.div2_side_buffer]
set side_net [odb::dbNet_create $block u_core.u_clock_hub.div2_side_net]
foreach iterm [$divided getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $mux_buffer} {
    $iterm disconnect
    $iterm connect $side_net
  }
}
[$side_buffer findITerm A] connect $divided
[$side_buffer findITerm X] connect $side_net
lassign [$divider getLocation] x y
$side_buffer setLocation $x [expr {$y + [ecr_dbu 3.78]}]
$side_buffer setPlacementStatus PLACED
global_connect

# Lockup latches beside the flop they follow
# A latch takes the clock of the chain segment that it ends, but the stitch
# placed it near the next segment, up to 1.3 mm from that clock's branch,
# and its clock pin saw 993 ps of slew. Each latch moves next to the
# register that drives its data input, through any scan-path buffers.
set moved_latches 0
foreach latch [ecr_find_insts sg13g2_dllrq_*] {
  set net [[$latch findITerm D] getNet]
  set source ""
  for {set hop 0} {$hop < 8 && $net ne "NULL" && $source eq ""} {incr hop} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      set source $inst
    } else {
      break
    }
  }
  if {$source eq ""} {
    continue
  }
  lassign [$source getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  incr moved_latches
}
puts "Lockup latches moved beside their source flop: $moved_latches"
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]

# The hub and the trunks were placed after global placement
# (flow/clock_hub.tcl) and stay where they are.
foreach inst [[ecr_block] getInsts] {
  if {[string match u_core.u_clock_hub.u_mux_* [$inst getName]] || [string match u_pad_*_trunk_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Fenced gates held in place
# The tree builder moves clock gates to the middle of their loads. It took the
# bank channel gates out of their fenced strips, legalization put them back up
# to 712 um away, and their registers came out 0.8 ns late. Gates outside a
# fence may still move, which keeps their branches short.
set ::ecr_clock_cells {}
foreach inst [ecr_find_insts sg13g2_slgcp_*] {
  if {[$inst getGroup] != "NULL"} {
    lappend ::ecr_clock_cells $inst
  }
}
foreach inst $::ecr_clock_cells {
  $inst setPlacementStatus FIRM
}
puts "Clock cells held for the tree: [llength $::ecr_clock_cells]"
