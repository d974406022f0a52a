# Hold cells moved beside the pins they delay

source [file join $::env(FLOW_DIR) setup.tcl]

# repair_timing puts a hold buffer halfway between the driver and its
# loads, so on a long net the buffer, a small delay cell, drives half the
# wire (673 fF in signoff-3). Each new hold cell is moved onto the centre of
# its loads, so the original driver keeps the long wire and the hold cell
# drives a short one. A chain of hold cells needs one pass a cell to
# follow its last one; the legalization after this places them in rows.
# Cells with a load on a macro, a pad or a port stay where repair put
# them, because the centre would then fall inside the macro or out in the
# pad ring.
proc ecr_hold_cells_to_sinks {names_before} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]] && [string match hold* [$inst getName]]} {
      lappend cells $inst
    }
  }

  set moved {}
  set distance 0.0
  for {set pass 0} {$pass < 10} {incr pass} {
    set changes 0
    foreach inst $cells {
      set output {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      if {$output eq {} || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
        continue
      }
      set xs {}
      set ys {}
      set fixed 0
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match PAD* [$master getType]]} {
          set fixed 1
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
      if {$fixed || [llength $xs] == 0} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {round(([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [$box getDX] / 2.0)}]
      set y [expr {round(([tcl::mathop::+ {*}$ys] / double([llength $ys])) - [$box getDY] / 2.0)}]
      set core [[ord::get_db_block] getCoreArea]
      if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
        continue
      }
      lassign [$inst getLocation] x_now y_now
      set step [expr {abs($x - $x_now) + abs($y - $y_now)}]
      if {$step < [ecr_dbu 2.0]} {
        continue
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set moved [$inst getName] 1
      set distance [expr {$distance + $step}]
      incr changes
    }
    if {$changes == 0} {
      break
    }
  }
  puts "Hold cells: [llength $cells] new, [dict size $moved] moved to their loads,\
    [format %.0f [ecr_microns $distance]] um in all"
}
