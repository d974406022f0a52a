# One step of the ECO's detailed route: the route itself or one antenna round

source [file join $::env(FLOW_DIR) eco_session.tcl]
source [file join $::env(FLOW_DIR) antenna_diodes.tcl]
eco_open $::env(ECO_DROUTE_INPUT) func
source [file join $::env(FLOW_DIR) route_layers.tcl]
set step $::env(ECO_DROUTE_STEP)
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/6_eco_droute_$::env(ECO_ROUND).rpt

# Nets named by a stopped route
# DRT-0206 names a net whose shapes no longer reach its pins, DRT-1231 a pin
# without access point, and the check below a net left without wires. Their wires are destroyed and the step runs again,
# so that the router lays them from their guides.
proc eco_stopped_nets {log} {
  set handle [open $log]
  set text [read $handle]
  close $handle
  set block [ord::get_db_block]
  set names {}
  foreach {- name} [regexp -all -inline -line {^Error: (\S+) \d+ pins? not visited} $text] {
    lappend names $name
  }
  foreach {- name} [regexp -all -inline -line {^ECO route: open net (\S+)} $text] {
    lappend names $name
  }
  foreach {- name} [regexp -all -inline -line {checkConnectivity break, net (\S+)} $text] {
    lappend names $name
  }
  foreach {- name} [regexp -all -inline -line {^INSTTERM: \(INST/CELL/TERM/NET\) \S+ \S+ \S+ (\S+)} $text] {
    lappend names $name
  }
  foreach {- inst_name term_name} [regexp -all -inline -line {No access point for (\S+)/(\S+) \(} $text] {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && [set iterm [$inst findITerm $term_name]] ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  foreach {- term_name} [regexp -all -inline -line {No access point for PIN/(\S+)\.} $text] {
    set bterm [$block findBTerm $term_name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend names [[$bterm getNet] getName]
    }
  }
  return [lsort -unique $names]
}

if {[env_var_exists_and_non_empty ECO_DROUTE_RETRY_LOG]} {
  set names [eco_stopped_nets $::env(ECO_DROUTE_RETRY_LOG)]
  set unguided {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getGuides]] == 0} {
      lappend unguided $net
    }
  }
  if {[llength $unguided] > 0} {
    global_route -start_incremental
    foreach net $unguided {
      grt::add_net_to_route $net
    }
    global_route -end_incremental -allow_congestion
    eco_save_guides
  }
  utl::redirectFileAppendBegin $report
  puts "$step step stopped, run again with the wires of [llength $names] nets destroyed\
    ([llength $unguided] of them routed globally first): [join $names]"
  utl::redirectFileEnd
  if {[llength $names] == 0} {
    error "ECO detailed route: the stopped step's log names no net"
  }
}

if {![grt::have_routes]} {
  error "ECO detailed route: $::env(ECO_DROUTE_INPUT) has no global routes"
}
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc_$::env(ECO_ROUND).rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]

# Antenna round
# check_antennas decides whether the round is needed, because
# repair_antennas returned true with no violation found and set off a
# reroute of its own. Diodes of fenced gates join their fence, as in the
# main route.
if {$step eq "antenna"} {
  set nets [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas_$::env(ECO_ROUND).log]
  if {$nets == 0} {
    puts "ECO antenna round: no net over the ratio"
    exit
  }
  # Routed cells are LOCKED while the diodes are legalized. On the chip's
  # first ECO round the legalization moved _47879_ by 24 um beside bank 7,
  # and the reroute left its net (_00025_) and one other without wires.
  set before {}
  set locked {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas
  # With the cells locked, repair_antennas leaves its diodes FIRM, and the
  # fence step stopped on them (ODB-0359 on ANTENNA_1366).
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
  set fenced [ecr_fenced_diodes $before]
  if {[llength $fenced] > 0} {
    ecr_place_diodes_in_fences $fenced
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  utl::redirectFileAppendBegin $report
  puts "antenna round on $nets nets, [expr {[llength [$block getInsts]] - [dict size $before]}] diodes"
  utl::redirectFileEnd
}

detailed_route {*}$route_args

# A net the router left without wires stops the step, as DRT-0206 does
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend open_nets [$net getName]
    puts "ECO route: open net [$net getName]"
  }
}
# So does a net with a pin that its wires do not reach, which the router
# can leave at no violation when a routed cell was moved
source [file join $::env(FLOW_DIR) open_nets.tcl]
foreach name [dict keys [ecr_open_nets]] {
  lappend open_nets $name
  puts "ECO route: open net $name"
}
set attempt [expr {[env_var_exists_and_non_empty ECO_DROUTE_RETRY_LOG] ? "$::env(ECO_DROUTE_OUTPUT),reroute" : $::env(ECO_DROUTE_OUTPUT)}]
set handle [open [eco_file 6_eco_round_$::env(ECO_ROUND).txt] a]
puts $handle "opens $attempt [llength $open_nets]"
close $handle
if {[llength $open_nets] > 0} {
  utl::redirectFileAppendBegin $report
  puts "$step step left [llength $open_nets] nets without wires or with pins off them: [join $open_nets]"
  utl::redirectFileEnd
  error "ECO detailed route: [llength $open_nets] open nets after the $step step"
}
write_db [eco_file $::env(ECO_DROUTE_OUTPUT)]
