# Global routing of the ECO: only the nets whose pins changed or moved

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_eco.odb
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(ECR_SDC_FILE)
source [file join $::env(FLOW_DIR) corner_rc.tcl]
ecr_corner_rc
set_propagated_clock [all_clocks]
source [file join $::env(FLOW_DIR) route_layers.tcl]

set before {}
set handle [open $::env(RESULTS_DIR)/eco_pins.txt]
while {[gets $handle line] >= 0} {
  dict set before [lindex $line 0] [lindex $line 1]
}
close $handle

set block [ord::get_db_block]
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set terms {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
  }
  if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne [lsort $terms]} {
    lappend changed $net
  }
}

# Where the repair changed no net, the routed database stands as it is,
# and the variant takes the main flow's results instead.
if {[llength $changed] == 0} {
  close [open $::env(RESULTS_DIR)/eco_unchanged w]
  exit
}

# Changed nets
# The repair ran in earlier sessions, so the router is told which nets to
# route again.
global_route -start_incremental
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  grt::add_net_to_route $net
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Nets left without guides
# The router keeps its list of the nets that a repair created only in the
# session that created them, so nets from the repair sessions can come out
# of the incremental round with no guides (77 of 845 on route-6's ECO). A
# full global route then guides every net without wires and leaves the
# routed ones as they are.
proc ecr_unguided_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
      lappend found [$net getName]
    }
  }
  return $found
}
set unguided [ecr_unguided_nets]
puts "ECO route: [llength $changed] changed nets, [llength $unguided] signal nets without guides or wires"
if {[llength $unguided] > 0} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_full.rpt
}
set left [ecr_unguided_nets]

utl::redirectFileBegin $::env(REPORTS_DIR)/6_eco_route.rpt
puts "[llength $changed] nets routed again"
puts "[llength $unguided] signal nets without guides or wires after the incremental route, [llength $left] after the full route"
foreach name $unguided {
  puts "  $name"
}
utl::redirectFileEnd
if {[llength $left] > 0} {
  error "ECO route: [llength $left] signal nets still have no guides: [lrange $left 0 9]"
}

# Detailed routing and the antenna repair run in a session of their own
# (flow/eco_droute.tcl): in this one the antenna repair crashed in the
# global router's callbacks.
write_db $::env(RESULTS_DIR)/6_eco_grt.odb
