# Gate outputs, group balance and early leaves of the built tree

# Gate outputs
# The tree builder puts the first buffer of a gated branch at the middle of
# its registers, up to 400 um from the gate in a bank channel, and the weak
# sg13g2_slgcp_1 then drove that wire with 0.9 ns of slew and 0.76 ns of
# delay, which left the channel read registers 1 ns behind their group. A
# gate whose loads lie more than 40 um away gets a buffer right beside it.
set gate_buffers 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"] {
  set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  if {$net eq ""} {
    continue
  }
  lassign [[sta::sta_to_db_inst $cell] getLocation] gate_x gate_y
  set distance 0
  set loads [get_pins -of_objects $net -filter "direction == input"]
  foreach pin $loads {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set distance [expr {max($distance, abs($x - $gate_x) + abs($y - $gate_y))}]
  }
  if {[ecr_microns $distance] <= 40.0} {
    continue
  }
  incr gate_buffers
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads \
    -location [list [ecr_microns $gate_x] [ecr_microns $gate_y]] -buffer_name gatebuf_$gate_buffers \
    -net_name gatebuf_net_$gate_buffers
}
puts "Gate outputs: $gate_buffers buffers beside their gates"
estimate_parasitics -placement

# Group balance
# The tree builder balances each group below its root mux on its own, so the
# groups' mean latencies differ by the size of their spread. In capture the
# four test clocks reach their muxes through matched trunks and share no
# path after them, so paths between the groups see the whole difference.
# Each early group gets buffers right after its mux, one at a time, until
# its registers' mean latency at the slow corner is within 0.1 ns of the
# latest group's.

source [file join $::env(FLOW_DIR) clock_groups.tcl]

set means [::ecr_group_means]
puts "Group means before: [dict map {group mean} $means {format %.3f $mean}]"
set latest [tcl::mathfunc::max {*}[dict values $means]]
# insert_buffer names its cell after its own counter on a net with one
# load, so a chain is built in the database directly: each link is an
# sg13g2_buf_8 at the root that takes over the root's loads, but for the
# loads whose cell matches the pattern kept
proc ::ecr_delay_link {root name net_name x y {kept ""}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && ($kept eq "" || ![string match $kept [[$iterm getInst] getName]])} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  return $net
}

set group_buffers 0
set block [ord::get_db_block]
foreach group [lsort [dict keys $means]] {
  set mux [$block findInst [get_full_name [get_cells -hierarchical *u_clock_hub?u_mux_$group?u_cell]]]
  set root [[$mux findITerm X] getNet]
  lassign [$mux getLocation] x y
  set link 0
  while {$link < 30 && [dict get $means $group] < $latest - 0.1} {
    set root [::ecr_delay_link $root groupdelay_${group}_$link groupdelay_net_${group}_$link $x $y *u_mux_ing*]
    incr link
    incr group_buffers
    dict set means $group [dict get [::ecr_group_means] $group]
  }
}
puts "Group means after: [dict map {group mean} $means {format %.3f $mean}], $group_buffers buffers"

# SPI root
# In scan the SPI registers belong to group 1 through a root of their own,
# the SPI mux at the hub, whose small tree put them about 1.4 ns ahead of
# the group. Both muxes take the same trunk in scan, so the SPI branch gets
# buffers after its mux until the delay from mux to registers matches group
# 1's within 0.1 ns. In functional mode that only delays spi_sclk.
proc ::ecr_below_mux {clock_name mux group} {
  set start [get_property [get_pins -of_objects [get_cells $mux] -filter "direction == output"] arrival_max_rise]
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock_name]] {
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {$group ne "" && [::ecr_group_of [sta::sta_to_db_pin $pin]] ne $group} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count - $start}]
}

set spi_mux_name [get_full_name [get_cells -hierarchical *u_clock_hub?u_mux_spi?u_cell]]
set group1_mux_name [get_full_name [get_cells -hierarchical *u_clock_hub?u_mux_g1?u_cell]]
::ecr_group_means
set group1_below [::ecr_below_mux clk $group1_mux_name g1]
set spi_below [::ecr_below_mux spi_sclk $spi_mux_name ""]
set spi_mux [$block findInst $spi_mux_name]
set root [[$spi_mux findITerm X] getNet]
lassign [$spi_mux getLocation] x y
set spi_buffers 0
while {$spi_buffers < 20 && $spi_below < $group1_below - 0.1} {
  set root [::ecr_delay_link $root spidelay_$spi_buffers spidelay_net_$spi_buffers $x $y]
  incr spi_buffers
  set spi_below [::ecr_below_mux spi_sclk $spi_mux_name ""]
}
puts [format "SPI root: %.3f ns from mux to registers against %.3f ns in group 1, %d buffers" \
  $spi_below $group1_below $spi_buffers]

# Early leaves
# Registers on a free branch close to the hub, such as the directory
# pipeline's, arrive up to 1 ns before their group's mean. Each leaf net
# more than 0.45 ns ahead of the mean of its clock gets a short chain of
# sg13g2_buf_2 (0.16 ns each at the slow corner) ahead of its registers,
# to about 0.2 ns ahead of the mean. Late leaves are left as they are.
proc ::ecr_leaf_arrivals {clock_name} {
  set leaves {}
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock_name]] {
    set cell [get_cells -of_objects $pin]
    if {[string match RM_* [get_property $cell ref_name]]
        || [string match *u_clock_hub?div2_q* [get_full_name $cell]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[dict exists $leaves $net]} {
      lassign [dict get $leaves $net] latest pins
      dict set leaves $net [list [expr {max($latest, $arrival)}] [concat $pins [list $pin]]]
    } else {
      dict set leaves $net [list $arrival [list $pin]]
    }
  }
  return [list [expr {$count ? $sum / $count : 0.0}] $leaves]
}

proc ::ecr_pins_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set scale [expr {[llength $pins] * [[ord::get_db_block] getDbUnitsPerMicron]}]
  return [list [expr {$x / $scale}] [expr {$y / $scale}]]
}

set delay_buffers 0
foreach clock_name {clk ing_clk} {
  lassign [::ecr_leaf_arrivals $clock_name] mean leaves
  set first $delay_buffers
  set early 0
  dict for {net entry} $leaves {
    lassign $entry latest pins
    if {$latest >= $mean - 0.45} {
      continue
    }
    incr early
    set chain [expr {min(8, int(round(($mean - 0.2 - $latest) / 0.16)))}]
    set location [::ecr_pins_centre $pins]
    for {set link 0} {$link < $chain} {incr link} {
      incr delay_buffers
      insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets $net] -load_pins $pins \
        -location $location -buffer_name clkdelay_$delay_buffers -net_name clkdelay_net_$delay_buffers
      set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
    }
  }
  puts "Early leaves, $clock_name: mean [format %.3f $mean] ns, $early of [dict size $leaves] leaf nets delayed,\
    [expr {$delay_buffers - $first}] buffers"
}
estimate_parasitics -placement
