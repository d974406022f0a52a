Clock tree 1: hub, leaf balance and repair mode by mode
=======================================================

The tree was built on placement 5 (``base/3_place.odb``, 24 merge entries),
copied into the flow variant ``backend``, with ``make -f flow/backend.mk cts
FLOW_VARIANT=backend NUM_CORES=8``. The five group root muxes sit at the hub
above the test clock pads (2741, 896 um), the ingress mux at the west edge by
its pad, and the divider beside the egress. The tree builder ran with leaf
clusters of 8 and a buffer every 200 um.

What the first trees showed
---------------------------

With a buffer every 100 um the trunks from the south-east corner took up to
25 buffer stages::

  1.30   network latency u_core.u_fifo.u_sram/B_CLK
         5.52 network latency u_core.scan_lockup_6_1/GATE_N
         4.22 skew

At 200 um the registers straight on a group root arrived at 2.65 to 3.30 ns,
while those behind the root gates arrived at 3.5 to 4.26 ns. The tree builder
balances each gated branch on its own and inserted nothing between them::

  [INFO CTS-0033] Balancing latency for clock clk
  [INFO CTS-0036]  inserted 0 delay buffers

We first put the free registers of each group behind one buffer of their own,
so that the builder would balance them as a branch. It skips a net that
already has a clock buffer (``CTS-0105 Net "u_core.clk_g3" already has clock
buffer``) and left the whole group unbuilt, so that was dropped. The fix that
stayed is ``flow/cts_balance.tcl``: every leaf net more than 0.2 ns ahead of
the 90th percentile leaf gets a chain of ``sg13g2_buf_2`` ahead of its
registers. It added 2,598 buffers on ``clk`` and 8 on ``ing_clk``.

The legalization after the tree moved a cell by 712 um. The tree builder had
taken the bank channel gates out of their fenced strips, and legalization put
them back::

  MOVED 712.734 u_core.u_sorter.g_bank\[1\].u_channel.u_gate_access.u_cell sg13g2_slgcp_1
        2061.589 1940.837 -> 2061.6 2653.56

The fenced gates are now held (FIRM) while the tree is built. Holding the
hub muxes as well raised every register by about 1.1 ns (4.18 to 6.43 ns), so
they stay free. The flow's own tree stage legalizes right after the tree,
before any balance, so the stage is ``flow/cts_build.tcl``, which builds,
balances and legalizes in one session.

Register clock latency
----------------------

Slow corner, ns, registers only (macros and lockup latches left out). The
bank channel branches are the latest tenth and were left late on purpose.

==============================  =======  =======  =======  =======
tree                            min      mean     max      p95
==============================  =======  =======  =======  =======
clk, built                      3.006    3.890    5.370
clk, after the leaf balance     3.174    4.139    5.387    4.575
ing_clk, after the balance      2.642    2.682    2.980    2.710
clk_div2                        5.344    5.357    5.370    5.369
==============================  =======  =======  =======  =======

By group, in the capture mode (with the tester's 0.2 ns late source latency):

=========  =========  =======  =======  =======
group      registers  min      mean     max
=========  =========  =======  =======  =======
0          1,932      3.752    4.221    4.434
1          1,192      2.568    3.796    4.229
2          1,858      4.215    4.690    5.769
3          1,590      3.447    4.800    5.534
=========  =========  =======  =======  =======

Repair, mode by mode
--------------------

``flow/cts_repair.tcl`` reads the project SDC with ``SIGNOFF_MODE`` set, at
the slow and fast corners together, with a hold margin of 0.05 ns. Figures
are the worst over both corners.

=========  ===========  ===========  ===========  ===========  ==========  =====
step       setup before setup after  hold before  hold after   TNS after   cells
=========  ===========  ===========  ===========  ===========  ==========  =====
func       -2.83        -1.40        -5.07        -5.07        -28.8       494
shift      -166.20      -166.20      -2.50        -0.21                    140
capture    -3.59        -3.59        -1.09        0.01         -4,497      592
mbist      -3.48        -3.48        -5.07        -5.07        -454        42
func       -4.20        -1.46        -5.07        -5.07        -30.2       424
=========  ===========  ===========  ===========  ===========  ==========  =====

The capture hold buffers cost the functional mode 2.8 ns of setup, and the
last functional pass won it back to -1.46 ns. The worst functional hold is
on ``eg_data`` and ``eg_valid`` against ``eg_clk``, and on the ``clk`` to
``clk_div2`` paths into the egress. With both corners in one session, OpenSTA
gives the divided clock its slow-corner latency up to the divider at the fast
corner too (5.5 ns where the registers see 2.4 ns), so these misses are
largely the session's and sign-off, one corner at a time, is the judge. The
``clk_div2`` to ``clk`` setup path (``u_egress.read_pointer_q`` to
``u_output.run_count``, 8 ns of carry logic) is real.

Not judged here
---------------

- The shift mode's setup figure of -166 ns was not traced.
- ``scan_en_core`` is still one net of 6,611 pins in this placement.
- The routed database (run route-1) started from the first functional repair
  (``4_3_repair_func.odb``), not from the end of this chain, to save the
  routing time.
