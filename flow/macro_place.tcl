# Bank strips, FIFO and directory

source [file join $::env(FLOW_DIR) setup.tcl]

lassign [ecr_core_box] core_llx core_lly core_urx core_ury

set bank_channel 150.0
set bank_gap 10.0
set slot_width 60.0
set halo 10.0

# Banks by their index in the instance name
set banks [lsort -increasing -command ecr_by_index \
  [ecr_find_insts RM_IHPSG13_1P_512x64* *u_bank*]]
if {[llength $banks] != 8} {
  utl::error FLW 10 "Expected 8 banks, found [llength $banks]"
}
set fifo [ecr_find_insts RM_IHPSG13_2P_256x32*]
set directory [ecr_find_insts RM_IHPSG13_2P_512x16*]
if {[llength $fifo] != 1 || [llength $directory] != 1} {
  utl::error FLW 11 "Expected one FIFO and one directory macro"
}

set bank_master [[lindex $banks 0] getMaster]
set bank_width [ecr_microns [$bank_master getWidth]]
set bank_height [ecr_microns [$bank_master getHeight]]

# Snap to the site grid so the macro pins land on the Metal2 tracks
proc place_snapped {inst x y orientation} {
  set x [expr {0.48 * round($x / 0.48)}]
  set y [expr {0.42 * round($y / 0.42)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# SRAM pins sit on the bottom edge in R0. The north pair has B0 and B1
# against the top edge facing down and B2 and B3 mirrored facing up, and
# the south pair repeats that upside down, so each pair shares a channel.
# The inner rows (B2 and B3, B6 and B7) leave a slot between their banks,
# the only way from the central band into a channel other than the east
# mouths. Clock, reset, scan enable and MBIST nets of the channel cross
# there. The outer rows against the core edge keep the plain gap.
set column_x [list $core_llx [expr {$core_llx + $bank_width + $bank_gap}]]
set slot_column_x [list $core_llx [expr {$core_llx + $bank_width + $slot_width}]]
set row_y [list \
  [expr {$core_ury - $bank_height}] \
  [expr {$core_ury - 2 * $bank_height - $bank_channel}] \
  $core_lly \
  [expr {$core_lly + $bank_height + $bank_channel}]]
set row_orientation {R0 MX MX R0}
foreach inst $banks {
  set index [ecr_trailing_index $inst]
  set row [expr {$index / 2}]
  set column [expr {$index % 2}]
  if {$row == 1 || $row == 3} {
    set x [lindex $slot_column_x $column]
  } else {
    set x [lindex $column_x $column]
  }
  place_snapped $inst $x [lindex $row_y $row] [lindex $row_orientation $row]
}
set strip_end [expr {$core_llx + 2 * $bank_width + $bank_gap}]
set inner_strip_end [expr {$core_llx + 2 * $bank_width + $slot_width}]

# Central band between the backs of B2/B3 and B6/B7
set band_lly [expr {$core_lly + 2 * $bank_height + $bank_channel}]
set band_ury [expr {$core_ury - 2 * $bank_height - $bank_channel}]

# FIFO at the west end of the band, against the backs of B2 and B3, pins
# facing down to the merge logic
set fifo [lindex $fifo 0]
set fifo_height [ecr_microns [[$fifo getMaster] getHeight]]
place_snapped $fifo $core_llx [expr {$band_ury - 2 * $halo - $fifo_height}] R0

# Directory at the east end of the band, level with the channel mouths,
# pins facing down
set directory [lindex $directory 0]
set directory_width [ecr_microns [[$directory getMaster] getWidth]]
set directory_height [ecr_microns [[$directory getMaster] getHeight]]
place_snapped $directory [expr {$inner_strip_end - $directory_width}] \
  [expr {($band_lly + $band_ury - $directory_height) / 2}] R0

# Keep-outs. A hard halo round every macro keeps the pin edges clear for
# pin access. The bank channels get soft blockages: the global placer keeps
# logic out of them, while repair buffers and legalization may still use
# them. A partial blockage was tried first, and the detailed placer took it
# as a hard one and could not legalize the cells placed there.
set block [ecr_block]
foreach inst [ecr_find_insts RM_IHPSG13_*] {
  set box [$inst getBBox]
  set llx [expr {max([ecr_microns [$box xMin]] - $halo, $core_llx)}]
  set lly [expr {max([ecr_microns [$box yMin]] - $halo, $core_lly)}]
  set urx [expr {min([ecr_microns [$box xMax]] + $halo, $core_urx)}]
  set ury [expr {min([ecr_microns [$box yMax]] + $halo, $core_ury)}]
  odb::dbBlockage_create $block [ecr_dbu $llx] [ecr_dbu $lly] [ecr_dbu $urx] [ecr_dbu $ury]
}
foreach channel_lly [list [expr {$core_lly + $bank_height + $halo}] \
    [expr {$core_ury - $bank_height - $bank_channel + $halo}]] {
  set channel [odb::dbBlockage_create $block [ecr_dbu $core_llx] [ecr_dbu $channel_lly] \
    [ecr_dbu $strip_end] [ecr_dbu [expr {$channel_lly + $bank_channel - 2 * $halo}]]]
  $channel setSoft
}

# Every macro is placed and fixed above, so the flow's macro placer that
# runs next has nothing to place. Its area check stopped the netlist
# with the pair stages (MPL-0065) at every target utilization tried up to
# 0.9, although the core is about 55% used, so it is not run.
rename rtl_macro_placer {}
proc rtl_macro_placer {args} {
  utl::info FLW 12 "Macros placed by flow/macro_place.tcl, the macro placer is not run"
}
