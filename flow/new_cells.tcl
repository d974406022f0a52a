# New cells of a repair session

# Legalization of new and resized cells
# Every cell that kept its master is LOCKED while the legalizer runs and
# PLACED again after it, so routed cells stay where they are. At global
# route this also keeps the legalizer from pushing a channel's own cells
# out of its crowded middle rows across a bank, where their nets would
# cross the bank on TopMetal1 and come down through its pin band.
proc ecr_legalize_new_cells {masters_before} {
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

proc ecr_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# New cells into the fence of their driver
# The channel and mouth fences are inclusive, so the legalizer moves a new
# cell that joins no group out of them, up to a few hundred micrometres
# round the strips. A new cell whose input is driven from a fence, or whose
# loads all lie in one fence, joins that fence (a band's cells join its
# channel) at the middle of those pins.
#
# With a reach in micrometres, as at global route, a cell joins only the
# fence of its loads, only when repair placed it within that reach of the
# fence, and it keeps its place. Those sessions add far more cells: behind
# a fenced driver they are mostly large buffers on nets that leave the
# fence, and a slew buffer moved onto its loads leaves its input net as
# long as before, so every later session buffered the same nets again.
proc ecr_fence_new_cells {masters_before {reach ""}} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {[dict exists $masters_before [$inst getName]] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set inputs {}
    set loads {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
          lappend inputs [$driver getInst]
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend loads [$load getInst]
          }
        }
      }
    }
    set group NULL
    set pins {}
    if {$reach ne ""} {
      set inputs {}
    }
    foreach cell $inputs {
      if {[$cell getGroup] ne "NULL"} {
        set group [$cell getGroup]
        set pins [list $cell]
        break
      }
    }
    if {$group eq "NULL" && [llength $loads] > 0} {
      set names {}
      foreach cell $loads {
        set load_group [$cell getGroup]
        dict set names [expr {$load_group eq "NULL" ? "" : [regsub {_band$} [$load_group getName] _channel]}] 1
      }
      set name [lindex [dict keys $names] 0]
      if {[dict size $names] == 1 && $name ne ""} {
        set group [$block findGroup $name]
        set pins $loads
      }
    }
    if {$group eq "NULL"} {
      continue
    }
    set group [$block findGroup [regsub {_band$} [$group getName] _channel]]
    if {$group eq "NULL"} {
      continue
    }
    if {$reach ne ""} {
      set box [lindex [[$group getRegion] getBoundaries] 0]
      lassign [$inst getLocation] x y
      set margin [expr {$reach * [$block getDbUnitsPerMicron]}]
      if {$x < [$box xMin] - $margin || $x > [$box xMax] + $margin
          || $y < [$box yMin] - $margin || $y > [$box yMax] + $margin} {
        continue
      }
      $group addInst $inst
      incr joined
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach cell $pins {
      lassign [$cell getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $group addInst $inst
    $inst setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    incr joined
  }
  puts "New cells brought into the fence of their driver or loads: $joined"
  return $joined
}

