# One repair session of an ECO round: design, setup, resize or hold in one mode

source [file join $::env(FLOW_DIR) eco_session.tcl]
set mode $::env(SIGNOFF_MODE)
set kind $::env(REPAIR_KIND)
set round $::env(ECO_ROUND)

eco_open_session $mode
source [file join $::env(FLOW_DIR) route_layers.tcl]
source [file join $::env(FLOW_DIR) repair_target.tcl]
ecr_repair_dont_use

# The router's callbacks are on for a routed database and crash on the
# first resized cell unless an incremental route has started.
global_route -start_incremental
eco_keepout_begin
eco_parasitics

set corner [join $::env(CORNERS) _]
set stage 6_eco_${round}_$::env(REPAIR_STEP)_${mode}_${kind}_$corner
set report $::env(REPORTS_DIR)/$stage.rpt
utl::redirectFileBegin $report
puts "Round $round, mode $mode, $kind repair at the corners $::env(CORNERS), before"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "slew violations: [sta::max_slew_violation_count], capacitance violations: [sta::max_capacitance_violation_count]"
utl::redirectFileEnd

set masters_before [ecr_masters]
set cells_before [llength [[ord::get_db_block] getInsts]]

# A stop inside ecr_repair_design_to_target leaves the pad nets dont_touch
# and the slew target set, and the run after it would then skip the pad nets.
proc eco_design_repair {} {
  set pad_nets {}
  foreach net [ecr_pad_nets] {
    if {![$net isDoNotTouch]} {
      lappend pad_nets $net
    }
  }
  set failed [catch ecr_repair_design_to_target message options]
  foreach net $pad_nets {
    $net setDoNotTouch 0
  }
  set_max_transition 100 [current_design]
  return -options $options $message
}

# Electrical repair
# Hold cells and their output nets are dont_touch here, so repair_design
# neither resizes a delay cell into a buffer nor buffers its net. Their
# slew misses go to the next round's hold step.
if {$kind eq "design"} {
  set held {}
  foreach inst [eco_hold_cells] {
    set net [eco_output_net $inst]
    foreach object [list $inst $net] {
      if {$object ne "NULL" && ![$object isDoNotTouch]} {
        $object setDoNotTouch 1
        lappend held $object
      }
    }
  }
  puts "ECO design repair: [llength $held] hold cells and hold cell nets left alone"
  eco_repair eco_design_repair
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# Setup
# Cells that the previous round added on a path that lost more than 0.05 ns
# are treated first, in a session of their own ahead of the mode's setup
# step. Each one takes the smallest drive strength, its own or larger, within
# 0.01 ns of the most slack that any of them gives its worst endpoint, so a
# marginal gain does not buy a _16 cell and its hold cost. A repair_timing
# in the same session as these swaps stopped on EST-0104 (inconsistent
# parasitics state), whether the swap was replace_cell or the database's.
proc eco_endpoint {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  return $pin
}

proc eco_treat_flagged {file} {
  set handle [open $file]
  set endpoints {}
  foreach line [split [string trim [read $handle]] \n] {
    lassign $line endpoint name
    dict lappend endpoints $name $endpoint
  }
  close $handle
  set block [ord::get_db_block]
  dict for {name names} $endpoints {
    set inst [$block findInst $name]
    set pins [lmap endpoint $names {
      set pin [eco_endpoint $endpoint]
      expr {$pin eq "" ? [continue] : $pin}
    }]
    if {$inst eq "NULL" || [llength $pins] == 0 || [$inst isDoNotTouch] || [eco_is_hold_cell $inst]} {
      puts "ECO setup: flagged cell $name is gone or held, left as it is"
      continue
    }
    set from [[$inst getMaster] getName]
    set sizes [eco_drive_masters $inst]
    set slacks {}
    foreach master [lrange $sizes [lsearch -exact $sizes $from] end] {
      $inst swapMaster [[ord::get_db] findMaster $master]
      lappend slacks $master [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
    }
    set most [tcl::mathfunc::max {*}[dict values $slacks]]
    dict for {master slack} $slacks {
      if {$slack >= $most - 0.01} {
        break
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    puts [format "ECO setup: flagged cell %s %s -> %s, worst of its %d endpoints %.3f ns (%.3f ns as it was)" \
      $name $from $master [llength $pins] $slack [dict get $slacks $from]]
  }
}

if {$kind eq "flagged"} {
  eco_treat_flagged [eco_file 6_eco_round_$::env(ECO_BASE)_flagged_$mode.txt]
}

if {$kind eq "setup"} {
  eco_repair repair_timing_helper -setup
}

# Resize on the first half's extraction
# Only the cells that the round's first half added or resized may change,
# and only their masters: every other cell is dont_touch, and repair_timing
# runs with sizing as its one move.
if {$kind eq "resize"} {
  set own {}
  foreach inst [eco_round_cells] {
    dict set own [$inst getName] 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $own [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  puts "ECO resize: [dict size $own] cells of the first half may be resized"
  if {[dict size $own] > 0} {
    eco_repair repair_timing_helper -setup -sequence sizeup -skip_last_gasp -skip_pin_swap \
      -skip_gate_cloning -skip_buffer_removal
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}

# Hold
# The previous round's hold cells whose nets missed slew or capacitance at
# the re-time get a sg13g2_buf_4 behind them, because every IHP delay cell
# has the drive of a _1 cell. The setup guard of all four modes keeps new
# hold cells off pins whose slow-corner setup cannot pay for them, and the
# new cells' own nets are checked against the limits in this session.
if {$kind eq "hold"} {
  set drive_cell sg13g2_buf_4
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set drive_prefix hold_drive_${round}_$::env(REPAIR_STEP)
  proc eco_drive_hold_cell {inst} {
    global drive_cell dbu drive_prefix
    set net [eco_output_net $inst]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    lassign [$inst getLocation] x y
    set count [incr ::eco_drive_count]
    insert_buffer -buffer_cell $drive_cell -net [sta::find_net [$net getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${drive_prefix}_$count -net_name ${drive_prefix}_net_$count
    return 1
  }
  set ::eco_drive_count 0

  set weak_files [glob -nocomplain [eco_file 6_eco_round_$::env(ECO_BASE)_hold_nets_*.txt]]
  if {[llength $weak_files] > 0 && ![file exists [eco_file 6_eco_driven.txt]]} {
    set names {}
    foreach weak_file $weak_files {
      set handle [open $weak_file]
      lappend names {*}[split [string trim [read $handle]] \n]
      close $handle
    }
    set names [lsort -unique $names]
    set driven 0
    foreach name $names {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst ne "NULL" && [string match sg13g2_dlygate4sd* [[$inst getMaster] getName]]} {
        incr driven [eco_drive_hold_cell $inst]
      }
    }
    set handle [open [eco_file 6_eco_driven.txt] w]
    puts $handle "$driven of [llength $names]"
    close $handle
    puts "ECO hold: $driven of the previous round's [llength $names] hold cells with slew or capacitance misses given a $drive_cell"
  }

  source [file join $::env(FLOW_DIR) divided_hold.tcl]
  source [file join $::env(FLOW_DIR) hold_guard.tcl]
  source [file join $::env(FLOW_DIR) output_hold.tcl]
  set names_before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names_before [$inst getName] 1
  }
  ecr_hold_guard eco $mode
  eco_repair repair_timing_helper -hold
  ecr_output_hold hold_pad_eco_${round}_$::env(REPAIR_STEP)

  set weak {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $names_before [$inst getName]] && [eco_is_hold_cell $inst]} {
      set net [eco_output_net $inst]
      if {$net ne "NULL" && [eco_net_misses_limits $net]} {
        lappend weak $inst
      }
    }
  }
  set driven 0
  foreach inst $weak {
    incr driven [eco_drive_hold_cell $inst]
  }
  puts "ECO hold: $driven new hold cells over the slew or capacitance limit given a $drive_cell"
}

ecr_fence_new_cells $masters_before
ecr_legalize_new_cells $masters_before
eco_keepout_end
global_connect
set nets_routed [eco_route_changed]

# After
set cells_added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
if {$kind eq "resize" && $cells_added != 0} {
  set handle [open [eco_file 6_eco_round_$round.txt] a]
  puts $handle "note the resize session $stage changed the cell count by $cells_added"
  close $handle
}
if {$kind eq "hold" && $cells_added > 0} {
  close [open $::env(REPORTS_DIR)/setup_table_eco_stale w]
}
utl::redirectFileAppendBegin $report
puts "\nRound $round, mode $mode, $kind repair at the corners $::env(CORNERS), after"
puts "cells added: $cells_added"
puts "nets changed in the round so far: $nets_routed"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "slew violations: [sta::max_slew_violation_count], capacitance violations: [sta::max_capacitance_violation_count]"
utl::redirectFileEnd

write_db [eco_file 6_eco.odb]
