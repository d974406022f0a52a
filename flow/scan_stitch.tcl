# Scan chains stitched by location: eight chains, two a clock group

source [file join $::env(FLOW_DIR) setup.tcl]

set block [ecr_block]
set db [ord::get_db]

# Test clock group of each root mux in the clock hub
set group_of_mux {u_mux_g0 0 u_mux_ing 1 u_mux_g1 1 u_mux_spi 1 u_mux_g2 2 u_mux_g3 3 u_mux_div2 3}

# Walk up a flop's clock net through buffers, inverters and clock gates to
# its root mux. The branch is the first gate or mux met, with the number of
# inversions, so flops on one branch see the same clock edge.
proc clock_root {inst group_of_mux} {
  set net [[$inst findITerm CLK] getNet]
  set branch ""
  set inversions 0
  while {$net != "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    set name [$driver getName]
    if {[regexp {\.(u_mux_[a-z0-9]+)\.u_cell$} $name -> mux] && [dict exists $group_of_mux $mux]} {
      if {$branch == ""} {
        set branch $name
      }
      return [list [dict get $group_of_mux $mux] "$branch/$inversions"]
    }
    if {[string match sg13g2_slgcp* $master]} {
      if {$branch == ""} {
        set branch $name
      }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_inv* $master]} {
      incr inversions
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bank rows, bottom up, from the macro placement
set rows {}
foreach bank [ecr_find_insts RM_IHPSG13_1P_512x64* *u_bank*] {
  set box [$bank getBBox]
  dict set rows [$box yMin] [$box yMax]
}
set rows [lsort -integer -index 0 [lmap {bottom top} $rows {list $bottom $top}]]
if {[llength $rows] < 2} {
  utl::error FLW 31 "Expected at least two rows of bank macros, found [llength $rows]"
}

# Regions between the rows, south first. A region runs across the whole
# core, east column included, and the border between two regions is the
# middle of the bank row between them.
set borders {}
set middles {}
for {set row 1} {$row < [llength $rows]} {incr row} {
  lappend middles [expr {([lindex $rows $row-1 1] + [lindex $rows $row 0]) / 2}]
  if {$row < [llength $rows] - 1} {
    lappend borders [expr {([lindex $rows $row 0] + [lindex $rows $row 1]) / 2}]
  }
}

# Scan flops by group and branch
# The egress divider stays out of the chains. Its clock is tapped early on
# purpose (flow/cts_taps.tcl), which put it 1.361 ns from the scan_clk3
# mean in shift on release 1.1, and sign-off holds every register that a
# pad reaches to 0.6 ns. Its scan enable is therefore tied low instead of
# taking scan_en, and its scan input takes its own D. The RTL holds it in
# reset in scan mode, so no other pad path ends at it either.
set flops_by_group {}
set no_root {}
set unchained 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match u_core.u_clock_hub.div2_q* [$inst getName]]} {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] u_core.u_clock_hub.div2_enable_tie]
    set tie_net [odb::dbNet_create $block u_core.u_clock_hub.div2_enable_low]
    $tie setLocation {*}[centre $inst]
    $tie setPlacementStatus PLACED
    [$tie findITerm L_LO] connect $tie_net
    [$inst findITerm SCE] disconnect
    [$inst findITerm SCE] connect $tie_net
    [$inst findITerm SCD] connect [[$inst findITerm D] getNet]
    incr unchained
    continue
  }
  set root [clock_root $inst $group_of_mux]
  if {$root == {}} {
    lappend no_root [$inst getName]
    continue
  }
  lassign $root group branch
  dict lappend flops_by_group $group [list $branch $inst]
}
if {[llength $no_root] > 0} {
  utl::error FLW 30 "Scan flops with no root clock mux: [lrange $no_root 0 9]"
}
if {$unchained != 1} {
  utl::error FLW 33 "Expected the egress divider as the one scan flop outside the chains, found $unchained"
}

# The decoded scan mode, as the group 2 root mux sees it
set scan_mode [[[$block findInst u_core.u_clock_hub.u_mux_g2.u_cell] findITerm S] getNet]
set tiehi [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set mux_master [$db findMaster sg13g2_mux2_1]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-6s %-8s %-8s %s" chain group flops latches "first / last"]

set core_west [[$block getCoreArea] xMin]
set column_width [ecr_dbu 60]
set reach [ecr_dbu 200]

foreach group {0 1 2 3} {
  set members [dict get $flops_by_group $group]

  # Tour parts in 60 um columns. The south region is a single pass from
  # west to east. Every other region is a U, west along its lower half and
  # back east along its upper half. Parts then meet only in the east column
  # or at the west end of a region, so no link has to go round a strip.
  set keyed {}
  foreach member $members {
    lassign $member branch inst
    lassign [centre $inst] x y
    set region 0
    foreach border $borders {
      if {$y >= $border} {
        incr region
      }
    }
    set column [expr {($x - $core_west) / $column_width}]
    if {$region == 0} {
      set part 0
    } elseif {$y < [lindex $middles $region]} {
      set part [expr {2 * $region - 1}]
      set column [expr {-$column}]
    } else {
      set part [expr {2 * $region}]
    }
    lappend keyed [list $part $column $x $y $branch $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  # Each column from the end nearer the previous flop
  set sequence {}
  set previous_y [lindex $keyed 0 3]
  set start 0
  while {$start < [llength $keyed]} {
    lassign [lindex $keyed $start] part column
    set end $start
    while {$end + 1 < [llength $keyed] && [lindex $keyed $end+1 0] == $part
           && [lindex $keyed $end+1 1] == $column} {
      incr end
    }
    set stack [lsort -integer -index 3 [lrange $keyed $start $end]]
    if {abs($previous_y - [lindex $stack 0 3]) > abs($previous_y - [lindex $stack end 3])} {
      set stack [lreverse $stack]
    }
    foreach item $stack {
      lappend sequence [lreplace $item 1 1]
    }
    set previous_y [lindex $sequence end 2]
    set start [expr {$end + 1}]
  }

  # Walk the tour, but stay on the current branch while its next flop is in
  # the same part and within reach of the first flop not yet taken. Branches
  # sharing an area then take turns, which bounds both the jump back to the
  # others and the number of lockup latches.
  set positions {}
  set next_of {}
  set index 0
  foreach item $sequence {
    dict lappend positions [lindex $item 3] $index
    dict set next_of [lindex $item 3] 0
    incr index
  }
  set taken [lrepeat [llength $sequence] 0]
  set ordered {}
  set first 0
  set branch ""
  while {1} {
    while {$first < [llength $sequence] && [lindex $taken $first]} {
      incr first
    }
    if {$first == [llength $sequence]} {
      break
    }
    set pick $first
    if {$branch != "" && [dict get $next_of $branch] < [llength [dict get $positions $branch]]} {
      set candidate [lindex [dict get $positions $branch] [dict get $next_of $branch]]
      lassign [lindex $sequence $first] first_part first_x first_y
      lassign [lindex $sequence $candidate] candidate_part candidate_x candidate_y
      if {$candidate_part == $first_part
          && abs($candidate_x - $first_x) + abs($candidate_y - $first_y) <= $reach} {
        set pick $candidate
      }
    }
    set branch [lindex $sequence $pick 3]
    dict incr next_of $branch
    lset taken $pick 1
    lappend ordered [lindex $sequence $pick]
  }

  # A synchronizer's first stage must be followed by a flop of its own
  # branch, so that no lockup latch follows it and no chain ends on it. One
  # that is not is moved just ahead of the nearest other flop of its branch.
  set moved 1
  while {$moved} {
    set moved 0
    for {set index 0} {$index < [llength $ordered]} {incr index} {
      lassign [lindex $ordered $index] part x y branch inst
      if {![string match *sync_stage1* [$inst getName]]
          || ($index + 1 < [llength $ordered] && [lindex $ordered $index+1 3] == $branch)} {
        continue
      }
      set target -1
      set nearest 0
      set position 0
      foreach other $ordered {
        lassign $other other_part other_x other_y other_branch other_inst
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$other_branch == $branch && ![string match *sync_stage1* [$other_inst getName]]
            && ($target < 0 || $distance < $nearest)} {
          set target $position
          set nearest $distance
        }
        incr position
      }
      if {$target < 0} {
        utl::error FLW 32 "[$inst getName] has no flop of its own clock branch to precede"
      }
      set member [lindex $ordered $index]
      set ordered [lreplace $ordered $index $index]
      if {$target > $index} {
        incr target -1
      }
      set ordered [linsert $ordered $target $member]
      set moved 1
      break
    }
  }

  # Two chains of equal length, split past any first stage
  set half [expr {([llength $ordered] + 1) / 2}]
  while {[string match *sync_stage1* [[lindex $ordered $half-1 4] getName]]} {
    incr half
  }
  foreach chain [list [expr {2 * $group}] [expr {2 * $group + 1}]] \
      flops [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]] {

    set scan_in [[[$block findInst u_pad_ing_data_$chain] findITerm p2c] getNet]
    set previous_net $scan_in
    set previous_branch ""
    set previous_clock NULL
    set latches 0
    foreach member $flops {
      lassign [lrange $member 3 4] branch inst
      # Lockup latch where the chain moves to another clock branch
      if {$previous_branch != "" && $branch != $previous_branch} {
        set name "u_core.scan_lockup_${chain}_$latches"
        set latch [odb::dbInst_create $block $latch_master $name]
        set tie [odb::dbInst_create $block $tiehi "${name}_tie"]
        set tie_net [odb::dbNet_create $block "${name}_reset_n"]
        set latch_net [odb::dbNet_create $block "${name}_q"]
        foreach cell [list $latch $tie] {
          $cell setLocation {*}[centre $inst]
          $cell setPlacementStatus PLACED
        }
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect $previous_clock
        [$latch findITerm Q] connect $latch_net
        set previous_net $latch_net
        incr latches
      }
      [$inst findITerm SCD] connect $previous_net
      set previous_net [[$inst findITerm Q] getNet]
      if {$previous_net == "NULL"} {
        set previous_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm Q] connect $previous_net
      }
      set previous_branch $branch
      set previous_clock [[$inst findITerm CLK] getNet]
    }

    # Scan out: a mux in front of the egress pad selects the chain in scan mode
    set pad_pin [[$block findInst u_pad_eg_data_$chain] findITerm c2p]
    set functional [$pad_pin getNet]
    set mux [odb::dbInst_create $block $mux_master "u_core.scan_out_mux_$chain"]
    set out_net [odb::dbNet_create $block "u_core.scan_out_pad_$chain"]
    $pad_pin disconnect
    $pad_pin connect $out_net
    [$mux findITerm A0] connect $functional
    [$mux findITerm A1] connect $previous_net
    [$mux findITerm S] connect $scan_mode
    [$mux findITerm X] connect $out_net
    $mux setLocation {*}[centre [lindex $flops end 4]]
    $mux setPlacementStatus PLACED

    puts $report [format "%-6d %-6d %-8d %-8d %s / %s" $chain $group [llength $flops] $latches \
      [[lindex $flops 0 4] getName] [[lindex $flops end 4] getName]]
  }
}
close $report
global_connect
