# Slew target and cells of the repair sessions at global route and in the ECO

# No constraint sets a maximum transition, so repair_design works to
# Liberty's 2.507 ns, and a 1x buffer at 1.7 ns of slew passes it (release
# 1.2's worst setup path). The repair sessions hold core data nets to
# ::ecr_slew_target at their corner instead (doc/plan.rst derives it), and
# no repair inserts sg13g2_buf_1. The limit is set here and not
# in the SDC, so sign-off's electrical bar stays Liberty's. Pad nets keep
# their own limits: they are dont_touch during the pass at the target and
# repaired to Liberty's limits after it.
set ::ecr_slew_target 1.0

proc ecr_repair_dont_use {} {
  set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_buf_1]
}

proc ecr_pad_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isPad]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc ecr_repair_design_to_target {} {
  set held {}
  foreach net [ecr_pad_nets] {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set_max_transition $::ecr_slew_target [current_design]
  repair_design_helper
  foreach net $held {
    $net setDoNotTouch 0
  }

  # Back to Liberty's limits for the pad nets. The smaller of two limits on a
  # pin binds, so 100 ns takes the target away.
  set_max_transition 100 [current_design]
  repair_design_helper
}

# Core data pins above the target, pad nets left out
# It reads a report into a string, so it must not run inside a file redirect
# (UTL-0102).
# repair_design reads only the design's limit, and a clock's data-path limit
# keeps the clock network out of the count.
proc ecr_pins_above_target {} {
  set pad_nets {}
  foreach net [ecr_pad_nets] {
    dict set pad_nets [$net getName] 1
  }
  set_max_transition -data_path $::ecr_slew_target [all_clocks]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition -data_path 100 [all_clocks]
  set count 0
  set worst 0.0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> name slew]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [dict exists $pad_nets [get_full_name $net]]} {
      continue
    }
    incr count
    set worst [expr {max($worst, $slew)}]
  }
  return [list $count $worst]
}

# Register clock pins above 150 ps, sign-off's clock slew bar
proc ecr_clock_pin_slew {} {
  set count 0
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      continue
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew > 0.150} {
      incr count
    }
  }
  return [list $count $worst]
}
