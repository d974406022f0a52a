# Setup guard of a hold session over every mode

# A hold session loads one mode's constraints, so repair_timing guards only
# that mode's setup, and a session of the fast corner alone guards none that
# matters: a hold cell on clk_div2 logic passes the functional mode's
# 17.392 ns and costs capture its +0.134 ns, and the ingress pointers have no
# functional setup check at all. The setup tables of every mode at the slow
# corner (flow/setup_table.tcl) give each pin's worst slack over the modes.
# The tables are timed again after every hold session that added cells, so
# they carry the delay that earlier sessions put in.
#
# An endpoint is left out of the session when that slack cannot pay for the
# hold cells its miss needs. A cell output is left out when it cannot pay for
# the most cells that any endpoint behind it needs, since repair_timing may
# stack them anywhere on the path. A pin that no table lists has at least the
# tables' bound in every mode, and no more is assumed. These
# set_false_path -hold lines are repair settings of this session; no
# constraint file carries them.
#
# One sg13g2_dlygate4sd3_1, the cell that repair_timing inserts for hold,
# gives 0.29 ns at the fast corner and costs about 0.75 ns at the slow one
# (0.66 ns into 23 fF from a sharp input, with the 5% derate and some wire).
proc ecr_hold_guard {stage mode {cost 0.75} {gain 0.29}} {
  set worst {}
  set bound {}
  foreach table_mode {func mbist shift capture} {
    set file $::env(REPORTS_DIR)/setup_table_${stage}_$table_mode.txt
    if {![file exists $file]} {
      error "hold guard: no setup table $file"
    }
    set handle [open $file]
    foreach line [split [read $handle] \n] {
      if {[lindex $line 0] eq "bound"} {
        set bound [lindex $line 1]
        continue
      }
      if {[llength $line] != 3} {
        continue
      }
      lassign $line type name slack
      set key [list $type $name]
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
    close $handle
  }
  if {![string is double -strict $bound]} {
    error "hold guard: the setup tables give no bound line"
  }
  set ::ecr_setup_worst $worst
  set ::ecr_setup_bound $bound

  # Hold misses and the cells each one needs
  set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.0}]
  set ends {}
  set kept {}
  foreach pin [sta::endpoints] {
    # repair_timing never works on an endpoint marked as a clock pin, so the
    # guard leaves it alone too. ecr_output_hold repairs those pins.
    if {[sta::is_clock $pin]} {
      continue
    }
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || $hold >= $margin} {
      continue
    }
    set cells [expr {max(1, int(ceil(($margin - $hold) / $gain)))}]
    set key [list end [get_full_name $pin]]
    set slack [expr {[dict exists $worst $key] ? [dict get $worst $key] : $bound}]
    if {$slack < $cells * $cost} {
      lappend ends $pin
    } else {
      lappend kept $pin $cells
    }
  }

  # Cell outputs ahead of the kept misses
  set stacked {}
  foreach {pin cells} $kept {
    foreach fanin [get_fanin -to $pin -flat] {
      if {[get_property $fanin direction] ne "output" || [sta::is_clock $fanin]} {
        continue
      }
      set name [get_full_name $fanin]
      if {![dict exists $stacked $name] || [dict get $stacked $name] < $cells} {
        dict set stacked $name $cells
      }
    }
  }
  set outputs {}
  dict for {key slack} $worst {
    lassign $key type name
    if {$type ne "out"} {
      continue
    }
    set cells [expr {[dict exists $stacked $name] ? [dict get $stacked $name] : 1}]
    if {$slack < $cells * $cost} {
      set pin [sta::find_pin $name]
      if {$pin ne "NULL" && $pin ne ""} {
        lappend outputs $pin
      }
    }
  }
  dict for {name cells} $stacked {
    if {![dict exists $worst [list out $name]] && $bound < $cells * $cost} {
      lappend outputs [sta::find_pin $name]
    }
  }

  set targets {}
  foreach pin $ends {
    lappend targets [expr {[$pin is_top_level_port] ? [get_ports [get_full_name $pin]] : $pin}]
  }
  if {[llength $targets] > 0} {
    set_false_path -hold -to $targets
  }
  if {[llength $outputs] > 0} {
    set_false_path -hold -through $outputs
  }
  puts "Hold guard, $mode mode: [llength $ends] of [expr {[llength $ends] + [llength $kept] / 2}] hold misses\
    left out for want of setup slack in some mode, [llength $outputs] cell outputs that cannot pay for the\
    cells behind them ([dict size $stacked] ahead of the kept misses)"
}
