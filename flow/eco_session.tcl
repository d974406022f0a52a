# Helpers shared by the ECO's sessions

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc eco_file {name} {
  return [file join $::env(RESULTS_DIR) $name]
}

# Database and constraints of one mode
proc eco_open {odb mode} {
  read_db [eco_file $odb]
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $::env(ECR_SDC_FILE)
  source [file join $::env(FLOW_DIR) corner_rc.tcl]
  ecr_corner_rc
  set_propagated_clock [all_clocks]
}

# Pins of every signal net, by name, with each pin's cell, place and master
proc eco_net_pins {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
  }
  return [lsort $terms]
}

proc eco_signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc eco_write_pins {file} {
  set handle [open $file w]
  foreach net [eco_signal_nets] {
    puts $handle [list [$net getName] [eco_net_pins $net]]
  }
  close $handle
}

# Nets whose pins changed or moved since the round began
proc eco_changed_nets {} {
  set before {}
  set handle [open [eco_file 6_eco_pins.txt]]
  while {[gets $handle line] >= 0} {
    dict set before [lindex $line 0] [lindex $line 1]
  }
  close $handle
  set changed {}
  foreach net [eco_signal_nets] {
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [eco_net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# Hold cells
# A hold cell is a delay cell (sg13g2_dlygate4sd*), or a cell named by a
# hold repair: holdN from repair_timing -hold, hold_pad_* from
# ecr_output_hold, holdport_* from the tree stage's port hold and
# hold_drive_* from the ECO's own drivers behind a delay cell.
proc eco_is_hold_cell {inst} {
  return [expr {[string match sg13g2_dlygate4sd* [[$inst getMaster] getName]]
    || [regexp {^hold(\d+|_pad_|port_|_drive_)} [$inst getName]]}]
}

proc eco_hold_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_is_hold_cell $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc eco_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# True when the net misses max slew or max capacitance in this session
proc eco_net_misses_limits {net} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -net [sta::find_net [$net getName]]
  set text [sta::redirect_string_end]
  return [string match *VIOLATED* $text]
}

# Parasitics
# Every session reads the round's extraction, scaled by corner as sign-off
# reads it (6_final_CORNER.spef, the name that flow/setup_table.tcl
# reads as well). Nets that the round changed keep their
# old extracted values or, when new, only their pin loads: read_spef drops
# any estimate made before it, and an estimate made after it is not read by
# the timer. The re-time after the round's route gives the real figures.
proc eco_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [eco_file 6_final_$corner.spef]
  }
}

# Guides of the router's current routes
# The incremental routes are written out and read back as the database's
# guides, so that the round's detailed route and the next session take this
# session's routes and not guides from before the change.
proc eco_save_guides {} {
  set file [eco_file 6_eco_session.guide]
  write_guides $file
  grt::read_guides $file
}

# Repair around nets whose routes cannot be built
# In gcd's second round, repair_timing stopped with RSZ-0074 (found route to
# 2 pins, expected 4) on 11 nets that the first round had changed, and each
# stopped it again after it was routed globally anew. Such a net is made
# dont_touch with its cells for the rest of the repair, which then runs
# again. After 20 stops, or any other stop, the repair ends with a warning
# and the session keeps what it changed.
proc eco_repair {args} {
  set held {}
  set stops 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {uplevel #0 $args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set net NULL
    if {[regexp {RSZ-0074\] .* net '([^']+)'} $log -> name]} {
      set net [[ord::get_db_block] findNet $name]
    }
    if {$net eq "NULL" || [$net isDoNotTouch] || [incr stops] > 20} {
      utl::warn FLW 92 "ECO repair: '$args' stopped ($message) and is not run again"
      break
    }
    foreach object [concat [list $net] [lmap iterm [$net getITerms] {$iterm getInst}]] {
      if {![$object isDoNotTouch]} {
        $object setDoNotTouch 1
        lappend held $object
      }
    }
    utl::warn FLW 91 "ECO repair: net $name and its cells left alone after RSZ-0074, repair run again"
  }
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# Legalization of new and resized cells
# Every cell that kept its master is LOCKED while the legalizer runs and
# PLACED again after it, so routed cells stay where they are.
proc eco_legalize {masters_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
        && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc eco_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Global routes of the changed nets
# Their wires are taken out, so that the detailed route of the round lays
# them again, and the incremental route gives them guides.
proc eco_route_changed {} {
  set changed [eco_changed_nets]
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    grt::add_net_to_route $net
  }
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  eco_save_guides
  return [llength $changed]
}
