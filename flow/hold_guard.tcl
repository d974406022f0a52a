# Setup guard of a hold session over every mode

# A hold session loads one mode's constraints, so repair_timing guards only
# that mode's setup, and a session of the fast corner alone guards none that
# matters: a hold cell on clk_div2 logic passes the functional mode's
# 17.392 ns and costs capture its +0.134 ns, and the ingress pointers have no
# functional setup check at all. The setup tables of every mode at the slow
# corner (flow/setup_table.tcl) give each pin's worst slack over the modes.
# An endpoint is left out of the session when that slack cannot pay for the
# hold cells its miss needs, and a cell output when it cannot pay for one. These set_false_path -hold lines are
# repair settings of this session; no constraint file carries them.
#
# One sg13g2_dlygate4sd3_1, the cell that repair_timing inserts for hold,
# gives 0.29 ns at the fast corner and costs about 0.75 ns at the slow one
# (0.66 ns into 23 fF from a sharp input, with the 5% derate and some wire).
proc ecr_hold_guard {stage mode {cost 0.75} {gain 0.29}} {
  set worst {}
  foreach table_mode {func mbist shift capture} {
    set file $::env(REPORTS_DIR)/setup_table_${stage}_$table_mode.txt
    if {![file exists $file]} {
      error "hold guard: no setup table $file"
    }
    set handle [open $file]
    foreach line [split [read $handle] \n] {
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

  set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.0}]
  set ends {}
  set outputs {}
  dict for {key slack} $worst {
    lassign $key type name
    if {$type eq "end"} {
      set object [get_pins -quiet $name]
      if {$object eq ""} {
        set object [get_ports -quiet $name]
      }
      set hold [expr {$object eq "" ? "" : [get_property $object slack_min]}]
      if {![string is double -strict $hold] || $hold >= $margin} {
        continue
      }
      set cells [expr {max(1, int(ceil(($margin - $hold) / $gain)))}]
      if {$slack < $cells * $cost} {
        lappend ends $object
      }
    } elseif {$slack < $cost} {
      lappend outputs $name
    }
  }
  if {[llength $ends] > 0} {
    set_false_path -hold -to $ends
  }
  if {[llength $outputs] > 0} {
    set_false_path -hold -through [get_pins -quiet $outputs]
  }
  puts "Hold guard, $mode mode: [llength $ends] hold misses left out for want of setup slack in some mode,\
    [llength $outputs] cell outputs under $cost ns"
}
