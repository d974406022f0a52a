# Long clock leaves off sg13g2_buf_2

# Register clock leaves driven by sg13g2_buf_2 whose pins span more than
# limit um (half-perimeter), as {inst microns loads}
proc ::ecr_long_leaves {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  set leaves {}
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_buf_2"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span > $limit} {
      lappend leaves [list [$driver getInst] $span [expr {[llength $xs] - 1}]]
    }
  }
  return $leaves
}

set leaf_limit 200.0

# Check alone
if {[info exists ::env(CTS_LEAF_CHECK)] && $::env(CTS_LEAF_CHECK) eq "1"} {
  set left [::ecr_long_leaves $leaf_limit]
  foreach leaf [lrange [lsort -real -decreasing -index 1 $left] 0 9] {
    lassign $leaf inst span loads
    puts [format "  %-60s %6.0f um %2d loads" [$inst getName] $span $loads]
  }
  if {[llength $left] > 0} {
    error "[llength $left] clock leaves over $leaf_limit um are driven by sg13g2_buf_2"
  }
  puts "No clock leaf over $leaf_limit um is driven by sg13g2_buf_2"
  return
}

proc ::ecr_leaf_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [$inst getName]/X]] \
      -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# Step to sg13g2_buf_4
estimate_parasitics -placement
set stepped {}
foreach leaf [::ecr_long_leaves $leaf_limit] {
  lassign $leaf inst span loads
  if {![$inst isDoNotTouch]} {
    dict set stepped [$inst getName] [list $span $loads [::ecr_leaf_slew $inst]]
  }
}
foreach name [dict keys $stepped] {
  replace_cell [get_cells $name] sg13g2_buf_4
}
estimate_parasitics -placement

# Step to sg13g2_buf_8 where the tree's 180 ps still fails
set doubled 0
foreach name [dict keys $stepped] {
  if {[::ecr_leaf_slew [[ord::get_db_block] findInst $name]] > 0.18} {
    replace_cell [get_cells $name] sg13g2_buf_8
    incr doubled
  }
}
estimate_parasitics -placement

# Held drivers legalized
# After the tree stage every clock driver is FIRM and the session's own
# legalization has run, so a stepped driver is set free, legalized here
# and held again.
set held {}
foreach name [dict keys $stepped] {
  set inst [[ord::get_db_block] findInst $name]
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend held $inst
  }
}
if {[llength $held] > 0} {
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  foreach inst $held {
    $inst setPlacementStatus FIRM
  }
  estimate_parasitics -placement
}

utl::redirectFileBegin $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_leaves.rpt
puts "Clock leaves over $leaf_limit um off sg13g2_buf_2, slew at the slow corner on the placement estimate"
puts [format "%-72s %5s %5s %7s  %-12s %7s" leaf um loads before to after]
dict for {name figures} $stepped {
  lassign $figures span loads before
  set inst [[ord::get_db_block] findInst $name]
  puts [format "%-72s %5.0f %5d %7.3f  %-12s %7.3f" $name $span $loads $before [[$inst getMaster] getName] \
    [::ecr_leaf_slew $inst]]
}
utl::redirectFileEnd
puts "Clock leaves over $leaf_limit um: [dict size $stepped] stepped from sg13g2_buf_2, $doubled of them to sg13g2_buf_8"

set left [::ecr_long_leaves $leaf_limit]
if {[llength $left] > 0} {
  error "[llength $left] clock leaves over $leaf_limit um are still driven by sg13g2_buf_2"
}
