# Clock hub at the south end of the east column

source [file join $::env(FLOW_DIR) setup.tcl]

# The test clock pads sit side by side on the south edge. Putting the group
# root muxes right above them keeps the four pad nets short and equal, so the
# tester's capture skew reaches the groups unchanged.
set pad_x {}
foreach pad {u_pad_clk u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi} {
  set box [[[ecr_block] findInst $pad] getBBox]
  lappend pad_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
lassign [ecr_core_box] core_xmin core_ymin core_xmax core_ymax
set hub_x [expr {[tcl::mathop::+ {*}$pad_x] / [llength $pad_x]}]
set hub_x [expr {min($hub_x, [ecr_dbu [expr {$core_xmax - 40}]])}]
set hub_y [ecr_dbu [expr {$core_ymin + 15}]]

set hub_cells {}
foreach mux {g0 g1 spi g2 g3} {
  set inst [[ecr_block] findInst u_core.u_clock_hub.u_mux_$mux.u_cell]
  $inst setLocation $hub_x $hub_y
  $inst setPlacementStatus PLACED
  lappend hub_cells $inst
}
puts "Clock hub: [llength $hub_cells] root muxes moved to ([ecr_microns $hub_x], [ecr_microns $hub_y])"

# The ingress mux goes to the west edge beside its pad. Its registers take
# data from the west pads against ing_clk at its pin, and a detour through
# the hub would add twice the width of the core to their clock. The divider
# and its mux stay beside the egress, whose registers are their only loads.
set ing_box [[[ecr_block] findInst u_pad_ing_clk] getBBox]
set ing_mux [[ecr_block] findInst u_core.u_clock_hub.u_mux_ing.u_cell]
$ing_mux setLocation [ecr_dbu [expr {$core_xmin + 15}]] [expr {([$ing_box yMin] + [$ing_box yMax]) / 2}]
$ing_mux setPlacementStatus PLACED

detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]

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
