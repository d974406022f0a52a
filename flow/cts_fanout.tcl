# Clock nets over eight loads split

# The tree builder left a few clock nets with up to 30 loads (gated branches
# in the bank channels and the BIST stages), above the cells' fanout limit
# of 8. Each such net gets sg13g2_buf_4 buffers, one per eight loads taken
# in order along the net's longer side, at the middle of their loads.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set count [llength $loads]
  if {$count <= 8 || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  incr split_nets

  set placed {}
  set min_x 1e12
  set max_x -1e12
  set min_y 1e12
  set max_y -1e12
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend placed [list $x $y $iterm]
    set min_x [expr {min($min_x, $x)}]
    set max_x [expr {max($max_x, $x)}]
    set min_y [expr {min($min_y, $y)}]
    set max_y [expr {max($max_y, $y)}]
  }
  set axis [expr {$max_x - $min_x >= $max_y - $min_y ? 0 : 1}]
  set placed [lsort -integer -index $axis $placed]
  set chunks [expr {int(ceil($count / 8.0))}]
  set size [expr {int(ceil(double($count) / $chunks))}]
  for {set first 0} {$first < $count} {incr first $size} {
    set chunk [lrange $placed $first [expr {$first + $size - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $chunk {
      lassign $entry x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    incr split_buffers
    set buffer [odb::dbInst_create $block $buffer_master clksplit_$split_buffers]
    set branch [odb::dbNet_create $block clksplit_net_$split_buffers]
    $branch setSigType CLOCK
    foreach entry $chunk {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {int($sum_x / [llength $chunk])}] [expr {int($sum_y / [llength $chunk])}]
    $buffer setPlacementStatus PLACED
  }
}
puts "Clock nets over eight loads: $split_nets split with $split_buffers buffers"
estimate_parasitics -placement
