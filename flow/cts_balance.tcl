# Root gates, gate outputs, buffer sizes and branch delays of the built tree

set block [ord::get_db_block]

proc ::ecr_clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc ::ecr_is_clock_buffer {inst} {
  set output [$inst findITerm X]
  return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $output ne "NULL"
    && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
}

# Clock buffers below the pads, with their depth. Not every net that the
# tree builder and its repair create is marked as a clock net, so the walk
# marks them. The tree builder's dummy loads (clkload*) drive no net and are
# left out, so they keep the size it chose for them.
proc ::ecr_tree_buffers {} {
  set block [ord::get_db_block]
  set nets {}
  foreach pad {u_pad_clk u_pad_ing_clk u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi} {
    lappend nets [list [[[$block findInst $pad] findITerm p2c] getNet] 0]
  }
  set seen {}
  set buffers {}
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_slgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [list [[$inst findITerm GCLK] getNet] $depth]
      } elseif {[regexp {u_clock_hub\.u_mux_\w+\.u_cell$} $name]} {
        # The divided clock's tree keeps the tree builder's sizes: the
        # divider cannot be tapped early enough to make up for a slower one.
        if {![string match *u_mux_div2* $name]} {
          lappend nets [list [[$inst findITerm X] getNet] $depth]
        }
      } elseif {[string match sg13g2_buf_* $master] && ![string match *_logic $name]
                && ![string match *div2_side_buffer $name]} {
        set output_net [[$inst findITerm X] getNet]
        if {$output_net eq "NULL"} {
          continue
        }
        lappend nets [list $output_net [expr {$depth + 1}]]
        if {![string match u_pad_* $name]} {
          lappend buffers [list $depth $inst]
        }
      }
    }
  }
  return $buffers
}

::ecr_tree_buffers

# Root gates beside their mux
# The tree builder balanced the gates at the hub against the free registers
# across the core and put four to seven buffer levels ahead of them, which
# toggle whether the gates are open or not. Each gate within 100 um of a
# root mux, reached from it through buffers alone, is taken off the tree
# and clocked by a buffer at the mux. Its subtree gets the delay it lacks
# after the gate (branch delays below).
set root_buffers 0
set root_gates 0
foreach mux_inst [$block getInsts] {
  if {![regexp {u_clock_hub\.u_mux_(g[0-3]|ing)\.u_cell$} [$mux_inst getName] -> group]} {
    continue
  }
  set root [[$mux_inst findITerm X] getNet]
  lassign [$mux_inst getLocation] mux_x mux_y
  set gates {}
  foreach gate [ecr_find_insts sg13g2_slgcp_*] {
    lassign [$gate getLocation] x y
    if {[$gate getGroup] ne "NULL" || [ecr_microns [expr {abs($x - $mux_x) + abs($y - $mux_y)}]] > 100.0} {
      continue
    }
    set net [[$gate findITerm CLK] getNet]
    while {$net ne $root && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {![::ecr_is_clock_buffer $driver]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$net eq $root} {
      lappend gates $gate
    }
  }
  for {set first 0} {$first < [llength $gates]} {incr first 8} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] rootbuf_${group}_$root_buffers]
    set net [odb::dbNet_create $block rootbuf_net_${group}_$root_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm X] connect $net
    $buffer setLocation $mux_x [expr {$mux_y - [ecr_dbu 3.78]}]
    $buffer setPlacementStatus PLACED
    foreach gate [lrange $gates $first [expr {$first + 7}]] {
      set old [[$gate findITerm CLK] getNet]
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $net
      incr root_gates

      # Buffers left without loads
      while {$old ne "NULL" && $old ne $root && [llength [$old getITerms]] == 1 && [$old getFirstOutput] ne "NULL"} {
        set driver [[$old getFirstOutput] getInst]
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
          break
        }
        set next [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        set old $next
      }
    }
    incr root_buffers
  }
}
puts "Root gates: $root_gates clocked from $root_buffers buffers beside their mux"
estimate_parasitics -placement

# Gate outputs
# The tree builder puts the first buffer of a gated branch at the middle of
# its registers, up to 400 um from the gate in a bank channel, and the weak
# sg13g2_slgcp_1 then drove that wire with 0.9 ns of slew and 0.76 ns of
# delay, which left the channel read registers 1 ns behind their group. A
# gate whose loads lie more than 40 um away gets a buffer right beside it.
set gate_buffers 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"] {
  set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  if {$net eq ""} {
    continue
  }
  lassign [[sta::sta_to_db_inst $cell] getLocation] gate_x gate_y
  set distance 0
  set loads [get_pins -of_objects $net -filter "direction == input"]
  foreach pin $loads {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set distance [expr {max($distance, abs($x - $gate_x) + abs($y - $gate_y))}]
  }
  if {[ecr_microns $distance] <= 40.0} {
    continue
  }
  incr gate_buffers
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads \
    -location [list [ecr_microns $gate_x] [ecr_microns $gate_y]] -buffer_name gatebuf_$gate_buffers \
    -net_name gatebuf_net_$gate_buffers
}
puts "Gate outputs: $gate_buffers buffers beside their gates"
foreach net [$block getNets] {
  if {[string match gatebuf_net_* [$net getName]]} {
    $net setSigType CLOCK
  }
}
estimate_parasitics -placement

# Buffer sizes
# Every clock buffer but the trunks' is set to the smallest size whose loads
# see at most the given slew at the slow corner. replace_cell drops the
# estimated parasitics of the nets it touches, so the sizes are not timed
# one by one: a first pass predicts each size from the slew that the
# current one gives, taking the part above 30 ps as inverse to the drive,
# and later passes, each on fresh parasitics, step up the buffers that
# still miss. Sign-off's bar is 150 ps at the typical corner, which 180 ps
# at the slow one met on the tree database of placement 13.
proc ::ecr_load_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [$inst getName]/X]] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc ::ecr_size_clock_buffers {slew_limit {predict 1}} {
  estimate_parasitics -placement
  set buffers [lmap entry [::ecr_tree_buffers] {lindex $entry 1}]
  set sizes {}
  foreach inst [expr {$predict ? $buffers : {}}] {
    regexp {_(\d+)$} [[$inst getMaster] getName] -> size
    set slew [::ecr_load_slew $inst]
    set new 16
    foreach candidate {2 4 8 16} {
      if {0.03 + ($slew - 0.03) * $size / $candidate <= 0.9 * $slew_limit} {
        set new $candidate
        break
      }
    }
    lappend sizes $inst $new
  }
  foreach {inst size} $sizes {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_$size"} {
      replace_cell [get_cells [$inst getName]] sg13g2_buf_$size
    }
  }
  estimate_parasitics -placement
  for {set pass 0} {$pass < 3} {incr pass} {
    set raised {}
    foreach inst $buffers {
      regexp {_(\d+)$} [[$inst getMaster] getName] -> size
      if {$size < 16 && [::ecr_load_slew $inst] > $slew_limit} {
        lappend raised $inst [expr {2 * $size}]
      }
    }
    foreach {inst size} $raised {
      replace_cell [get_cells [$inst getName]] sg13g2_buf_$size
    }
    estimate_parasitics -placement
    if {[llength $raised] == 0} {
      break
    }
  }

  # Loads too far apart for any size
  # A buffer at sg13g2_buf_16 whose loads still see more than the limit
  # drives a wire that no size mends (a leaf of the bank hold synchronizers
  # was one). Its loads are grouped by place, within 80 um of each other,
  # and each group gets an sg13g2_buf_2 at its middle.
  set block [ord::get_db_block]
  set reach [ecr_dbu 80.0]
  foreach inst [expr {$predict ? $buffers : {}}] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_16" || [::ecr_load_slew $inst] <= $slew_limit} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list {*}[[$iterm getInst] getLocation] $iterm]
      }
    }
    set groups {}
    while {[llength $loads] > 0} {
      lassign [lindex $loads 0] first_x first_y
      set near {}
      set rest {}
      foreach load $loads {
        lassign $load x y
        if {abs($x - $first_x) + abs($y - $first_y) <= $reach} {
          lappend near $load
        } else {
          lappend rest $load
        }
      }
      lappend groups $near
      set loads $rest
    }
    if {[llength $groups] < 2} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 0]
        incr sum_y [lindex $load 1]
      }
      set name clkreach_$::ecr_reach_buffers
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType CLOCK
      foreach load $group {
        [lindex $load 2] disconnect
        [lindex $load 2] connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr ::ecr_reach_buffers
    }
  }
  estimate_parasitics -placement

  set counts {}
  foreach entry [::ecr_tree_buffers] {
    dict incr counts [[[lindex $entry 1] getMaster] getName]
  }
  puts "Clock buffer sizes at [format %.0f [expr {1000 * $slew_limit}]] ps:\
    [join [lmap {master count} [lsort -stride 2 -dictionary $counts] {list $master $count}] {, }]"
}
set ::ecr_reach_buffers 0
::ecr_size_clock_buffers 0.18
puts "Loads too far apart: $::ecr_reach_buffers buffers"

# Branch delays
# Each clock's registers are brought to a common arrival in the tree itself.
# Going down from each root, a branch whose registers lie early on average
# gets a chain of sg13g2_buf_2 in front of its first buffer, as high up as
# its latest register allows, which costs one chain for a whole subtree where
# delay at the leaves costs one for each leaf net. A chain goes on the free
# part of the tree only where no gate lies below it, so that the delay of
# a gated branch toggles only while its gate is open. The target is 0.3 ns
# before the latest register, and no register is pushed past the latest.
# Macros and lockup latches are left out; the divider is tapped early on
# purpose later on.
proc ::ecr_arrival_of_pins {clock_name} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock_name]] {
    set cell [get_cells -of_objects $pin]
    if {[string match RM_* [get_property $cell ref_name]] || [string match *u_clock_hub?div2_q* [get_full_name $cell]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set iterm [sta::sta_to_db_pin $pin]
      dict set arrivals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $arrival
    }
  }
  return $arrivals
}

# Arrival range of the registers below each net of a tree, and whether a gate lies below
proc ::ecr_subtree {net arrivals} {
  set low 1e9
  set high -1e9
  set sum 0.0
  set count 0
  set gated 0
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $arrivals $name]} {
      set arrival [dict get $arrivals $name]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
      set sum [expr {$sum + $arrival}]
      incr count
      continue
    }
    set master [[$inst getMaster] getName]
    if {[::ecr_is_clock_buffer $inst] || [string match sg13g2_slgcp_* $master]} {
      set output [expr {[string match sg13g2_slgcp_* $master] ? [$inst findITerm GCLK] : [$inst findITerm X]}]
      if {[$output getNet] eq "NULL"} {
        continue
      }
      set child [::ecr_subtree [$output getNet] $arrivals]
      lappend children $child
      lassign $child child_net child_low child_high child_sum child_count child_gated
      set low [expr {min($low, $child_low)}]
      set high [expr {max($high, $child_high)}]
      set sum [expr {$sum + $child_sum}]
      incr count $child_count
      if {$child_gated || [string match sg13g2_slgcp_* $master]} {
        set gated 1
      }
    }
  }
  return [list $net $low $high $sum $count $gated $children]
}

# A chain of sg13g2_buf_2 from a net, at one place; returns the net at its end
proc ::ecr_chain {upstream links x y} {
  set block [ord::get_db_block]
  for {set link 0} {$link < $links} {incr link} {
    set name branchdelay_$::ecr_branch_links
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set upstream $net
    incr ::ecr_branch_links
  }
  return $upstream
}

# A gate takes its chain behind it, a buffer in front of it. The branches
# below a chain are judged with the delay it will add.
proc ::ecr_delay_branches {node target latest link_delay gated_above {shift 0.0}} {
  lassign $node net low high sum count gated children
  set driver [$net getFirstOutput]
  if {$count == 0 || $driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  set kind ""
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    set kind gate
  } elseif {[::ecr_is_clock_buffer $inst]} {
    set kind buffer
  }
  set links 0
  if {$kind eq "gate" || ($kind eq "buffer" && ($gated_above || !$gated))} {
    set links [expr {min(round(($target - $sum / $count - $shift) / $link_delay),
      int(floor(($latest - $high - $shift) / $link_delay + 0.1)))}]
  }
  set branches 0
  if {$links > 0} {
    lassign [$inst getLocation] x y
    if {$kind eq "gate"} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set end [::ecr_chain $net $links $x $y]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $end
      }
    } else {
      set input [$inst findITerm A]
      set end [::ecr_chain [$input getNet] $links $x $y]
      $input disconnect
      $input connect $end
    }
    set shift [expr {$shift + $links * $link_delay}]
    set branches 1
  }
  foreach child $children {
    incr branches [::ecr_delay_branches $child $target $latest $link_delay \
      [expr {$gated_above || $kind eq "gate"}] $shift]
  }
  return $branches
}

# Delay of one link at the slow corner, the median over the chains built so far
proc ::ecr_link_delay {guess} {
  set delays {}
  foreach inst [ecr_find_insts sg13g2_buf_2 branchdelay_*] {
    set input [$inst findITerm A]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || [string match branchdelay_* [[$driver getInst] getName]]} {
      continue
    }
    # First link of a chain: walk to its end
    set start [get_property [::ecr_pin_of $input] arrival_max_rise]
    set links 0
    set link $inst
    while {$link ne ""} {
      incr links
      set output [$link findITerm X]
      set next ""
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match branchdelay_* [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} {
        break
      }
      set link $next
    }
    set end [get_property [::ecr_pin_of [$link findITerm X]] arrival_max_rise]
    lappend delays [expr {($end - $start) / $links}]
  }
  if {[llength $delays] == 0} {
    return $guess
  }
  return [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
}

proc ::ecr_pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The target and the ceiling stay those of the tree before any chain,
# since a later pass can add links but never take them out. Each pass is
# judged on legal places: the chains of the gates at the hub land up to
# tens of um apart once legalized, and their wires count.
set ::ecr_branch_links 0
set clock_roots {clk {g0 g1 g2 g3} ing_clk ing}
dict for {clock_name groups} $clock_roots {
  set arrivals [::ecr_arrival_of_pins $clock_name]
  set values [dict values $arrivals]
  set latest [tcl::mathfunc::max {*}$values]
  set target [expr {$latest - 0.3}]
  puts [format "Branch delays, %s before: mean %.3f ns, earliest %.3f, latest %.3f" $clock_name \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] $latest]
  set link_delay 0.12
  for {set pass 0} {$pass < 4} {incr pass} {
    set links_before $::ecr_branch_links
    set branches 0
    foreach group $groups {
      set mux [$block findInst u_core.u_clock_hub.u_mux_$group.u_cell]
      set tree [::ecr_subtree [[$mux findITerm X] getNet] $arrivals]
      incr branches [::ecr_delay_branches $tree $target $latest $link_delay 0]
    }
    detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
    estimate_parasitics -placement
    set link_delay [::ecr_link_delay $link_delay]
    set arrivals [::ecr_arrival_of_pins $clock_name]
    set values [dict values $arrivals]
    puts [format "Branch delays, %s pass %d: %d branches, %d links of %.3f ns, mean %.3f ns,\
      earliest %.3f, latest %.3f" $clock_name $pass $branches [expr {$::ecr_branch_links - $links_before}] \
      $link_delay [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values]]
    if {$branches == 0} {
      break
    }
  }
}

# SPI root
# In scan the SPI registers belong to group 1 through a root of their own,
# the SPI mux at the hub, whose small tree put them about 1.4 ns ahead of
# the group. Both muxes take the same trunk in scan, so the SPI branch gets
# buffers after its mux until the delay from mux to registers matches group
# 1's within 0.1 ns, a few links at a time. In functional mode that only
# delays spi_sclk.
source [file join $::env(FLOW_DIR) clock_groups.tcl]

# insert_buffer names its cell after its own counter on a net with one
# load, so a chain is built in the database directly: each link is an
# sg13g2_buf_2 at the root that takes over the root's loads
proc ::ecr_delay_link {root name net_name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

proc ::ecr_below_mux {clock_name mux group} {
  set start [get_property [get_pins -of_objects [get_cells $mux] -filter "direction == output"] arrival_max_rise]
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock_name]] {
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {$group ne "" && [::ecr_group_of [sta::sta_to_db_pin $pin]] ne $group} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count - $start}]
}

set spi_mux_name [get_full_name [get_cells -hierarchical *u_clock_hub?u_mux_spi?u_cell]]
set group1_mux_name [get_full_name [get_cells -hierarchical *u_clock_hub?u_mux_g1?u_cell]]
::ecr_group_means
set group1_below [::ecr_below_mux clk $group1_mux_name g1]
set spi_below [::ecr_below_mux spi_sclk $spi_mux_name ""]
set spi_mux [$block findInst $spi_mux_name]
set root [[$spi_mux findITerm X] getNet]
lassign [$spi_mux getLocation] x y
set spi_buffers 0
while {$spi_buffers < 20 && $spi_below < $group1_below - 0.1} {
  set links [expr {max(1, int(($group1_below - $spi_below) / 0.12))}]
  for {set link 0} {$link < $links} {incr link} {
    set root [::ecr_delay_link $root spidelay_$spi_buffers spidelay_net_$spi_buffers $x $y]
    incr spi_buffers
  }
  estimate_parasitics -placement
  set spi_below [::ecr_below_mux spi_sclk $spi_mux_name ""]
}
puts [format "SPI root: %.3f ns from mux to registers against %.3f ns in group 1, %d buffers" \
  $spi_below $group1_below $spi_buffers]

# Sizes of the new cells
# Only buffers that miss are stepped up, so that the balanced delays hold.
::ecr_size_clock_buffers 0.18 0
estimate_parasitics -placement
