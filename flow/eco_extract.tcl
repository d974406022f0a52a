# Fill, extraction and netlist of one ECO round's routed database

source [file join $::env(FLOW_DIR) eco_session.tcl]
set round $::env(ECO_ROUND)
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
set antenna_file $::env(REPORTS_DIR)/6_eco_round_${round}_antennas.log
set antenna_nets [check_antennas -report_file $antenna_file]

set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    incr cells
  }
}
set handle [open [eco_file 6_eco_round_$round.txt] a]
puts $handle "cells $cells"
puts $handle "open_nets [llength $open_nets]"
puts $handle "antenna_nets $antenna_nets"
close $handle
if {[llength $open_nets] > 0} {
  utl::warn FLW 90 "ECO round $round: [llength $open_nets] signal nets without wires: [lrange $open_nets 0 19]"
}

write_db [eco_file 6_eco_round_$round.odb]

# The GDS stage streams the DEF, without routing obstructions, as the
# flow's final report writes it
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def [eco_file 6_eco_round_$round.def]
write_verilog [eco_file 6_eco_round_$round.v] -remove_cells [find_physical_only_masters]

# Extraction as in the flow's final report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [eco_file 6_eco_round_$round.spef]
