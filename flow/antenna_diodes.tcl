# Diodes of fenced gates brought into the gate's own fence

# The channel and mouth fences are inclusive regions, so the legalizer in
# repair_antennas keeps every diode out of them. On route-8 the diodes of
# gates in the pair mouths sat 46 to 52 um from their gate (median, 126 um
# at most) against 6 um elsewhere, and each one needed a wire of its own
# across the mouth. Such a diode joins the gate's group at the gate and is
# legalized there. At global route its net is routed again; after detailed
# routing the next detailed_route of the round reroutes it.

# New diodes whose nearest gate lies in a fence, as pairs of diode and gate
proc ecr_fenced_diodes {names_before} {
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
  return $diodes
}

# A diode that already lies in its gate's fence only joins the group, so
# that a later legalization keeps it there. The others move to their gate
# and are legalized. Returns the number moved.
proc ecr_place_diodes_in_fences {diodes} {
  set moved 0
  foreach {diode gate} $diodes {
    set group [$gate getGroup]
    set box [$diode getBBox]
    set inside 0
    foreach boundary [[$group getRegion] getBoundaries] {
      if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
          [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
        set inside 1
      }
    }
    $group addInst $diode
    if {!$inside} {
      $diode setLocation {*}[$gate getLocation]
      incr moved
    }
  }
  if {$moved > 0} {
    detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  }
  return $moved
}

# At global route
proc ecr_diodes_into_fences {names_before} {
  set diodes [ecr_fenced_diodes $names_before]
  if {[llength $diodes] == 0} {
    return 0
  }
  global_route -start_incremental
  ecr_place_diodes_in_fences $diodes
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_diodes.rpt
  utl::info FLW 85 "Diodes brought into their gate's fence: [expr {[llength $diodes] / 2}]"
  return [expr {[llength $diodes] / 2}]
}
