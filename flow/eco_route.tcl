# Routing of the ECO: only the nets whose pins changed or moved

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_eco.odb
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(ECR_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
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

# The repair ran in earlier sessions, so the router is told which nets to
# route again
global_route -start_incremental
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  grt::add_net_to_route $net
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [repair_antennas]} {incr round} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

# A run of route-6's ECO left 77 of the new nets without wires, and only
# sign-off's parasitics check saw it
if {![design_is_routed]} {
  error "ECO route: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect

utl::redirectFileBegin $::env(REPORTS_DIR)/6_eco_route.rpt
puts "[llength $changed] nets routed again"
utl::redirectFileEnd
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
