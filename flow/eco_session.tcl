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
source [file join $::env(FLOW_DIR) hold_cells.tcl]
source [file join $::env(FLOW_DIR) new_cells.tcl]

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
# Every session reads the extraction of the database that its half opened,
# scaled by corner as sign-off reads it (6_final_CORNER.spef, the name that
# flow/setup_table.tcl reads as well). The placement estimate comes first,
# because the resizer then goes on estimating from placement each net that
# it creates or changes. Without it a new net carries its pin loads alone
# (EST-0027), and release 1.2 sized fanout14377 as a sg13g2_buf_1 on eight
# loads that way. read_spef drops the estimate of every net that the file
# lacks, and keeps stale values for nets whose pins changed, so each net
# that an earlier session of the half changed is estimated again here.
proc eco_parasitics {{changed 1}} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [eco_file 6_final_$corner.spef]
  }
  if {!$changed} {
    return
  }
  set count 0
  foreach net [eco_changed_nets] {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net ne "NULL" && $sta_net ne ""} {
      est::estimate_parasitic_net $sta_net
      incr count
    }
  }
  sta::delays_invalid
  puts "ECO parasitics: $count nets changed earlier in the half estimated from placement"
}

# Start of a half round
# The first session of each half opens the half's database, takes the
# fillers out and keeps the pins of every net, so that the half's route can
# tell the nets it changed. The first half also keeps every cell's master,
# from which the second half and the re-time tell the round's own cells.
proc eco_start {odb mode} {
  eco_open $odb $mode
  remove_fillers
  eco_write_pins [eco_file 6_eco_pins.txt]
  if {$::env(ECO_HALF) eq "first"} {
    file delete [eco_file 6_eco_driven.txt]
    set handle [open [eco_file 6_eco_round_$::env(ECO_ROUND)_masters.txt] w]
    dict for {name master} [ecr_masters] {
      puts $handle [list $name $master]
    }
    close $handle
    set handle [open [eco_file 6_eco_round_$::env(ECO_ROUND).txt] a]
    puts $handle "cells_start [llength [[ord::get_db_block] getInsts]]"
    close $handle
  }
}

proc eco_open_session {mode} {
  if {[env_var_exists_and_non_empty ECO_START]} {
    eco_start $::env(ECO_START) $mode
  } else {
    eco_open 6_eco.odb $mode
  }
}

proc eco_round_masters {} {
  set masters {}
  set handle [open [eco_file 6_eco_round_$::env(ECO_ROUND)_masters.txt]]
  while {[gets $handle line] >= 0} {
    dict set masters [lindex $line 0] [lindex $line 1]
  }
  close $handle
  return $masters
}

# Cells that the round added or resized, hold cells left out
proc eco_round_cells {} {
  set start [eco_round_masters]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[eco_is_hold_cell $inst] || [[$inst getMaster] isFiller]} {
      continue
    }
    if {![dict exists $start $name] || [dict get $start $name] ne [[$inst getMaster] getName]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Other drive strengths of a cell's master (sg13g2_buf_2: buf_4, buf_8 and
# so on), by size, without the cells that the repair sessions may not use
proc eco_drive_masters {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_)(\d+)$} $name -> prefix -]} {
    return [list $name]
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set other [$master getName]
      if {![regexp "^[string map {. \\.} $prefix](\\d+)\$" $other -> size]} {
        continue
      }
      set banned 0
      foreach pattern [concat $::env(DONT_USE_CELLS) sg13g2_buf_1] {
        if {[string match $pattern $other]} {
          set banned 1
        }
      }
      if {!$banned || $other eq $name} {
        lappend sizes [list $size $other]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 -unique $sizes] {lindex $entry 1}]
}

# Keep-out in front of cut macro pins
# A round whose route left cut nets is dropped, and the round after it keeps
# its new and resized cells out of a band 30 um deep (and 30 um wide) in
# front of each macro pin of those nets. The cells in a band are dont_touch
# and FIRM for the session, and a placement blockage over it keeps the
# legalizer's new cells out.
proc eco_keepout_begin {} {
  set ::eco_keepout_cells {}
  set ::eco_keepout_blockages {}
  set file [eco_file 6_eco_round_$::env(ECO_ROUND)_keepout.txt]
  if {![file exists $file]} {
    return
  }
  set handle [open $file]
  set names [string trim [read $handle]]
  close $handle
  set block [ord::get_db_block]
  set depth [expr {30 * [$block getDbUnitsPerMicron]}]
  set half [expr {$depth / 2}]
  set bands {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set macro [$iterm getInst]
      if {![[$macro getMaster] isBlock]} {
        continue
      }
      set outline [$macro getBBox]
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set edges [list \
        [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $depth}] [expr {$y - $half}] [$outline xMin] [expr {$y + $half}]] \
        [list [expr {[$outline xMax] - $x}] [$outline xMax] [expr {$y - $half}] [expr {[$outline xMax] + $depth}] [expr {$y + $half}]] \
        [list [expr {$y - [$outline yMin]}] [expr {$x - $half}] [expr {[$outline yMin] - $depth}] [expr {$x + $half}] [$outline yMin]] \
        [list [expr {[$outline yMax] - $y}] [expr {$x - $half}] [$outline yMax] [expr {$x + $half}] [expr {[$outline yMax] + $depth}]]]
      lappend bands [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 end]
    }
  }
  foreach band $bands {
    lassign $band x0 y0 x1 y1
    lappend ::eco_keepout_blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach band $bands {
      lassign $band x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend ::eco_keepout_cells [list $inst [$inst isDoNotTouch] [$inst getPlacementStatus]]
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus FIRM
        }
        break
      }
    }
  }
  puts "ECO keep-out: [llength $bands] bands in front of the macro pins of [llength $names] cut nets,\
    [llength $::eco_keepout_cells] cells held"
}

proc eco_keepout_end {} {
  foreach entry $::eco_keepout_cells {
    lassign $entry inst touch status
    $inst setDoNotTouch $touch
    $inst setPlacementStatus $status
  }
  foreach blockage $::eco_keepout_blockages {
    odb::dbBlockage_destroy $blockage
  }
  set ::eco_keepout_cells {}
  set ::eco_keepout_blockages {}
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

# Repair around nets that stop the resizer
# In gcd's second round, repair_timing stopped with RSZ-0074 (found route to
# 2 pins, expected 4) on 11 nets that the first round had changed, and each
# stopped it again after it was routed globally anew. On the chip,
# repair_design stops with RSZ-3006 on a net whose loads include a hold cell,
# which is dont_touch in the design session. Such a net is made dont_touch
# with its cells for the rest of the repair, which then runs again. After 20 stops, or any other stop, the repair ends with a warning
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
    if {[regexp {RSZ-0074\] .* net '([^']+)'} $log -> name]
        || [regexp {RSZ-3006\] Failed to insert buffer before loads for net (\S+)} $log -> name]} {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
      }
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
    utl::warn FLW 91 "ECO repair: net $name and its cells left alone after the stop, repair run again"
  }
  foreach object $held {
    $object setDoNotTouch 0
  }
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
