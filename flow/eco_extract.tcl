# Fill, extraction and netlist of one ECO half round's routed database

source [file join $::env(FLOW_DIR) eco_session.tcl]
source [file join $::env(FLOW_DIR) open_nets.tcl]
set round $::env(ECO_ROUND)
set output $::env(ECO_EXTRACT_OUTPUT)
read_db [eco_file $::env(ECO_EXTRACT_INPUT)]
set block [ord::get_db_block]

filler_placement $::env(FILL_CELLS)
global_connect

# Open nets and antennas are reported, not fatal, because a round whose
# route stopped still writes its database for the record.
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
set cut_nets [dict keys [ecr_open_nets]]
set antenna_file $::env(REPORTS_DIR)/${output}_antennas.log
set antenna_nets [check_antennas -report_file $antenna_file]

set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    incr cells
  }
}
set half $::env(ECO_HALF)
set handle [open [eco_file 6_eco_round_$round.txt] a]
puts $handle "cells_$half $cells"
puts $handle "open_nets_$half [expr {[llength $open_nets] + [llength $cut_nets]}]"
puts $handle "antenna_nets_$half $antenna_nets"
puts $handle "opens $output.odb [expr {[llength $open_nets] + [llength $cut_nets]}]"
close $handle
if {[llength $open_nets] > 0} {
  utl::warn FLW 90 "ECO round $round: [llength $open_nets] signal nets without wires: [lrange $open_nets 0 19]"
}
if {[llength $cut_nets] > 0} {
  utl::warn FLW 93 "ECO round $round: [llength $cut_nets] signal nets with pins off their wires: [lrange $cut_nets 0 19]"
}

write_db [eco_file $output.odb]

# The GDS stage streams the DEF, without routing obstructions, as the
# flow's final report writes it
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def [eco_file $output.def]
write_verilog [eco_file $output.v] -remove_cells [find_physical_only_masters]

# Extraction as in the flow's final report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [eco_file $output.spef]
