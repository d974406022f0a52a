# Egress clock divider beside the egress registers

source [file join $::env(FLOW_DIR) setup.tcl]

set block [ecr_block]

# The divided clock used to start at the hub and cross the core to the
# east column on a tree of its own, which put the egress registers about
# 3 ns behind the clk registers that feed them. The divider, its mux and a
# buffer that drives only the mux now sit at the middle of the egress
# registers, and the tree stage taps the divider's clock early
# (flow/cts_taps.tcl).
set divider ""
foreach inst [$block getInsts] {
  if {[string match u_core.u_clock_hub.div2_q* [$inst getName]]} {
    set divider $inst
  }
}
set mux [$block findInst u_core.u_clock_hub.u_mux_div2.u_cell]
if {$divider eq "" || $mux eq "NULL"} {
  utl::error FLW 63 "Egress divider: the divider register or its mux is missing"
}

set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match u_core.u_egress.* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 64 "Egress divider: no egress cells found"
}
set centre_x [expr {int($sum_x / $count)}]
set centre_y [expr {int($sum_y / $count)}]

# Mux input buffer
set divided [[$mux findITerm A0] getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] u_core.u_clock_hub.div2_mux_buffer]
set buffered [odb::dbNet_create $block u_core.u_clock_hub.div2_mux_net]
$buffered setSigType CLOCK
[$mux findITerm A0] disconnect
[$mux findITerm A0] connect $buffered
[$buffer findITerm A] connect $divided
[$buffer findITerm X] connect $buffered

# The divider's own feedback gate comes along, so that its output net
# stays short: in a trial it was left at the hub, and the divider drove
# 0.29 pF.
set cells [list $divider $buffer $mux]
set feedback [[[$divider findITerm D] getNet] getFirstOutput]
if {$feedback ne "NULL" && [[[$feedback getInst] getMaster] getType] eq "CORE"} {
  lappend cells [$feedback getInst]
}

set offset 0
foreach inst $cells {
  $inst setLocation [expr {$centre_x + [ecr_dbu [expr {6.0 * $offset}]]}] $centre_y
  $inst setPlacementStatus PLACED
  incr offset
}
puts "Egress divider: [llength $cells] cells at ([format %.1f [ecr_microns $centre_x]],\
  [format %.1f [ecr_microns $centre_y]]), the middle of $count egress cells"
global_connect
