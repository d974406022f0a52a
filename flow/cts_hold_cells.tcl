# Tree cells held in place

# Every legalization after the tree may move a clock buffer that is only
# PLACED, and the global route sessions did: on route-9 the south bank clock's
# leaf buffer and the three balance links above bank 7's BIST compare went
# 250 um west between 4_cts.odb and 5_1_grt.odb, which left the compare
# 0.68 ns behind its launching stage at the slow corner (0.08 ns on the tree)
# and 1.24 ns behind its clock's mean once routed. The tree stage's last step
# therefore makes every cell that drives a clock net FIRM, so that the
# legalizer works around it. Earlier steps still resize and move tree cells,
# so they are left PLACED until then.
proc ecr_hold_clock_cells {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        $inst setPlacementStatus FIRM
        incr held
        break
      }
    }
  }
  puts "Clock cells held in place: $held"
}
