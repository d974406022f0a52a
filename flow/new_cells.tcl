# New cells of a repair session

# Legalization of new and resized cells
# Every cell that kept its master is LOCKED while the legalizer runs and
# PLACED again after it, so routed cells stay where they are. The global
# route sessions legalize the same way. In release 1.4 their legalizer
# pushed the channels' own fanout buffers and tie cells out of the crowded
# middle rows of the north and south channels, 173 cells over 200 um in
# the design session alone, across banks 3 and 7 into the central band.
# Their nets then crossed the bank twice on TopMetal1 and came down into
# the channel through the macro's pin band, and detailed routing stalled
# there.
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
# cell that joins no group out of them. On the release 1.3 run the first
# half's electrical repair put wire15684 behind _31253_ in bank 5's channel,
# and it was legalized 323 um away beyond bank 7's band. Routed round the
# strips, the net took 0.310 pF and func setup fell to -2.542 ns at
# bank 5's bist_fail, which no later session had timed on that wire. A new
# cell whose input is driven from a fence, or whose loads all lie in one
# fence, joins that fence (a band's cells join its channel) at the middle of
# those pins.
proc ecr_fence_new_cells {masters_before} {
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

