# Hold checks of the divided clock by session

# With the slow and fast corners loaded together, the timer gives clk_div2
# the slow corner's latency up to its divider at the fast corner too, which
# shows hold misses into and out of the egress registers that one-corner
# timing does not. Two-corner hold sessions leave those checks out, and a
# session of the fast corner alone (kind div2hold) repairs them and nothing
# else. Sign-off times every corner on its own.
if {[llength [get_clocks -quiet clk_div2]] > 0 && [info exists kind] && $kind in {hold div2hold all}} {
  set divided [get_clocks {clk_div2 eg_clk}]
  set others [get_clocks -quiet {clk ing_clk spi_sclk}]
  if {$kind eq "div2hold"} {
    set_false_path -hold -from $others -to $others
  } elseif {[llength $::env(CORNERS)] > 1} {
    set_false_path -hold -from $divided
    set_false_path -hold -to $divided
  }
}
