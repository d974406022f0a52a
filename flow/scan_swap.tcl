# Swap every flop for its scan twin

source [file join $::env(FLOW_DIR) setup.tcl]

set block [ecr_block]
set db [ord::get_db]
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Shift enable: the clock gates' test enable where the RTL has gates,
# otherwise straight from the scan_en pad
set enable_net NULL
set gates [ecr_find_insts sg13g2_slgcp_1]
if {[llength $gates] > 0} {
  set enable_net [[[lindex $gates 0] findITerm SCE] getNet]
}
if {$enable_net == "NULL"} {
  set enable_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    continue
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set master [$db findMaster [dict get $scan_twin $master_name]]
  set scan_inst [odb::dbInst_create $block $master $name]
  $scan_inst setLocation {*}$location
  $scan_inst setDoNotTouch $dont_touch
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net
  incr swapped
}
utl::info FLW 20 "Swapped $swapped flops for scan flops, shift enable on [$enable_net getName]"
