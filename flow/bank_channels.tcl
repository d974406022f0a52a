# Bank channel logic into the channels, in front of each bank's pins

source [file join $::env(FLOW_DIR) setup.tcl]
source [file join $::env(FLOW_DIR) spread_columns.tcl]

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

# Strip depth and front band from the flow settings
set strip_density $::env(CHANNEL_STRIP_DENSITY)
set band_rows [expr {int(round($::env(CHANNEL_BAND_DEPTH) / $row_height))}]
lassign [ecr_core_box] core_llx core_lly
set banks [ecr_find_insts RM_IHPSG13_1P_512x64* *u_bank*]

foreach bank $banks {
  set index [ecr_trailing_index $bank]
  if {![dict exists $channel_cells $index]} {
    utl::error FLW 41 "No channel logic found for bank $index"
  }
  set cells [dict get $channel_cells $index]

  # Read registers and the gates that clock them
  set registers {}
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[dict exists $owner $inst] && [dict get $owner $inst] == $index
          && [[$inst getMaster] isSequential] && [[$term getMTerm] getName] eq "D"} {
        lappend registers $inst
      }
    }
  }
  set registers [lsort -unique $registers]
  set clock_cells {}
  foreach register $registers {
    set net [[$register findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach term [$net getITerms] {
      set driver [$term getInst]
      if {[$term isOutputSignal] && [dict exists $owner $driver] && [dict get $owner $driver] == $index} {
        dict lappend clock_cells $driver $register
      }
    }
  }
  if {[llength $registers] == 0} {
    utl::error FLW 45 "No read registers found on the outputs of bank $index"
  }
  set band_cells [concat $registers [dict keys $clock_cells]]
  set rear_cells [lmap cell $cells {expr {$cell in $band_cells ? [continue] : $cell}}]

  # Strip deep enough for the cells at the strip density
  set area 0.0
  foreach cell $cells {
    set master [$cell getMaster]
    set area [expr {$area + [ecr_microns [$master getWidth]] * [ecr_microns [$master getHeight]]}]
  }
  set box [$bank getBBox]
  set llx [ecr_microns [$box xMin]]
  set urx [ecr_microns [$box xMax]]
  set strip_rows [expr {max($band_rows + 2, int(ceil($area / ($strip_density * ($urx - $llx)) / $row_height)))}]

  # Facing bank across the channel, and the row edge next to the keep-out
  set facing ""
  foreach other $banks {
    set other_box [$other getBBox]
    if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} {
      continue
    }
    if {[$bank getOrient] eq "R0" && [$other_box yMax] <= [$box yMin]} {
      set gap [ecr_microns [expr {[$box yMin] - [$other_box yMax]}]]
    } elseif {[$bank getOrient] ne "R0" && [$other_box yMin] >= [$box yMax]} {
      set gap [ecr_microns [expr {[$other_box yMin] - [$box yMax]}]]
    } else {
      continue
    }
    if {$facing eq "" || $gap < $facing} {
      set facing $gap
    }
  }
  if {$facing eq ""} {
    utl::error FLW 46 "No bank faces bank $index across its channel"
  }
  set limit_rows [expr {int(floor(($facing - 2.0 * $halo) / 2.0 / $row_height))}]
  if {$strip_rows > $limit_rows} {
    utl::warn FLW 47 "Bank $index: strip of $strip_rows rows cut to the $limit_rows that half the channel holds"
    set strip_rows $limit_rows
  }
  if {[$bank getOrient] eq "R0"} {
    set edge [expr {$core_lly + $row_height * floor(([ecr_microns [$box yMin]] - $halo - $core_lly) / $row_height)}]
    set step -1
  } else {
    set edge [expr {$core_lly + $row_height * ceil(([ecr_microns [$box yMax]] + $halo - $core_lly) / $row_height)}]
    set step 1
  }
  set band_far [expr {$edge + $step * $band_rows * $row_height}]
  set strip_far [expr {$edge + $step * $strip_rows * $row_height}]

  # Cells on a macro pin go straight below or above it. In the first routed
  # layouts global placement had pulled the read registers towards the
  # east column, and their DOUT wires ran along the channel where the
  # crossbar needs the horizontal tracks (global route overflow at bank 0).
  # Clock and enable nets that reach many cells are left out, since they
  # would stack every flop of the channel at one pin.
  set pin_x {}
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x
    if {!$found || [llength [$net getITerms]] > 8} {
      continue
    }
    foreach term [$net getITerms] {
      dict lappend pin_x [$term getInst] $x
    }
  }
  set x_of {}
  dict for {cell xs} $pin_x {
    dict set x_of $cell [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  }

  # Front band: read registers only, every other row, on their DOUT pins
  # The crossbar's pins take most Metal2 and Metal3 tracks in the band
  # next to the keep-out, so we keep it at about 30% density. The
  # legalizer treats a partial placement blockage as a full one and would
  # empty the band, so the band is a fence of its own with the registers
  # laid out here, the k-th register from the west on row 2 (k mod 4).
  # The fence snaps its box inwards to rows, so each box is given a hair
  # wide to land exactly on the rows computed here.
  set tolerance 0.01
  ecr_fence bank${index}_band $llx [expr {min($edge, $band_far) - $tolerance}] \
    $urx [expr {max($edge, $band_far) + $tolerance}] $band_cells
  set lanes [expr {$band_rows / 2}]
  set ordered [lsort -integer -index 1 [lmap register $registers {
    expr {[dict exists $x_of $register] ? [list $register [dict get $x_of $register]] : [continue]}
  }]]
  set count 0
  foreach entry $ordered {
    lassign $entry register pin
    set row [expr {2 * ($count % $lanes)}]
    set width [[$register getMaster] getWidth]
    set x [expr {$pin - $width / 2}]
    set x [expr {min(max($x, [ecr_dbu $llx]), [ecr_dbu $urx] - $width)}]
    $register setLocation $x [ecr_dbu [expr {$step < 0 ? $edge - ($row + 1) * $row_height : $edge + $row * $row_height}]]
    incr count
  }
  dict for {gate loads} $clock_cells {
    set xs [lmap load $loads {lindex [$load getLocation] 0}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    $gate setLocation $x [ecr_dbu [expr {$step < 0 ? $edge - 2 * $row_height : $edge + $row_height}]]
  }

  # Rear of the strip: BIST stage, compare, ties and buffers
  # The fence would clamp the cells onto its edges, and the address and
  # control pins crowd the middle of the bank, where legalization packs
  # cells solid (route-8 had bins of 100% in every strip). So the cells are
  # dealt out in their order instead, by area into columns of about 25 um
  # by pin or placed x, and within a column by area in the order of their
  # distance from the pins.
  set rear [lmap cell $rear_cells {
    set master [$cell getMaster]
    list $cell [expr {[dict exists $x_of $cell] ? [dict get $x_of $cell] : [lindex [$cell getLocation] 0]}] \
      [expr {abs([ecr_microns [lindex [$cell getLocation] 1]] - $edge)}] \
      [expr {[ecr_microns [$master getWidth]] * [ecr_microns [$master getHeight]]}]
  }]
  set near [expr {min($band_far, $strip_far)}]
  set far [expr {max($band_far, $strip_far)}]
  ecr_fence bank${index}_channel $llx [expr {$near - $tolerance}] $urx [expr {$far + $tolerance}] $rear_cells
  set span [expr {$far - $near}]
  ecr_spread_columns $rear $llx $urx $band_far [expr {$step < 0 ? -$span : $span}]
  utl::info FLW 40 "Bank $index: [llength $band_cells] cells in the [format %.1f [expr {$band_rows * $row_height}]] um band,\
    [llength $rear_cells] behind it, strip [format %.1f [expr {$strip_rows * $row_height}]] um deep"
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
