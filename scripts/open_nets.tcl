# Open signal nets on a routed database: openroad -exit scripts/open_nets.tcl
# with ECR_ODB set; exits 1 when a net has a pin that no wire reaches

source [file join [file dirname [info script]] .. flow open_nets.tcl]
read_db $::env(ECR_ODB)
set start [clock seconds]
set open [ecr_open_nets]
dict for {name pins} $open {
  puts "open $name: [join $pins]"
}
set nets [llength [[ord::get_db_block] getNets]]
set seconds [expr {[clock seconds] - $start}]
if {[dict size $open] > 0} {
  puts "CHECK open_nets FAIL [dict size $open] of $nets nets have a pin that no wire reaches ($seconds s)"
  exit 1
}
puts "CHECK open_nets PASS 0 of $nets nets have a pin that no wire reaches ($seconds s)"
