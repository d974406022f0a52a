# A tree database whose register clock leaves are all driven by sg13g2_buf_2 again

set corner typ
source [file join [pwd] scripts corner_liberty.tcl]
read_db $::env(ECR_ODB)
set weak [[ord::get_db] findMaster sg13g2_buf_2]
set swapped 0
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {[string match sg13g2_buf_* [[$driver getMaster] getName]] && [$driver getMaster] ne $weak} {
    $driver swapMaster $weak
    incr swapped
  }
}
puts "leaf drivers swapped to sg13g2_buf_2: $swapped"

set ::env(CTS_LEAF_CHECK) 1
source [file join [pwd] flow cts_leaves.tcl]
