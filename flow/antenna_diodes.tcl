# Diodes of fenced gates brought into the gate's own fence

# The channel and mouth fences are inclusive regions, so the legalizer in
# repair_antennas keeps every diode out of them. On route-8 the diodes of
# gates in the pair mouths sat 46 to 52 um from their gate (median, 126 um
# at most) against 6 um elsewhere, and each one needed a wire of its own
# across the mouth. Such a diode joins the gate's group at the gate and is
# legalized there, and its net is routed again.
proc ecr_diodes_into_fences {names_before} {
  set block [ord::get_db_block]
  set diodes {}
  foreach inst [$block getInsts] {
    if {[dict exists $names_before [$inst getName]] || [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set gate NULL
    set best 0
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {![$iterm isInputSignal] || [[$other getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      lassign [$other getLocation] gate_x gate_y
      set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
      if {$gate eq "NULL" || $distance < $best} {
        set gate $other
        set best $distance
      }
    }
    if {$gate ne "NULL" && [$gate getGroup] ne "NULL"} {
      lappend diodes $inst $gate
    }
  }
  if {[llength $diodes] == 0} {
    return 0
  }

  global_route -start_incremental
  foreach {diode gate} $diodes {
    [$gate getGroup] addInst $diode
    $diode setLocation {*}[$gate getLocation]
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  global_route -end_incremental
  utl::info FLW 85 "Diodes brought into their gate's fence: [expr {[llength $diodes] / 2}]"
  return [expr {[llength $diodes] / 2}]
}
