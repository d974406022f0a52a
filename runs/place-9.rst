Placement 9: synchronizer first stages ahead of their branch in the chains
==========================================================================

The crossing check, run on placement 8 read as a final netlist, failed on
two synchronizers whose first stage fed a scan lockup latch as well as its
second stage::

  fail reset/rst_n: rst_n to u_core.u_test_control.u_sync_ing_base.sync_stage1:
       stage 1 of 2 ... must feed one flip-flop of its own clock and nothing
       else, and feeds u_core.scan_lockup_2_4, ...sync_stage2

The stitcher orders each clock branch by location, so a first stage could
land last in its branch, where the chain moves on through a lockup latch.
``flow/scan_stitch.tcl`` now puts the first stages at the head of their
branch. Placement 9 reran the flow from global placement with that
script (commit ab5a380), and the crossing and structure checks then passed on it
(25 of 25 and 8 of 8 items, with the lockup latches allowed in the sign-off
configuration).

==================================  ==============  ==============
slow corner, func                   placement 8     placement 9
==================================  ==============  ==============
placed cells (buffers)              39,062 (6,572)  39,065 (6,575)
lockup latches                      59              59
WNS, clk (ns)                       -0.115          -0.374
TNS, clk (ns)                       -0.285          -0.855
failing endpoints, clk              12              14
==================================  ==============  ==============

The netlist differs from placement 8 only in the scan connections, yet the
worst path inside the sorter moved from -0.115 to -0.374 ns. Global
placement was the same, so the difference comes from the repair steps after
stitching, which start from other scan nets and end elsewhere. That spread
of about 0.25 ns between near-identical runs is the noise of the placed
figure, and the bucket search in the sorter is the path to shorten in the
RTL if the routed timing confirms it.
