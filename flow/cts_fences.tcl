# Clock buffers into the fence of their registers

# The channel and mouth fences are inclusive, so the legalizer keeps every
# tree buffer out of them. On route-9 the leaf buffers of the bank channel
# clocks went to the three free rows between the two channels of a pair, a
# median of 245 um from their registers, and 185 clock pins read 150 to
# 302 ps at the typical corner. A buffer whose fenced loads all lie in one
# bank (band or strip) or in one mouth joins that bank's strip or that
# mouth at the middle of those loads, and the tree builder's dummy loads on
# its net go with it. The band keeps only the read registers and their
# gate. Lockup latches and other loads outside the fences stay where they
# are.
set block [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
  if {![::ecr_is_clock_buffer $inst] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set fences {}
  set dummies {}
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set output [$load findITerm X]
    if {[string match sg13g2_buf_* [[$load getMaster] getName]] && $output ne "NULL" && [$output getNet] eq "NULL"} {
      lappend dummies $load
      continue
    }
    set group [$load getGroup]
    if {$group eq "NULL"} {
      continue
    }
    dict set fences [regsub {_band$} [$group getName] _channel] 1
    lassign [$load getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {[dict size $fences] != 1} {
    continue
  }
  set group [$block findGroup [lindex [dict keys $fences] 0]]
  if {$group eq "NULL"} {
    continue
  }
  foreach cell [list $inst {*}$dummies] {
    $group addInst $cell
    $cell setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
  incr joined
}
puts "Clock buffers brought into their registers' fence: $joined"
