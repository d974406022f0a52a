# Bank channel logic into the channels, in front of each bank's pins

source [file join $::env(FLOW_DIR) setup.tcl]

# Each bank's channel logic (access and read registers) must sit within
# reach of the macro pins, because the read path has only about 1.3 ns after
# the 6.48 ns clock-to-output. The global placer cannot hold them there:
# with regions set before it, it counts every fixed cell into each region
# and diverges (GPL-0304). So after global placement we move the cells into
# a strip along the pin edge, and fence them there for legalization.
set block [ecr_block]
set halo 10.0
set row_height 3.78

set channel_cells {}
set owner {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {g_bank\[(\d+)\]\.u_channel\.} $name -> index]
      || [regexp {^u_core\.u_bank(\d+)\.} $name -> index]} {
    if {[[$inst getMaster] getType] eq "CORE"} {
      dict lappend channel_cells $index $inst
      dict set owner $inst $index
    }
  }
}

# Gates that synthesis flattened out of the channel module keep no name
# from it. A gate whose output drives only one channel's cells joins that
# channel, and the rounds repeat until none is left. That brings in the
# muxes in front of the channel registers and, a level a round, the
# compare trees, while logic shared by several channels stays outside.
# Registers never join: the per-bank request registers of the sorter and
# the drain drive a single channel too, and must stay in the east column.
set joined 1
for {set round 0} {$round < 12 && $joined > 0} {incr round} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[dict exists $owner $inst] || [[$inst getMaster] getType] ne "CORE" || [[$inst getMaster] isSequential]} {
      continue
    }
    set channel ""
    set foreign 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        continue
      }
      set terms [$net getITerms]
      if {[llength $terms] > 24} {
        continue
      }
      foreach term $terms {
        set other [$term getInst]
        if {$other eq $inst} {
          continue
        }
        if {![dict exists $owner $other]} {
          set foreign 1
          break
        }
        if {$channel eq ""} {
          set channel [dict get $owner $other]
        } elseif {$channel != [dict get $owner $other]} {
          set foreign 1
          break
        }
      }
      if {$foreign || [llength [$net getBTerms]] > 0} {
        set foreign 1
        break
      }
    }
    if {!$foreign && $channel ne ""} {
      dict lappend channel_cells $channel $inst
      dict set owner $inst $channel
      incr joined
    }
  }
  utl::info FLW 42 "Channel gates found by connectivity, round $round: $joined"
}

foreach bank [ecr_find_insts RM_IHPSG13_1P_512x64* *u_bank*] {
  set index [ecr_trailing_index $bank]
  if {![dict exists $channel_cells $index]} {
    utl::error FLW 41 "No channel logic found for bank $index"
  }
  set cells [dict get $channel_cells $index]

  # Strip deep enough for the cells at half density
  set area 0.0
  foreach cell $cells {
    set master [$cell getMaster]
    set area [expr {$area + [ecr_microns [$master getWidth]] * [ecr_microns [$master getHeight]]}]
  }
  set box [$bank getBBox]
  set llx [ecr_microns [$box xMin]]
  set urx [ecr_microns [$box xMax]]
  set depth [expr {$row_height * ceil(max(20.0, 2.0 * $area / ($urx - $llx)) / $row_height)}]
  if {[$bank getOrient] == "R0"} {
    set ury [expr {[ecr_microns [$box yMin]] - $halo}]
    set lly [expr {$ury - $depth}]
  } else {
    set lly [expr {[ecr_microns [$box yMax]] + $halo}]
    set ury [expr {$lly + $depth}]
  }


  # Cells on a macro pin go straight below or above it. In the first routed
  # layouts global placement had pulled the read registers towards the
  # east column, and their DOUT wires ran along the channel where the
  # crossbar needs the horizontal tracks (global route overflow at bank 0).
  set pin_x {}
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x
    if {!$found} {
      continue
    }
    foreach term [$net getITerms] {
      dict lappend pin_x [$term getInst] $x
    }
  }

  # Keep each other cell's x, clamped to the bank, and bring y into the strip
  set x_of {}
  dict for {cell xs} $pin_x {
    dict set x_of $cell [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  }
  ecr_fence bank${index}_channel $llx $lly $urx $ury $cells $x_of
  utl::info FLW 40 "Bank $index: [llength $cells] channel cells in a [format %.1f $depth] um strip"
}

# FIFO and directory wrappers
# Their MBIST stages and compares sit along the pin edge, below the macro,
# so that the read data and the BIST inputs stay short.
foreach {wrapper macro_pattern} {u_fifo RM_IHPSG13_2P_256x32* u_dir RM_IHPSG13_2P_512x16*} {
  set macro [lindex [ecr_find_insts $macro_pattern] 0]
  set cells {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match u_core.${wrapper}.* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
      lappend cells $inst
      set master [$inst getMaster]
      set area [expr {$area + [ecr_microns [$master getWidth]] * [ecr_microns [$master getHeight]]}]
    }
  }
  if {[llength $cells] == 0} {
    utl::info FLW 43 "No wrapper cells under $wrapper"
    continue
  }
  set box [$macro getBBox]
  set llx [ecr_microns [$box xMin]]
  set urx [ecr_microns [$box xMax]]
  set depth [expr {$row_height * ceil(max(15.0, 2.0 * $area / ($urx - $llx)) / $row_height)}]
  set ury [expr {[ecr_microns [$box yMin]] - $halo}]
  set lly [expr {$ury - $depth}]
  ecr_fence ${wrapper}_pins $llx $lly $urx $ury $cells
  utl::info FLW 44 "$wrapper: [llength $cells] wrapper cells in a [format %.1f $depth] um strip"
}
