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
