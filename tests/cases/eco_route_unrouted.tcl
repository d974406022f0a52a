# A routed database with the wires of one signal net removed, then the ECO route's stop on unrouted nets

read_db $::env(ECR_ODB)
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 1} {
    puts "wires removed from [$net getName]"
    odb::dbWire_destroy [$net getWire]
    break
  }
}
source [file join [file dirname [info script]] .. .. flow routed_check.tcl]
