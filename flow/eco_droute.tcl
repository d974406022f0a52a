# Detailed routing of the ECO on the guides of flow/eco_route.tcl, then antenna repair and fill

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_eco_grt.odb
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(ECR_SDC_FILE)
source [file join $::env(FLOW_DIR) corner_rc.tcl]
ecr_corner_rc
set_propagated_clock [all_clocks]
source [file join $::env(FLOW_DIR) route_layers.tcl]

# The guides come from the database, as in the flow's own route stage
if {![grt::have_routes]} {
  error "ECO route: 6_eco_grt.odb has no global routes"
}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1]
detailed_route {*}$route_args

# Antenna rounds
# check_antennas decides whether another round is needed, because
# repair_antennas returned true with no violation found and set off a
# reroute of its own (four of them on route-6's ECO layout, about 3 min each).
# Diodes of fenced gates join their fence, as in flow/drt_antennas.tcl
source [file join $::env(FLOW_DIR) antenna_diodes.tcl]
set rounds 0
while {$rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas] > 0} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
  }
  repair_antennas
  set fenced [ecr_fenced_diodes $before]
  if {[llength $fenced] > 0} {
    ecr_place_diodes_in_fences $fenced
  }
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

# A run of route-6's ECO left 77 of the new nets without wires, and only
# sign-off's parasitics check saw it
source [file join $::env(FLOW_DIR) routed_check.tcl]
filler_placement $::env(FILL_CELLS)
global_connect

utl::redirectFileAppendBegin $::env(REPORTS_DIR)/6_eco_route.rpt
puts "antenna rounds after detailed routing: $rounds"
utl::redirectFileEnd
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
