# Clock leaf drivers sized for the register clock pin slew, typical corner

source [file join $::env(FLOW_DIR) eco_session.tcl]
source [file join $::env(FLOW_DIR) repair_target.tcl]
set round $::env(ECO_ROUND)
set check_only [env_var_equals ECO_CLOCK_CHECK 1]
if {$check_only} {
  eco_open $::env(ECO_CLOCK_ODB) func
} else {
  eco_open_session func
}
source [file join $::env(FLOW_DIR) route_layers.tcl]
ecr_repair_dont_use

# The typical corner reads the extraction unscaled (*C_UNIT 1 PF), as
# sign-off's clock slew check does.
if {!$check_only} {
  global_route -start_incremental
  eco_keepout_begin
}
eco_parasitics [expr {!$check_only}]

proc clock_power {} {
  sta::redirect_string_begin
  report_power -digits 6
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
      return $total
    }
  }
  return -
}

proc slow_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > 0.150} {
      lappend pins $pin
    }
  }
  return $pins
}

proc pin_driver {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

set report $::env(REPORTS_DIR)/6_eco_${round}_clock_leaves.rpt
set info [eco_file 6_eco_round_$round.txt]
lassign [ecr_clock_pin_slew] count worst
set power [clock_power]

if {$check_only} {
  utl::redirectFileAppendBegin $report
  puts "\nOn the round's final extraction"
  puts [format "register clock pins over 150 ps: %d, worst %.3f ns, clock power %s W" $count $worst $power]
  utl::redirectFileEnd
  set handle [open $info a]
  puts $handle "clock_pins_final $count"
  puts $handle "clock_power_final $power"
  close $handle
  exit
}

# The first half sizes on the round's input, and the second half on the
# first half's extraction, where rerouted clock nets can be longer.
set half $::env(ECO_HALF)
utl::redirectFileAppendBegin $report
puts "\nRound $round, $half half, clock leaf drivers at the typical corner"
puts [format "before: register clock pins over 150 ps: %d, worst %.3f ns, clock power %s W" $count $worst $power]
set masters_before [ecr_masters]
set handle [open $info a]
puts $handle "clock_pins_${half}_before $count"
puts $handle "clock_power_${half}_before $power"
close $handle

# Leaf drivers, one drive step per pass
# A driver steps up once per pass and the slews are timed again, so that a
# leaf stops at the first size that brings its pins under 150 ps.
set resized {}
for {set pass 1} {$pass <= 4} {incr pass} {
  set drivers {}
  foreach pin [slow_clock_pins] {
    set inst [pin_driver $pin]
    if {$inst ne "NULL"} {
      dict lappend drivers [$inst getName] [get_full_name $pin]
    }
  }
  set stepped 0
  dict for {name pins} $drivers {
    set inst [[ord::get_db_block] findInst $name]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
      continue
    }
    set sizes [eco_drive_masters $inst]
    set index [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$index < 0 || $index + 1 >= [llength $sizes]} {
      puts "  $name ([[$inst getMaster] getName]) has no larger drive, [llength $pins] pins left over 150 ps"
      continue
    }
    set from [[$inst getMaster] getName]
    set to [lindex $sizes [expr {$index + 1}]]
    replace_cell $name $to
    dict set resized $name 1
    incr stepped
    puts "  pass $pass: $name $from -> $to, [llength $pins] pins over 150 ps"
  }
  if {$stepped == 0} {
    break
  }
}

utl::redirectFileEnd
lassign [ecr_clock_pin_slew] count worst
set power [clock_power]
utl::redirectFileAppendBegin $report
puts [format "after: register clock pins over 150 ps: %d, worst %.3f ns, clock power %s W, %d drivers resized"\
  $count $worst $power [dict size $resized]]
utl::redirectFileEnd
set handle [open $info a]
puts $handle "clock_pins_${half}_after $count"
puts $handle "clock_power_${half}_after $power"
puts $handle "clock_leaves_$half [dict size $resized]"
close $handle

# Legalization and route
# A resized tree buffer that is FIRM must be free to move while the other
# cells are locked, and is FIRM again after.
set firm {}
foreach name [dict keys $resized] {
  set inst [[ord::get_db_block] findInst $name]
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend firm $inst
  }
}
ecr_legalize_new_cells $masters_before
foreach inst $firm {
  $inst setPlacementStatus FIRM
}
eco_keepout_end
global_connect
eco_route_changed
write_db [eco_file 6_eco.odb]
