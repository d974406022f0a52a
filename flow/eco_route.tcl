# Global routes of every net that the half changed or found cut

source [file join $::env(FLOW_DIR) eco_session.tcl]
eco_open 6_eco.odb func
source [file join $::env(FLOW_DIR) route_layers.tcl]

set changed [eco_changed_nets]

# Cut nets of the half's input
# A net with a pin that its wires miss is routed again with the changed
# ones. Release 1.2's ECO input held 20 such nets, and the detailed route
# check stops on any of them whether the half touched it or not.
source [file join $::env(FLOW_DIR) open_nets.tcl]
set cut 0
foreach name [dict keys [ecr_open_nets]] {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [lsearch -exact $changed $net] < 0} {
    lappend changed $net
    incr cut
  }
}

set handle [open [eco_file 6_eco_changed.txt] w]
foreach net $changed {
  puts $handle [$net getName]
}
close $handle
if {[llength $changed] == 0} {
  puts "ECO route: the round changed no net"
  exit
}

# Each repair session routed its own changes globally. A net left with a
# wire or without guides is routed again here.
proc eco_unguided_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
      lappend found $net
    }
  }
  return $found
}

set again {}
foreach net $changed {
  if {[$net getWire] ne "NULL" || [llength [$net getGuides]] == 0} {
    lappend again $net
  }
}
if {[llength $again] > 0} {
  global_route -start_incremental
  foreach net $again {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    grt::add_net_to_route $net
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
}

# A net the incremental route missed gets its guides from a full global
# route, which leaves the routed nets as they are
set unguided [eco_unguided_nets]
if {[llength $unguided] > 0} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_full.rpt
}
set left [eco_unguided_nets]
if {[llength $again] + [llength $unguided] > 0} {
  eco_save_guides
}

utl::redirectFileBegin $::env(REPORTS_DIR)/6_eco_route_$::env(ECO_ROUND).rpt
puts "[llength $changed] nets changed in round $::env(ECO_ROUND) ($cut of them cut before it), [llength $again] of them routed again here"
puts "[llength $unguided] signal nets without guides or wires before the full route, [llength $left] after it"
foreach net $unguided {
  puts "  [$net getName]"
}
utl::redirectFileEnd
if {[llength $left] > 0} {
  error "ECO route: [llength $left] signal nets still have no guides: [lmap net [lrange $left 0 9] {$net getName}]"
}
write_db [eco_file 6_eco_grt.odb]
