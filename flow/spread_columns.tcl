# Even spread of fenced cells over a box, for the channel strips and the pair mouths

# A fence clamps every cell outside it onto the nearest edge, and
# legalization then packs them solid there. Each entry is {cell x order
# area}: the cells are dealt out by x, by area, into columns of about 25 um
# between llx and urx, and within a column by order, by area, from start
# over span microns in y (span is negative to go south).
proc ecr_spread_columns {entries llx urx start span} {
  set total [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 3}]]
  set columns [expr {max(1, int(round(($urx - $llx) / 25.0)))}]
  set column_width [expr {($urx - $llx) / $columns}]
  set slices {}
  set sum 0.0
  foreach entry [lsort -integer -index 1 $entries] {
    set size [lindex $entry 3]
    dict lappend slices [expr {min($columns - 1, int(($sum + $size / 2.0) * $columns / $total))}] $entry
    set sum [expr {$sum + $size}]
  }
  dict for {column slice} $slices {
    set x [expr {$llx + ($column + 0.5) * $column_width}]
    set slice_area [tcl::mathop::+ {*}[lmap entry $slice {lindex $entry 3}]]
    set sum 0.0
    foreach entry [lsort -real -index 2 $slice] {
      lassign $entry cell - - size
      set master [$cell getMaster]
      set y [expr {$start + ($sum + $size / 2.0) / $slice_area * $span}]
      $cell setLocation [expr {[ecr_dbu $x] - [$master getWidth] / 2}] [expr {[ecr_dbu $y] - [$master getHeight] / 2}]
      set sum [expr {$sum + $size}]
    }
  }
}
