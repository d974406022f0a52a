# Rebuffer chains
#
# A setup pass after the hold passes strung up to 28 single-fanout
# rebuffer cells on one side path and then failed on it. Chains of four or
# more such cells are taken out, and the pass that follows only resizes.

set block [ord::get_db_block]

proc single_rebuffer_load {inst} {
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set loads [lmap sink [$net getITerms] {expr {[$sink isInputSignal] ? [$sink getInst] : [continue]}}]
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      return [lindex $loads 0]
    }
  }
  return ""
}

# Links from each rebuffer cell to the next one in its chain
set next {}
set has_previous {}
foreach inst [$block getInsts] {
  if {[string match rebuffer* [$inst getName]]} {
    set load [single_rebuffer_load $inst]
    if {$load ne ""} {
      dict set next [$inst getName] [$load getName]
      dict set has_previous [$load getName] 1
    }
  }
}

set names {}
dict for {first unused} $next {
  if {[dict exists $has_previous $first]} {
    continue
  }
  set chain [list $first]
  while {[dict exists $next [lindex $chain end]]} {
    lappend chain [dict get $next [lindex $chain end]]
  }
  if {[llength $chain] >= 4} {
    lappend names {*}$chain
  }
}
puts "Rebuffer chains: [llength $names] cells in chains of four or more"
if {[llength $names] > 0} {
  remove_buffers {*}$names
}
