# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(ECR_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

utl::redirectFileBegin $::env(REPORTS_DIR)/6_eco.rpt
puts "Before the ECO, extracted parasitics"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
utl::redirectFileEnd

set kind hold
source [file join $::env(FLOW_DIR) divided_hold.tcl]

# Pins of every signal net, with place and master, before the repair
proc eco_net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set pins_before [eco_net_pins]

# Repair
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
global_connect

# Where the repair changed no net, the routed database stands as it is,
# and the variant takes the main flow's results instead.
set changed {}
dict for {name terms} [eco_net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
    lappend changed $name
  }
}
if {[llength $changed] == 0} {
  global_route -end_incremental
  utl::redirectFileAppendBegin $::env(REPORTS_DIR)/6_eco.rpt
  puts "\nThe repair changed no net, so the routed database is kept"
  utl::redirectFileEnd
  close [open $::env(RESULTS_DIR)/eco_unchanged w]
  return
}

# Only the nets whose pins changed or moved are routed again
set block [ord::get_db_block]
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [repair_antennas]} {incr round} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect

estimate_parasitics -global_routing
utl::redirectFileAppendBegin $::env(REPORTS_DIR)/6_eco.rpt
puts "\n[llength $changed] nets routed again; timing after the repair on global route parasitics"
report_worst_slack -max
report_worst_slack -min
report_tns
utl::redirectFileEnd

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
