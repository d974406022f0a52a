# Global routing layers and their reserve

# A reserve of 0.65 on Metal2 and 0.5 on Metal3 left global routing still
# removing overflow after 14 extra rounds and 15 minutes. With 0.3 on Metal2
# and Metal3 and 0.15 above, 76 gcells still overflowed after 30 rounds, all
# horizontal, on Metal3 and Metal5 in the north bank channel. The horizontal
# layers there carry the bank crossbar, so they keep less in reserve.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0

# Bank channels and pair mouths
# Route-8's global route had no overflow, yet detailed routing left Metal2
# and Metal3 shorts in the pair mouths and the bank channel fences. Each
# region gets the capacity that detailed routing used there without a
# short: in the mouths up to 0.7 of a gcell's tracks on both layers, in the
# channel fences up to 0.8 on Metal2 and 0.9 on Metal3 (reserve included).
# A region adjustment scales what the layer reserve leaves. A bank's channel
# cells now sit in two fences, the band in front of its pins and the strip
# behind it, and both take the channel's cut.
source [file join $::env(FLOW_DIR) setup.tcl]

# A proc, because every session that routes sources this file, and the
# loop's names (kind, block, box) would overwrite the session's own: the
# repair sessions took kind channel for their design, setup or hold.
proc ecr_region_adjustments {} {
  set region_adjustment {
    mouth   {Metal2 0.45 Metal3 0.35}
    channel {Metal2 0.3 Metal3 0.12}
  }
  foreach region [[ecr_block] getRegions] {
    set name [$region getName]
    if {[regexp {^bank(\d+)_(band|channel)$} $name]} {
      set kind channel
    } elseif {[string match *_mouth $name]} {
      set kind mouth
    } else {
      continue
    }

    # The fence box is used as it stands. Taken on to the bank's pin edge,
    # the box reached the gcells under the macro, and global routing then
    # reported Metal2 with more resources than the layer has (-222%).
    set box [lindex [$region getBoundaries] 0]
    set llx [ecr_microns [$box xMin]]
    set lly [ecr_microns [$box yMin]]
    set urx [ecr_microns [$box xMax]]
    set ury [ecr_microns [$box yMax]]

    dict for {layer adjustment} [dict get $region_adjustment $kind] {
      set_global_routing_region_adjustment [list $llx $lly $urx $ury] -layer $layer -adjustment $adjustment
    }
    utl::info FLW 80 [format "Routing adjustment over %s: %.1f %.1f %.1f %.1f" $name $llx $lly $urx $ury]
  }
}
ecr_region_adjustments
