# Pad ring: 81 pads, corners, I/O fillers and bond pads

source [file join $::env(FLOW_DIR) setup.tcl]

set pad_length $::env(IO_LENGTH)
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

# Pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

proc signal_pads {pattern} {
  return [lsort -decreasing -command ecr_by_index [ecr_find_insts sg13g2_IOPad* $pattern]]
}

proc supply_pads {edge} {
  set found {}
  foreach kind {iovdd vdd vss iovss vdd vss} suffix {"" "" "" "" 2 2} {
    lappend found {*}[ecr_find_insts sg13g2_IOPad* u_pad_${kind}_$edge$suffix]
  }
  return $found
}

# Supply pads go evenly between the signal pads
proc interleave {signals supplies} {
  set count [llength $signals]
  set result {}
  set taken 0
  set slot 0
  foreach supply $supplies {
    set stop [expr {int(($slot + 0.5) * $count / [llength $supplies])}]
    lappend result {*}[lrange $signals $taken [expr {$stop - 1}]] $supply
    set taken $stop
    incr slot
  }
  lappend result {*}[lrange $signals $taken end]
  return $result
}

# Equal slots from low to high coordinate, on the 1 um I/O site grid
proc place_spread {row pads from to} {
  set pitch [expr {int(($to - $from) / [llength $pads])}]
  set location [expr {int($from + ($to - $from - $pitch * [llength $pads]) / 2)}]
  foreach inst $pads {
    place_pad -row $row -location $location [$inst getName]
    incr location $pitch
  }
}

set die [[ecr_block] getDieArea]
set die_size [ecr_microns [$die xMax]]
set row_start [expr {$io_offset + $pad_length}]
set row_end [expr {$die_size - $io_offset - $pad_length}]
set row_middle [expr {$die_size / 2.0}]

# West: ingress, listed north to south. The forwarded clock sits in the
# middle of its bus to keep the pad-to-register spread even.
set data [signal_pads u_pad_ing_data_*]
set west [concat [lrange $data 0 15] [signal_pads u_pad_ing_clk] \
  [signal_pads u_pad_ing_valid] [lrange $data 16 end]]
set west [interleave $west [supply_pads west]]
place_spread IO_WEST [lreverse $west] $row_start $row_end

# East: egress, north to south, with eg_clk in the middle of its bus
set data [signal_pads u_pad_eg_data_*]
set east [concat [lrange $data 0 7] [signal_pads u_pad_eg_clk] \
  [signal_pads u_pad_eg_valid] [signal_pads u_pad_eg_ready] [lrange $data 8 end]]
set east [interleave $east [supply_pads east]]
place_spread IO_EAST [lreverse $east] $row_start $row_end

# South: supplies on the west half, signals on the east half near the
# clock hub. The four test clock pads (clk, spi_sclk, spi_cs_n, spi_mosi)
# stay side by side so their trunk to the hub can be matched.
place_spread IO_SOUTH [supply_pads south] $row_start $row_middle
set south {}
foreach name {rst_n test_mode_1 test_mode_0 scan_en clk spi_sclk spi_cs_n spi_mosi spi_miso irq} {
  lappend south {*}[signal_pads u_pad_$name]
}
set south_pitch 82
set south_span [expr {[llength $south] * $south_pitch}]
set south_start [expr {($row_middle + $row_end - $south_span) / 2}]
place_spread IO_SOUTH $south $south_start [expr {$south_start + $south_span}]

# North: supply pads only
place_spread IO_NORTH [supply_pads north] $row_start $row_end

# Every pad must have found a slot
set missing {}
foreach inst [ecr_find_insts sg13g2_IOPad*] {
  if {![$inst isPlaced]} {
    lappend missing [$inst getName]
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 1 "Pads without a slot: $missing"
}

place_corners sg13g2_Corner
place_io_fill -row IO_NORTH {*}$::env(IO_FILLER_CELLS)
place_io_fill -row IO_EAST {*}$::env(IO_FILLER_CELLS)
place_io_fill -row IO_SOUTH {*}$::env(IO_FILLER_CELLS)
place_io_fill -row IO_WEST {*}$::env(IO_FILLER_CELLS)
connect_by_abutment

set pad_names [lmap inst [ecr_find_insts sg13g2_IOPad*] {$inst getName}]
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pad_names \
  -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]

remove_io_rows
