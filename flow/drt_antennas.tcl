# One antenna round on a routed database, in a session of its own

# flow/route.mk runs a round per session from the last database written, so
# a router stop costs the round and not the route. The round's line in the
# log reads like this (route-8's figures):
#   [INFO FLW-0082] Antenna round 1: 145 nets, 372 diodes, 104 cells moved, restart at 16782 violations, 124 after 14 iterations
# A diode whose gate lies in a channel, band or mouth fence is brought into
# that fence beside its gate (flow/antenna_diodes.tcl): on route-9 net10179
# kept a ratio of 377 against 200 at bank 5's wdata[2] register inside its
# strip fence.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ANTENNA_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
source [file join $::env(FLOW_DIR) antenna_diodes.tcl]
set round $::env(ANTENNA_ROUND)
set block [ord::get_db_block]

proc ecr_antenna_nets {file} {
  check_antennas -report_file $file
  set handle [open $file]
  set names [lmap {- name} [regexp -all -inline -line {^Net: (\S+)} [read $handle]] {set name}]
  close $handle
  return $names
}

set nets [ecr_antenna_nets $::env(REPORTS_DIR)/drt_antennas_round_${round}_before.log]
if {[llength $nets] == 0 && ![env_var_exists_and_non_empty ROUTE_FAULT_NETS]} {
  utl::info FLW 83 "Antenna round $round: no net over the ratio, nothing to do"
  exit
}
utl::info FLW 86 "Antenna round $round, nets: [join $nets]"

# Diodes
# Routed cells are LOCKED while the diodes are legalized, and get their own
# status back afterwards. The fence step legalizes with the flow's 700 um
# reach, and on the base build's first detailed route it moved 16 routed
# cells off their wires by up to 73 um, among them _47879_, which drives
# _00025_ ahead of bank 7's A_REN (the net of release 1.2's DRT-0206).
# With the cells locked, repair_antennas leaves its diodes FIRM, where the
# fence step cannot move them, and it sets its gates to PLACED.
set before {}
set status {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
  dict set status [$inst getName] [$inst getPlacementStatus]
}
proc ecr_lock_routed {status} {
  set block [ord::get_db_block]
  dict for {name placement} $status {
    if {$placement eq "PLACED"} {
      [$block findInst $name] setPlacementStatus LOCKED
    }
  }
}
ecr_lock_routed $status
repair_antennas
ecr_lock_routed $status
foreach inst [$block getInsts] {
  if {![dict exists $status [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
set fenced [ecr_fenced_diodes $before]
if {[llength $fenced] > 0} {
  set moved [ecr_place_diodes_in_fences $fenced]
  utl::info FLW 87 "Antenna round $round, diodes of fenced gates ($moved moved to their gate):\
    [join [lmap {diode gate} $fenced {list [$diode getName] [[$gate getGroup] getName]}]]"
}
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
set added 0
set moved {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  } elseif {[dict get $before [$inst getName]] ne [$inst getLocation]} {
    lappend moved [$inst getName]
  }
}
if {[llength $moved] > 0} {
  utl::info FLW 88 "Antenna round $round, cells moved by legalization: [join $moved]"
}

# Retry after a connectivity stop
# The nets that the router found cut in the failed try lose their wires and
# are routed from their guides again.
if {[env_var_exists_and_non_empty ROUTE_RETRY_NETS]} {
  foreach name $::env(ROUTE_RETRY_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::warn FLW 89 "Antenna round $round retry: net $name is not in the database"
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 90 "Antenna round $round retry, wires removed: $::env(ROUTE_RETRY_NETS)"
}

# Fault for the stage's own test
# Each named net's first load is mirrored in its site, so that the net's
# wires no longer reach that pin, as when a routed cell is moved.
if {[env_var_exists_and_non_empty ROUTE_FAULT_NETS]} {
  set mirror {R0 MY MY R0 MX R180 R180 MX}
  foreach name $::env(ROUTE_FAULT_NETS) {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
        $inst setOrient [dict get $mirror [$inst getOrient]]
        utl::info FLW 91 "Antenna round $round fault: [$inst getName] mirrored on net $name"
        break
      }
    }
  }
}

# Route
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_antenna_${round}_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
utl::teeStringBegin
detailed_route {*}$route_args
set route_log [utl::teeStringEnd]
set counts [regexp -all -inline -line {Number of violations = (\d+)} $route_log]
set restart [lindex $counts 1]
set final [lindex $counts end]

# Cut nets
# The router ended release 1.2's first round at no violation with 17 nets
# cut at the cells the legalizer had moved. Their wires are removed and
# routed again once; a net still cut after that counts as a violation, so
# that route_rounds.sh drops the round.
source [file join $::env(FLOW_DIR) open_nets.tcl]
set cut [dict keys [ecr_open_nets]]
if {[llength $cut] > 0} {
  utl::warn FLW 92 "Antenna round $round left [llength $cut] nets cut, routed again: [join $cut]"
  foreach name $cut {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  utl::teeStringBegin
  detailed_route {*}$route_args
  set route_log [utl::teeStringEnd]
  set final [lindex [regexp -all -inline -line {Number of violations = (\d+)} $route_log] end]
  set still [dict keys [ecr_open_nets]]
  if {[llength $still] > 0} {
    utl::warn FLW 93 "Antenna round $round: [llength $still] nets still cut: [join $still]"
    incr final [llength $still]
  }
}

set left [ecr_antenna_nets $::env(REPORTS_DIR)/drt_antennas_round_$round.log]
utl::info FLW 82 "Antenna round $round: [llength $nets] nets, $added diodes, [llength $moved] cells moved,\
  restart at $restart violations, $final after [expr {[llength $counts] / 2}] iterations, [llength $left] nets left"
set handle [open $::env(REPORTS_DIR)/5_2_antenna_$round.txt w]
puts $handle "nets [llength $nets] diodes $added moved [llength $moved] cut [llength $cut] restart $restart violations $final left [llength $left]"
close $handle
write_db $::env(ANTENNA_OUTPUT)
