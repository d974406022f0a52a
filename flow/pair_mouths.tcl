# Per-pair copies and gates at the mouth of each strip pair's channel

source [file join $::env(FLOW_DIR) setup.tcl]
source [file join $::env(FLOW_DIR) spread_columns.tcl]

# Stage B's write copies, the second read stage and the MBIST pair stages
# drive or read the four channels of one strip pair. Global placement pulls
# them towards the middle of their loads, half way down the channel, so
# they are moved to the channel's east end, where the wires from the east
# column arrive, and fenced there for legalization. The pair clock gates
# and their enable registers stay out. A pair gate at the mouth sends the
# bank clocks east to the mouth and back down the strip: in a trial tree
# with the gates there, the latest clk registers sat 2 ns after the mean
# before balancing, and balancing then took the whole clock to 6.5 ns. The
# hub takes the pair gates with the other root gates instead.
set block [ecr_block]
set halo 10.0
set mouth_density $::env(PAIR_MOUTH_DENSITY)

foreach {side first} {north 0 south 4} {
  set cells {}
  set area 0.0
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp "^u_core\\..*$side" $name] && ![regexp {(gate_dir|gate_out|enable|read_follow)_} $name]
        && [[$inst getMaster] getType] eq "CORE" && [$inst getGroup] eq "NULL"} {
      lappend cells $inst
      set master [$inst getMaster]
      set area [expr {$area + [ecr_microns [$master getWidth]] * [ecr_microns [$master getHeight]]}]
    }
  }
  if {[llength $cells] == 0} {
    utl::error FLW 70 "No $side pair cells found"
  }

  # Channel between the pair's two bank rows, and its east end
  set east 0.0
  set tops {}
  set bottoms {}
  foreach bank [ecr_find_insts RM_IHPSG13_1P_512x64* *u_bank*] {
    set index [ecr_trailing_index $bank]
    if {$index < $first || $index > $first + 3} {
      continue
    }
    set box [$bank getBBox]
    set east [expr {max($east, [ecr_microns [$box xMax]])}]
    lappend tops [ecr_microns [$box yMax]]
    lappend bottoms [ecr_microns [$box yMin]]
  }
  set channel_lly [lindex [lsort -real $tops] 0]
  set channel_ury [lindex [lsort -real $bottoms] end]
  if {[llength $tops] != 4 || $channel_ury <= $channel_lly} {
    utl::error FLW 71 "No channel found between the $side pair's bank rows"
  }

  # Box at the mouth density across the east column, centred on the channel
  # and kept within the pair's rows
  set pair_lly [lindex [lsort -real $bottoms] 0]
  set pair_ury [lindex [lsort -real $tops] end]
  set core_urx [lindex [ecr_core_box] 2]
  set llx [expr {$east + $halo}]
  set urx [expr {$core_urx - $halo}]
  set height [expr {max($channel_ury - $channel_lly - 2.0 * $halo, $area / ($mouth_density * ($urx - $llx)))}]
  if {$height > $pair_ury - $pair_lly} {
    utl::warn FLW 73 "$side pair: mouth of [format %.1f $height] um cut to the pair's [format %.1f [expr {$pair_ury - $pair_lly}]] um"
    set height [expr {$pair_ury - $pair_lly}]
  }
  set centre [expr {($channel_lly + $channel_ury) / 2.0}]
  set lly [expr {max($pair_lly, min($pair_ury - $height, $centre - $height / 2.0))}]
  set ury [expr {$lly + $height}]
  set entries [lmap cell $cells {
    set master [$cell getMaster]
    list $cell {*}[$cell getLocation] [expr {[ecr_microns [$master getWidth]] * [ecr_microns [$master getHeight]]}]
  }]
  lassign [ecr_fence ${side}_mouth $llx $lly $urx $ury $cells] llx lly urx ury

  # Even spread over the box
  # The fence would clamp every cell that global placement left in the
  # channel onto the box's west edge (39 flops in one 50 um bin of route-8's
  # north mouth), so the cells are dealt out in their placed order instead.
  ecr_spread_columns $entries $llx $urx $lly [expr {$ury - $lly}]
  utl::info FLW 72 "$side pair: [llength $cells] cells at the mouth, x [format %.1f $llx] to [format %.1f $urx],\
    y [format %.1f $lly] to [format %.1f $ury]"
}
