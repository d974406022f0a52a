Tree stage: a second capture group balance
==========================================

The tree stage balances the test group means in capture once, at step 5, and the setup and hold steps
after it can pull them apart again. A second ``capture:groups:slow`` step now runs as step 25, after the
last capture hold step and the last port step and ahead of the final functional steps. Its chains sit on
the mux scan inputs (A1), which the functional steps do not time, and the capture timing that it moves is
repaired again on the global route.

The first try of this step crashed in ``::ecr_pin_chain`` with ``invalid command name "NULL"``. The chain
cells and nets were named ``${mode}delay_${root}_N``, so step 25 asked for names that step 5 had already
made and ``dbInst_create`` and ``dbNet_create`` returned NULL. Every chain cell and net now carries the step
number (``capturedelay_25_g0_1``, net ``capturedelay_25_g0_net_1``). The global route of commit 45a0675
holds 10 ``funcdelay_4_*``, 23 ``capturedelay_5_*`` and 9 ``capturedelay_25_*`` cells, each with its own net.

Runs
----

Both builds start from the same placed database. The base build is commit 812f963, and the tree-step
build is commit 45a0675, whose only difference in the tree stage is this step. Global route ran with
``ROUTE_GATE_STOP=0``. Step 25 in its own session, slow corner, placement parasitics::

  Groups in capture before: g0 5.894 g1 5.890 spi 5.977 g2 5.863 g3 5.915
  Groups in capture, pass 3: 1 links, g0 6.106 g1 6.101 spi 6.106 g2 6.081 g3 6.129
  Groups in capture: 9 links at the muxes' A1 pins

The means had hardly moved since step 5 (g0 5.893, g1 5.890, spi 5.977, g2 5.865, g3 5.923), so the step
mostly chased the SPI root and added 0.2 ns to every group.

Results
-------

Clock figures come from ``scripts/clock_skew.tcl`` in capture mode at the slow corner, on ``5_1_grt.odb``
with placement parasitics at sign-off's RC. The bar is 0.4 ns from the clock's mean. Timing comes from
sessions laid out like the route gate (global-route parasitics, one corner a session).

=====================================  =====================  =====================
Figure                                 812f963                45a0675
=====================================  =====================  =====================
scan_clk0 (1820 flops), mean, range    5.614, -0.100/+0.128   5.816, -0.099/+0.120
scan_clk1 (1879 flops), mean, range    5.621, -0.239/+0.151   5.812, -0.227/+0.156
scan_clk1, SPI root mean               +0.071                 +0.003
scan_clk2 (1805 flops), mean, range    5.585, -0.338/+0.267   5.793, -0.337/+0.293
scan_clk3 (1550 flops), mean, range    5.631, -0.195/+0.518   5.834, -0.195/+0.518
Flops over 0.4 ns                      33                     33
Clock-pin slew, worst (estimate)       291 ps                 295 ps
Clock-pin slew, worst (global route)   395 ps                 375 ps
Pins over 150 ps (global route)        3225 of 7395           3250 of 7395
func slow, clk to clk_div2 setup       2.100                  2.176
func slow, clk_div2 to clk setup       0.735                  0.723
func fast, clk to clk_div2 hold        0.366                  0.305
func fast, clk_div2 to clk hold        0.223                  0.268
Gate, func slow setup (TNS)            -0.515 (-0.515)        -0.627 (-1.322)
Gate, capture slow setup (TNS)         -0.515 (-0.515)        -1.074 (-25.941)
Gate, capture fast hold (TNS)          -0.076 (-0.140)        0.003 (0.000)
=====================================  =====================  =====================

The bar is missed in both builds by the same 33 flops of scan_clk3, all under the south mouth 3 gate
(``u_gate_mouth_south``) at up to +0.518 ns. A chain at a group mux moves a whole group, so the group
step can only close the gap between two roots of one clock. On this design that is the SPI root of
scan_clk1, which it brought from +0.071 to +0.003 ns.

The worst clock pins at the slow corner are leaf nets with five loads, driven by ``sg13g2_buf_2`` over
about 380 um of half-perimeter::

  base  395 ps  clknet_4_7__leaf_u_core.u_sorter.g_bank[7].u_channel.access_clk   buf_2, 375 um
  tree  375 ps  clknet_2_1__leaf_u_core.u_bank7.bist_clk                           buf_2, 381 um
  tree  368 ps  clknet_4_7__leaf_u_core.u_sorter.g_bank[5].u_channel.access_clk   buf_2, 387 um

The clk and clk_div2 figures moved by 0.012 to 0.076 ns in either direction. We take that as the churn
of the global route repair, since the step changes no functional clock path.

Capture setup is 0.56 ns worse at the gate. Both misses start at ``u_pipeline.u_valid`` (scan_clk2) and end
at ``u_bitmaps.update_enable`` (scan_clk1, -1.074 ns) and ``u_output.output_enable`` (scan_clk3, -0.965
ns). The tree-step build drives that net through a global route buffer that is far too weak::

  4    0.265    1.665    1.318    9.225 ^ fanout14112/X (sg13g2_buf_1)

The base build's worst path to the same endpoint takes another route and has no such stage. The clock
is not the cause. Step 25 moved ``u_valid`` by +0.208 ns and the two endpoints by +0.197 and +0.202 ns, so
the skew on these paths changed by about 0.01 ns. The functional miss on ``update_enable`` (-0.627 ns)
goes through the same net. The tree-step build differs from the base only in step 25's nine cells at the
hub and the legalization after them, so the global route repair took another way on that net, but we
have not shown why.

Not checked
-----------

The clock figures use placement parasitics, as ``clock_skew.tcl`` does without SPEF, and the tree-step
build was not routed in detail. No session traced which global route repair step placed
``fanout14112``, and the global route was not repeated to see whether that buffer comes back.
Shift and mbist were read only from the gate table.
