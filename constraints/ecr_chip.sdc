# ECR chip constraints for the func, shift, capture and mbist modes

# Mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture mbist}} {
  error "ecr_chip.sdc: unknown mode '$mode', expected func, shift, capture or mbist"
}

# Functional clocks
if {$mode in {func mbist}} {
  create_clock -name clk -period 8.696 [get_ports clk]
  create_clock -name ing_clk -period 10.0 [get_ports ing_clk]
  create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]

  # The divided clock is created on the root mux after the divider register, because the tree builder
  # fails on a clock created on a register output. Flattened names separate levels by '.' or '/'.
  set div2_pin [get_pins -hierarchical *u_mux_div2?u_cell/X]
  create_generated_clock -name clk_div2 -source [get_ports clk] -divide_by 2 $div2_pin

  # Forwarded egress clock, true polarity, so egress data counts from the eg_clk pin
  create_generated_clock -name eg_clk -source $div2_pin -divide_by 1 [get_ports eg_clk]
}

# Test clocks
# The four pads carry the test clocks of groups 0 to 3. Shift staggers them by a quarter period.
if {$mode eq "shift"} {
  create_clock -name scan_clk0 -period 20.0 -waveform {0.0 10.0} [get_ports clk]
  create_clock -name scan_clk1 -period 20.0 -waveform {5.0 15.0} [get_ports spi_sclk]
  create_clock -name scan_clk2 -period 20.0 -waveform {10.0 20.0} [get_ports spi_cs_n]
  create_clock -name scan_clk3 -period 20.0 -waveform {15.0 25.0} [get_ports spi_mosi]
}

if {$mode eq "capture"} {
  create_clock -name scan_clk0 -period 8.696 [get_ports clk]
  create_clock -name scan_clk1 -period 8.696 [get_ports spi_sclk]
  create_clock -name scan_clk2 -period 8.696 [get_ports spi_cs_n]
  create_clock -name scan_clk3 -period 8.696 [get_ports spi_mosi]

}

# Root clock muxes
# The timer passes a clock through both data arcs of a mux whose select is a constant, so each root mux
# gets the arc of its unselected input disabled. Select 1 picks clk1 (A1) in scan mode, and for the
# ingress mux in MBIST mode too.
foreach mux {g0 ing g1 spi g2 g3 div2} {
  set unselected A1
  if {$mode in {shift capture} || ($mode eq "mbist" && $mux eq "ing")} {
    set unselected A0
  }
  set_disable_timing -from $unselected -to X [get_cells -hierarchical *u_clock_hub?u_mux_$mux?u_cell]
}

# Margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The tester places the four capture clocks up to 200 ps apart at the pins. A path between two groups
# gets the spread on top of its uncertainty in setup and hold, and a path inside one group does not,
# because its launch and capture edges come from the same pin.
if {$mode eq "capture"} {
  foreach launch {0 1 2 3} {
    foreach capture {0 1 2 3} {
      if {$launch != $capture} {
        set_clock_uncertainty -from [get_clocks scan_clk$launch] -to [get_clocks scan_clk$capture] -setup 0.45
        set_clock_uncertainty -from [get_clocks scan_clk$launch] -to [get_clocks scan_clk$capture] -hold 0.25
      }
    }
  }
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode pins
# test_mode is held static by the host or tester for the whole of each mode, so it is timed as a constant.
switch $mode {
  func    { set test_mode_value {0 0} }
  shift   { set test_mode_value {1 0} }
  capture { set test_mode_value {1 0} }
  mbist   { set test_mode_value {0 1} }
}
set_case_analysis [lindex $test_mode_value 0] [get_ports {test_mode[0]}]
set_case_analysis [lindex $test_mode_value 1] [get_ports {test_mode[1]}]

# scan_en is low outside shift. In shift it stays free with an input delay so that the turn to capture is timed.
if {$mode ne "shift"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# Functional interfaces, each against its clock at the pin
if {$mode in {func mbist}} {
  set ingress_inputs [get_ports {ing_data* ing_valid}]
  set_input_delay -clock ing_clk -max 4.5 $ingress_inputs
  set_input_delay -clock ing_clk -min 0.0 $ingress_inputs

  set egress_outputs [get_ports {eg_data* eg_valid irq}]
  set_output_delay -clock eg_clk -max 8.0 $egress_outputs
  set_output_delay -clock eg_clk -min 0.0 $egress_outputs

  set_input_delay -clock eg_clk -max 8.7 [get_ports eg_ready]
  set_input_delay -clock eg_clk -min 0.0 [get_ports eg_ready]

  set spi_inputs [get_ports {spi_cs_n spi_mosi}]
  set_input_delay -clock spi_sclk -max 16.0 $spi_inputs
  set_input_delay -clock spi_sclk -min 0.0 $spi_inputs

  set_output_delay -clock spi_sclk -max 16.0 [get_ports spi_miso]
  set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
}

# Tester interfaces
# In both scan modes the tester drives each input 6 to 7 ns after the rising edge of the test clock of the
# group that takes it, which is past the insertion delay of every group's tree, so no input needs hold
# cells that would also slow its functional path. In shift it strobes each output 2 ns before the group's
# next rising edge. Chain i runs in group i/2 from ing_data[i] to eg_data[i].
if {$mode in {shift capture}} {
  set drive {6.0 7.0}
  for {set chain 0} {$chain < 8} {incr chain} {
    set group_clock [get_clocks scan_clk[expr {$chain / 2}]]
    set_input_delay -clock $group_clock -max 7.0 [get_ports "ing_data\[$chain\]"]
    set_input_delay -clock $group_clock -min 6.0 [get_ports "ing_data\[$chain\]"]
  }

  set ingress_names {ing_valid}
  for {set bit 8} {$bit < 32} {incr bit} {
    lappend ingress_names "ing_data\[$bit\]"
  }
  set ingress_inputs [get_ports $ingress_names]
  set_input_delay -clock scan_clk1 -max [lindex $drive 1] $ingress_inputs
  set_input_delay -clock scan_clk1 -min [lindex $drive 0] $ingress_inputs

  set_input_delay -clock scan_clk3 -max [lindex $drive 1] [get_ports eg_ready]
  set_input_delay -clock scan_clk3 -min [lindex $drive 0] [get_ports eg_ready]
}

# Tester strobes in shift
if {$mode eq "shift"} {
  for {set chain 0} {$chain < 8} {incr chain} {
    set group_clock [get_clocks scan_clk[expr {$chain / 2}]]
    set_output_delay -clock $group_clock -max 2.0 [get_ports "eg_data\[$chain\]"]
    set_output_delay -clock $group_clock -min 0.0 [get_ports "eg_data\[$chain\]"]
  }

  set egress_names {eg_valid eg_clk irq}
  for {set bit 8} {$bit < 16} {incr bit} {
    lappend egress_names "eg_data\[$bit\]"
  }
  set egress_outputs [get_ports $egress_names]
  set_output_delay -clock scan_clk3 -max 2.0 $egress_outputs
  set_output_delay -clock scan_clk3 -min 0.0 $egress_outputs

  set_output_delay -clock scan_clk1 -max 2.0 [get_ports spi_miso]
  set_output_delay -clock scan_clk1 -min 0.0 [get_ports spi_miso]

  # In scan mode eg_clk only forwards scan_clk3, and the tester reads nothing from it.
  set_false_path -to [get_ports eg_clk]
}

# No strobe in capture
# The tester strobes no output in the capture cycle. It returns to shift after the capture pulse and
# reads what the capture left in the chains, so the outputs are timed in the shift mode only.
if {$mode eq "capture"} {
  set capture_outputs [get_ports {eg_data[*] eg_valid eg_clk irq spi_miso}]
  set_output_delay -clock scan_clk3 -max 0.0 $capture_outputs
  set_output_delay -clock scan_clk3 -min 0.0 $capture_outputs
  set_false_path -to $capture_outputs
}

if {$mode eq "shift"} {
  # scan_en changes only in a tester cycle with no shift pulse, 2 to 3 ns after the start of that cycle
  # (the group 0 edge that is left out). It then has until the next group 0 edge, a whole period later,
  # and the later groups a quarter period more each. Its hold is against the last pulse of each group
  # before the quiet cycle, one period earlier than the default check.
  set_input_delay -clock scan_clk0 -max 3.0 [get_ports scan_en]
  set_input_delay -clock scan_clk0 -min 2.0 [get_ports scan_en]
  set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_clocks {scan_clk1 scan_clk2 scan_clk3}]
  set_multicycle_path -hold 1 -from [get_ports scan_en] -to [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

  # Scan flops ignore their D inputs while scan_en is high, so a path between two groups is used only at
  # the turn to capture. The tester leaves one idle shift period before the first capture pulse, so such
  # a path gets two shift periods here, and its real limit is the capture period in the capture mode.
  foreach launch {0 1 2 3} {
    foreach capture {0 1 2 3} {
      if {$launch != $capture} {
        set_multicycle_path -setup 2 -from [get_clocks scan_clk$launch] -to [get_clocks scan_clk$capture]
        set_multicycle_path -hold 1 -from [get_clocks scan_clk$launch] -to [get_clocks scan_clk$capture]
      }
    }
  }
}

# Reset
# In func and mbist rst_n is asserted asynchronously and released through synchronizers. Its input delay
# only gives it a launch time, the first bound keeps the pad-to-pin delay of every reset net under one
# core period, and removal is left to the synchronizers. The assertion also reaches data pins through the
# reset-to-output arcs of the registers it clears. Those registers are in reset at the time, so such a
# path only needs to settle within the reset pulse, which lasts at least 100 ns. Two core periods bound it.
if {$mode in {func mbist}} {
  set_input_delay -clock clk 0.0 [get_ports rst_n]
  set_max_delay -ignore_clock_latency 8.0 -from [get_ports rst_n] -to [all_registers -async_pins]
  set_false_path -hold -from [get_ports rst_n]
  set_max_delay -ignore_clock_latency 17.392 -from [get_ports rst_n] -to [all_registers -data_pins]
}

# In scan mode rst_n drives every reset pin directly. Like scan_en it changes only in a tester cycle with
# no clock pulse, 2 to 3 ns after the start of that cycle (the group 0 edge that is left out), so recovery
# has until the next pulse of each group and removal is checked against the last pulse of each group
# before the quiet cycle, one period earlier than the default check. In capture the four groups pulse
# together, and the next pulse is the default recovery edge.
if {$mode in {shift capture}} {
  set_input_delay -clock scan_clk0 -max 3.0 [get_ports rst_n]
  set_input_delay -clock scan_clk0 -min 2.0 [get_ports rst_n]
  if {$mode eq "shift"} {
    set_multicycle_path -setup 2 -from [get_ports rst_n] -to [get_clocks {scan_clk1 scan_clk2 scan_clk3}]
  }
  set_multicycle_path -hold 1 -from [get_ports rst_n] -to [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
}

# The ingress clock pin is unused in the test modes, and the tester holds it low.
if {$mode in {shift capture}} {
  set_case_analysis 0 [get_ports ing_clk]
}

# Scan inputs in the functional modes
# ing_data[7:0] also reach the scan input of the first flop of each chain, which takes it only while
# scan_en is high. scan_en is held low in these modes, so those paths keep only a bound of two core
# periods as a crossing from ing_clk, and they are timed in shift.
if {$mode in {func mbist}} {
  set scan_inputs [get_ports {ing_data[0] ing_data[1] ing_data[2] ing_data[3] ing_data[4] ing_data[5] ing_data[6] ing_data[7]}]
  set_max_delay -ignore_clock_latency 17.392 -from $scan_inputs -to [get_pins -hierarchical */SCD]
}

# Crossings
# ing_clk and spi_sclk are asynchronous to the core clock. Every path between them carries a Gray pointer,
# a handshake, a flag or held status into a synchronizer. Each is bounded by one core period so that
# pointer bits land in the same capture, and hold is left to the synchronizers.
if {$mode in {func mbist}} {
  set core_clocks [get_clocks {clk clk_div2}]
  if {$mode eq "func"} {
    set_max_delay -ignore_clock_latency 8.0 -from [get_clocks ing_clk] -to $core_clocks
  } else {
    # In MBIST mode the ingress registers run on clk and nothing reads what they take from the ingress
    # pins, so those paths need only settle within two core periods.
    set_max_delay -ignore_clock_latency 17.392 -from [get_clocks ing_clk] -to $core_clocks
  }
  set_max_delay -ignore_clock_latency 8.0 -from $core_clocks -to [get_clocks ing_clk]
  set_max_delay -ignore_clock_latency 8.0 -from [get_clocks spi_sclk] -to $core_clocks
  set_max_delay -ignore_clock_latency 8.0 -from $core_clocks -to [get_clocks spi_sclk]
  set_max_delay -ignore_clock_latency 8.0 -from [get_clocks ing_clk] -to [get_clocks spi_sclk]
  set_max_delay -ignore_clock_latency 8.0 -from [get_clocks spi_sclk] -to [get_clocks ing_clk]

  # spi_cs_n reaches the snapshot synchronizers of the core and ingress domains straight from its pad.
  # Its bound starts from the 16 ns SPI budget at the pin, so one core period is added to that.
  set_max_delay -ignore_clock_latency 24.0 -from [get_ports spi_cs_n] -to [get_clocks {clk ing_clk}]

  # Hold across the asynchronous boundary has no meaning, the synchronizer stages resolve it.
  set_false_path -hold -from [get_clocks ing_clk] -to $core_clocks
  set_false_path -hold -from $core_clocks -to [get_clocks ing_clk]
  set_false_path -hold -from [get_clocks spi_sclk] -to $core_clocks
  set_false_path -hold -from $core_clocks -to [get_clocks spi_sclk]
  set_false_path -hold -from [get_clocks ing_clk] -to [get_clocks spi_sclk]
  set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks ing_clk]
}
