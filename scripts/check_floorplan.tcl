# Floorplan and scan targets on a placed database: openroad -exit -no_init scripts/check_floorplan.tcl

set odb_file build/flow/results/ihp-sg13g2/ecr_chip/base/3_3_place_gp.odb
if {[info exists ::env(ECR_ODB)]} {
  set odb_file $::env(ECR_ODB)
}
set config_file flow/config.mk
if {[info exists ::env(ECR_FLOW_CONFIG)]} {
  set config_file $::env(ECR_FLOW_CONFIG)
}

set failures 0
proc result {ok name text} {
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr ::failures
  }
}

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization
# Cells and macros over the core box. The 53% holds after the tree and repair, which add about 2.5 points
# to a placed design, so the band is 4 points wide on each side.
set target_pct 53.0
set tolerance_pct 4.0
set used 0.0
set core_cells 0
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER" || !([string match CORE* $type] || [string match BLOCK* $type])} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[string match CORE* $type]} {
    incr core_cells
    if {[$inst isPlaced]} {
      incr placed_cells
    }
  }
}
# The cell checks below need a placed design, and a floorplan only gets the others.
set placed [expr {$placed_cells > 0.9 * $core_cells}]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
result [expr {abs($utilization - $target_pct) <= $tolerance_pct}] utilization \
  [format "%.1f%% of a %.0f x %.0f um core (target %.0f%% +- %.0f)" $utilization \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $target_pct $tolerance_pct]

# Macros: orientation and keep-outs
# Every macro must be R0 or MX, so its Metal4 supply pins run under the horizontal Metal5 straps.
set halo_um 10.0
set halo [expr {int(round($halo_um * $dbu))}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 10}] macros "[llength $macros] macros (10 planned)"

set turned {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
result [expr {[llength $turned] == 0}] orientation \
  [expr {[llength $turned] ? "turned: [join $turned {, }]" : "every macro R0 or MX"}]

# A keep-out is a hard blockage that covers the macro and its halo, clipped to the core.
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend blockages [$blockage getBBox]
  }
}
set bare {}
foreach inst $macros {
  set box [$inst getBBox]
  set llx [expr {max([$box xMin] - $halo, [$core xMin])}]
  set lly [expr {max([$box yMin] - $halo, [$core yMin])}]
  set urx [expr {min([$box xMax] + $halo, [$core xMax])}]
  set ury [expr {min([$box yMax] + $halo, [$core yMax])}]
  set covered 0
  foreach keepout $blockages {
    if {[$keepout xMin] <= $llx && [$keepout yMin] <= $lly && [$keepout xMax] >= $urx && [$keepout yMax] >= $ury} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend bare [$inst getName]
  }
}
result [expr {[llength $bare] == 0}] keepout \
  [expr {[llength $bare] ? "no $halo_um um keep-out round: [join $bare {, }]" : "$halo_um um keep-out round every macro"}]

# No placed cell may sit inside a keep-out. Global placement still overlaps the macros near their pins,
# so cells are counted only once the placement is legal.
set intruders {}
set legal [expr {$placed && ![catch {check_placement} message]}]
if {!$legal} {
  puts "NOTE keepout_cells: placement not legal yet, cells in keep-outs not counted"
  set macros_to_clear {}
} else {
  set macros_to_clear $macros
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isCover] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros_to_clear {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo
        && [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      lappend intruders [$inst getName]
      break
    }
  }
}
if {$legal} {
  result [expr {[llength $intruders] == 0}] keepout_cells \
  [expr {[llength $intruders] ? "[llength $intruders] cells inside a keep-out, first [lindex $intruders 0]" : "no cell inside a keep-out"}]
}

# Pad sides
# Each pad is on the edge nearest its centre.
proc pad_edge {inst die} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

set expected {}
foreach name {ing_clk ing_valid} {
  dict set expected u_pad_$name west
}
for {set bit 0} {$bit < 32} {incr bit} {
  dict set expected u_pad_ing_data_$bit west
}
foreach name {eg_clk eg_valid eg_ready} {
  dict set expected u_pad_$name east
}
for {set bit 0} {$bit < 16} {incr bit} {
  dict set expected u_pad_eg_data_$bit east
}
foreach name {clk rst_n spi_sclk spi_cs_n spi_mosi spi_miso test_mode_0 test_mode_1 scan_en irq} {
  dict set expected u_pad_$name south
}
foreach edge {north east south west} {
  foreach kind {vdd vss iovdd iovss} {
    dict set expected u_pad_${kind}_$edge $edge
  }
}
dict set expected u_pad_vdd_north2 north
dict set expected u_pad_vss_north2 north

set misplaced {}
dict for {name edge} $expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend misplaced "$name missing"
  } elseif {![$inst isPlaced]} {
    lappend misplaced "$name unplaced"
  } elseif {[pad_edge $inst $die] ne $edge} {
    lappend misplaced "$name on [pad_edge $inst $die], not $edge"
  }
}
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads $inst
  }
}
foreach inst $pads {
  if {![dict exists $expected [$inst getName]]} {
    lappend misplaced "[$inst getName] not in the plan"
  }
}
result [expr {[llength $misplaced] == 0}] pad_sides \
  [expr {[llength $misplaced] ? [join $misplaced {, }] : "[llength $pads] pads on their planned edges"}]

# The four test clock pads sit side by side on the east half of the south edge.
set south {}
foreach inst $pads {
  if {[pad_edge $inst $die] eq "south"} {
    lappend south [list [[$inst getBBox] xMin] [$inst getName]]
  }
}
set south_names [lmap entry [lsort -integer -index 0 $south] {lindex $entry 1}]
set first [lsearch $south_names u_pad_clk]
set trunk [lrange $south_names $first [expr {$first + 3}]]
set wanted {u_pad_clk u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi}
set in_order [expr {$first >= 0 && $trunk eq $wanted}]
set reversed [expr {[lsearch $south_names u_pad_spi_mosi] >= 0
  && [lrange $south_names [lsearch $south_names u_pad_spi_mosi] [expr {[lsearch $south_names u_pad_spi_mosi] + 3}]] eq [lreverse $wanted]}]
result [expr {$in_order || $reversed}] test_clock_pads "south edge, west to east: [join $south_names { }]"

set west_half {}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst $pads {
  set name [$inst getName]
  if {[dict exists $expected $name] && [dict get $expected $name] eq "south"
      && ![string match u_pad_vdd* $name] && ![string match u_pad_vss* $name] && ![string match u_pad_io* $name]
      && [[$inst getBBox] xMin] < $middle} {
    lappend west_half $name
  }
}
result [expr {[llength $west_half] == 0}] south_signals \
  [expr {[llength $west_half] ? "on the west half: [join $west_half {, }]" : "south signal pads on the east half"}]

# Routing layers
# Signals route on Metal2 to TopMetal1, and the supply grid uses Metal1 rails, the Metal5 straps over the
# SRAMs and the TopMetal1 and TopMetal2 ring and mesh.
set settings {}
set config [open $config_file]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
foreach {key wanted} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER TopMetal1} {
  set value [expr {[dict exists $settings $key] ? [dict get $settings $key] : "unset"}]
  result [expr {$value eq $wanted}] [string tolower $key] "$value in $config_file ($wanted planned)"
}

set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set grid_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
set grid_layers [lsort [dict keys $grid_layers]]
set stray [lmap layer $grid_layers {expr {$layer in {Metal1 Metal5 TopMetal1 TopMetal2} ? [continue] : $layer}}]
set top_metals [expr {"TopMetal1" in $grid_layers && "TopMetal2" in $grid_layers}]
result [expr {$top_metals && [llength $stray] == 0}] grid_layers "supply wires on [join $grid_layers {, }]"

# Channel densities
# Cell area over bins, on a legal placement only, since global placement
# overlaps the fenced cells. The band in front of each bank's pins carries
# the crossbar's pin access on Metal2 and Metal3, and route-8 placed it at
# 56%, where detailed routing spent its first pass on shorts. The flow sets
# it at 30% with the read registers on alternate rows, and the limit of 35%
# leaves room for legalization. Its bins are 10 um deep, because a deeper
# bin would average one packed row against the empty rows beside it. The
# strips behind the band and the mouths are judged over bins of 50 um
# against 50%, the core's global placement target of 45% with the same
# room for legalization.
set band_limit 35.0
set region_limit 50.0
set band_depth [expr {[dict exists $settings CHANNEL_BAND_DEPTH] ? [dict get $settings CHANNEL_BAND_DEPTH] : ""}]

set cell_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type eq "CORE_SPACER" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Densest bin of a box in microns, bins at most size_x by size_y: percent x y
proc densest_bin {cell_boxes llx lly urx ury size_x size_y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set columns [expr {max(1, int(ceil(($urx - $llx) / $size_x - 1e-6)))}]
  set rows [expr {max(1, int(ceil(($ury - $lly) / $size_y - 1e-6)))}]
  set bin_x [expr {($urx - $llx) * $dbu / $columns}]
  set bin_y [expr {($ury - $lly) * $dbu / $rows}]
  set x0 [expr {$llx * $dbu}]
  set y0 [expr {$lly * $dbu}]
  set x1 [expr {$urx * $dbu}]
  set y1 [expr {$ury * $dbu}]
  set used {}
  foreach box $cell_boxes {
    lassign $box cell_llx cell_lly cell_urx cell_ury
    if {$cell_urx <= $x0 || $cell_llx >= $x1 || $cell_ury <= $y0 || $cell_lly >= $y1} {
      continue
    }
    set first_column [expr {max(0, int(($cell_llx - $x0) / $bin_x))}]
    set last_column [expr {min($columns - 1, int(($cell_urx - $x0) / $bin_x))}]
    set first_row [expr {max(0, int(($cell_lly - $y0) / $bin_y))}]
    set last_row [expr {min($rows - 1, int(($cell_ury - $y0) / $bin_y))}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
      set width [expr {min($cell_urx, $x0 + ($column + 1) * $bin_x) - max($cell_llx, $x0 + $column * $bin_x)}]
      for {set row $first_row} {$row <= $last_row} {incr row} {
        set height [expr {min($cell_ury, $y0 + ($row + 1) * $bin_y) - max($cell_lly, $y0 + $row * $bin_y)}]
        if {$width > 0 && $height > 0} {
          dict incr used "$column $row" [expr {wide($width) * wide($height)}]
        }
      }
    }
  }
  set worst {0.0 0 0}
  dict for {bin area} $used {
    lassign $bin column row
    set percent [expr {100.0 * $area / ($bin_x * $bin_y)}]
    if {$percent > [lindex $worst 0]} {
      set worst [list $percent [expr {$llx + $column * $bin_x / $dbu}] [expr {$lly + $row * $bin_y / $dbu}]]
    }
  }
  return $worst
}

proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}
set banks [lsort -command by_name [lmap inst $macros {expr {[string match *u_bank* [$inst getName]] ? $inst : [continue]}}]]
if {!$legal} {
  puts "NOTE channel_density: placement not legal yet, bank bands and fences not judged"
} elseif {$band_depth eq "" || [llength $banks] != 8} {
  result 0 band_density "CHANNEL_BAND_DEPTH [expr {$band_depth eq {} ? {unset} : $band_depth}] in $config_file,\
    [llength $banks] banks (8 planned)"
} else {
  foreach bank $banks {
    set box [$bank getBBox]
    set llx [expr {double([$box xMin]) / $dbu}]
    set urx [expr {double([$box xMax]) / $dbu}]
    if {[$bank getOrient] eq "R0"} {
      set ury [expr {double([$box yMin]) / $dbu - $halo_um}]
      set lly [expr {$ury - $band_depth}]
    } else {
      set lly [expr {double([$box yMax]) / $dbu + $halo_um}]
      set ury [expr {$lly + $band_depth}]
    }
    lassign [densest_bin $cell_boxes $llx $lly $urx $ury 50.0 10.0] percent x y
    lassign [densest_bin $cell_boxes $llx $lly $urx $ury [expr {$urx - $llx}] $band_depth] mean
    result [expr {$percent <= $band_limit}] band_density \
      [format "%s: %.0f um band at %.1f%%, densest 10 um bin %.1f%% at (%.0f, %.0f), limit %.0f%%" \
        [$bank getName] $band_depth $mean $percent $x $y $band_limit]
  }

  set fences [lmap region [$block getRegions] {
    expr {[regexp {^(bank\d+_channel|\w+_mouth)$} [$region getName]] ? $region : [continue]}
  }]
  set strips [llength [lmap region $fences {expr {[string match bank* [$region getName]] ? 1 : [continue]}}]]
  if {$strips != 8 || [llength $fences] != 10} {
    result 0 fence_density "[llength $fences] bank strip and mouth fences ($strips strips), 8 strips and 2 mouths planned"
  }
  foreach region [lsort -command by_name $fences] {
    set box [lindex [$region getBoundaries] 0]
    set llx [expr {double([$box xMin]) / $dbu}]
    set lly [expr {double([$box yMin]) / $dbu}]
    set urx [expr {double([$box xMax]) / $dbu}]
    set ury [expr {double([$box yMax]) / $dbu}]
    lassign [densest_bin $cell_boxes $llx $lly $urx $ury 50.0 50.0] percent x y
    lassign [densest_bin $cell_boxes $llx $lly $urx $ury [expr {$urx - $llx}] [expr {$ury - $lly}]] mean
    result [expr {$percent <= $region_limit}] fence_density \
      [format "%s: %.0f x %.1f um at %.1f%%, densest 50 um bin %.1f%% at (%.0f, %.0f), limit %.0f%%" \
        [$region getName] [expr {$urx - $llx}] [expr {$ury - $lly}] $mean $percent $x $y $region_limit]
  }
}

# Cells of a bank channel
# A cell outside the fences whose signal nets reach only cells of one bank
# channel (between a pair's two rows, over the four banks' width) must not
# lie beyond a bank from that channel. Each of its nets would cross the
# bank, on TopMetal1, and come down to the channel through the bank's pin
# band.
proc channel_boxes {banks} {
  set boxes {}
  foreach lower $banks {
    if {[$lower getOrient] ne "MX"} {
      continue
    }
    set bottom [[$lower getBBox] yMax]
    set top {}
    set row {}
    foreach upper $banks {
      set box [$upper getBBox]
      if {[$upper getOrient] eq "R0" && [$box yMin] > $bottom && ($top eq "" || [$box yMin] <= $top)} {
        set top [$box yMin]
      }
    }
    if {$top eq ""} {
      continue
    }
    foreach bank $banks {
      set box [$bank getBBox]
      if {[$box yMax] == $bottom || [$box yMin] == $top} {
        lappend row $bank
      }
    }
    set llx [tcl::mathfunc::min {*}[lmap bank $row {[$bank getBBox] xMin}]]
    set urx [tcl::mathfunc::max {*}[lmap bank $row {[$bank getBBox] xMax}]]
    dict set boxes "$llx $bottom $urx $top" 1
  }
  return [dict keys $boxes]
}

proc box_of_point {boxes x y} {
  foreach box $boxes {
    lassign $box llx lly urx ury
    if {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury} {
      return $box
    }
  }
  return ""
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {!$legal} {
  puts "NOTE channel_cells: placement not legal yet, not judged"
} else {
  set channels [channel_boxes $banks]
  set outside {}
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[$inst getGroup] ne "NULL" || ![string match CORE* $type]
        || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      continue
    }
    set homes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        dict set homes none 1
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $inst} {
          dict set homes [box_of_point $channels {*}[cell_centre $cell]] 1
        }
      }
    }
    set home [lindex [dict keys $homes] 0]
    if {[dict size $homes] != 1 || $home in {{} none}} {
      continue
    }
    lassign [cell_centre $inst] x y
    lassign $home llx lly urx ury
    foreach bank $banks {
      set box [$bank getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax]
          && (($y < $lly && [$box yMin] >= $y && [$box yMax] <= $lly)
              || ($y > $ury && [$box yMax] <= $y && [$box yMin] >= $ury))} {
        lappend outside [list [$inst getName] [expr {max($lly - $y, $y - $ury) / double($dbu)}]]
        break
      }
    }
  }
  set outside [lsort -real -decreasing -index 1 $outside]
  result [expr {[llength $channels] == 2 && [llength $outside] == 0}] channel_cells \
    [format "%d bank channels, %d cells beyond a bank from the channel that all their nets reach%s" [llength $channels] \
      [llength $outside] [join [lmap entry [lrange $outside 0 4] {format ", %s %.0f um" {*}$entry}] ""]]
}

# Scan chains
# Chain i starts at ing_data[i], ends at eg_data[i] and stays in group i/2. A group is found by walking
# a flop's clock back through buffers, inverters and gates to its root mux in the clock hub.
set group_of_mux {u_mux_g0 0 u_mux_ing 1 u_mux_g1 1 u_mux_spi 1 u_mux_g2 2 u_mux_g3 3 u_mux_div2 3}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_group {inst group_of_mux} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return -1
    }
    if {[regexp {(u_mux_[a-z0-9]+)[./]u_cell$} [$driver getName] -> mux] && [dict exists $group_of_mux $mux]} {
      return [dict get $group_of_mux $mux]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return -1
    }
  }
  return -1
}

# The egress divider register stays out of the chains: it is clocked early on purpose
set scan_flops {}
set left_out {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    if {[string match u_core.u_clock_hub.div2_q* [$inst getName]]} {
      lappend left_out [$inst getName]
      continue
    }
    dict set scan_flops [$inst getName] 0
  }
}
if {[dict size $scan_flops] == 0} {
  puts "NOTE chains: no scan flops in this database"
} elseif {!$placed} {
  puts "NOTE chains: [dict size $scan_flops] scan flops, stitched only after global placement"
} else {
  # Scan-out muxes: the mux2 cells whose output reaches an eg_data pad through buffers. A functional mux2
  # can sit on a chain's net too (an A1 input on a pointer's Q), and must not end the chain there.
  set scan_out_muxes {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_mux2* [[$inst getMaster] getName]]} {
      continue
    }
    set outs [list [[$inst findITerm X] getNet]]
    set hops 0
    while {[llength $outs] > 0 && $hops < 16} {
      set out [lindex $outs 0]
      set outs [lrange $outs 1 end]
      incr hops
      if {$out eq "NULL"} {
        continue
      }
      foreach sink [$out getITerms] {
        set sink_inst [$sink getInst]
        if {[string match u_pad_eg_data_* [$sink_inst getName]]} {
          dict set scan_out_muxes [$inst getName] 1
        } elseif {[$sink isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$sink_inst getMaster] getName]]} {
          lappend outs [[$sink_inst findITerm X] getNet]
        }
      }
    }
  }

  set chained 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set group [expr {$chain / 2}]
    set pad [$block findInst u_pad_ing_data_$chain]
    set net [[$pad findITerm p2c] getNet]
    set length 0
    set strays {}
    set last ""
    set ended 0
    # Follow the scan data from flop to flop, through lockup latches, to the scan-out pad. On a routed
    # database repair buffers and hold cells may sit in a link, so a net whose loads hold no scan input
    # is followed through its buffers.
    while {!$ended && $length <= [dict size $scan_flops]} {
      set next ""
      set pending [list $net]
      set seen {}
      while {[llength $pending] > 0} {
        set candidate [lindex $pending 0]
        set pending [lrange $pending 1 end]
        dict set seen $candidate 1
        set found 0
        foreach iterm [$candidate getITerms] {
          set master [[[$iterm getInst] getMaster] getName]
          set pin [[$iterm getMTerm] getName]
          if {([string match sg13g2_sdf* $master] && $pin eq "SCD") || ([string match sg13g2_dll* $master] && $pin eq "D")
              || ([dict exists $scan_out_muxes [[$iterm getInst] getName]] && $pin eq "A1")} {
            set found 1
          }
        }
        if {$found} {
          set net $candidate
          break
        }
        foreach iterm [$candidate getITerms] {
          set master [[[$iterm getInst] getMaster] getName]
          if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $master]} {
            set out [[[$iterm getInst] findITerm X] getNet]
            if {$out ne "NULL" && ![dict exists $seen $out]} {
              lappend pending $out
            }
          }
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
          set next [[$inst findITerm Q] getNet]
          incr length
          dict incr scan_flops [$inst getName]
          if {[clock_group $inst $group_of_mux] != $group} {
            lappend strays [$inst getName]
          }
          set last [$inst getName]
        } elseif {[string match sg13g2_dll* $master] && $pin eq "D"} {
          set next [[$inst findITerm Q] getNet]
        } elseif {[dict exists $scan_out_muxes [$inst getName]] && $pin eq "A1"} {
          set outs [list [[$inst findITerm X] getNet]]
          while {[llength $outs] > 0 && !$ended} {
            set out [lindex $outs 0]
            set outs [lrange $outs 1 end]
            foreach sink [$out getITerms] {
              set sink_inst [$sink getInst]
              if {[$sink_inst getName] eq "u_pad_eg_data_$chain"} {
                set ended 1
              } elseif {[$sink isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$sink_inst getMaster] getName]]} {
                lappend outs [[$sink_inst findITerm X] getNet]
              }
            }
          }
        }
      }
      if {$next eq "" || $next eq "NULL"} {
        break
      }
      set net $next
    }
    incr chained $length
    set ok [expr {$ended && $length > 0 && [llength $strays] == 0 && ![string match *sync_stage1* $last]}]
    result $ok chain_$chain \
      "group $group, $length flops, [expr {$ended ? {ends at eg_data} : {does not reach eg_data}}], [llength $strays] outside the group, last $last"
  }
  set twice [llength [lmap {name count} $scan_flops {expr {$count > 1 ? $name : [continue]}}]]
  result [expr {$chained == [dict size $scan_flops] && $twice == 0}] chains \
    "$chained of [dict size $scan_flops] scan flops in the eight chains, $twice in more than one,\
    [llength $left_out] left out (the divider register)"
}

if {$failures} {
  puts "FLOORPLAN FAIL: $failures checks failed on $odb_file"
  exit 1
}
puts "FLOORPLAN PASS on $odb_file"
