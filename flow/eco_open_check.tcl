# Open-net check of the ECO's final layout, run before its GDS is written

source [file join $::env(FLOW_DIR) open_nets.tcl]
read_db $::env(RESULTS_DIR)/6_final.odb

set open {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend open [$net getName]
  }
}
set cut [ecr_open_nets]
utl::redirectFileBegin $::env(REPORTS_DIR)/6_final_open_nets.rpt
puts "[llength $open] signal nets without wires, [dict size $cut] with pins off their wires"
foreach name $open {
  puts "  $name: no wire"
}
dict for {name pins} $cut {
  puts "  $name: $pins"
}
utl::redirectFileEnd
if {[llength $open] + [dict size $cut] > 0} {
  error "the ECO's final layout has [llength $open] nets without wires and [dict size $cut] cut nets,\
    see 6_final_open_nets.rpt"
}
