Release 1.4: the reset-domain and scan-reset repairs
====================================================

One ``make signoff NUM_CORES=8`` in a fresh clone, ``/var/cache/ecr_r14``, of commit d820f35. It is the first
layout of two repairs made after release 1.3, both of which change a flow input, so no ECO of release 1.3's
layout could carry them (that layout was also lost with its machine):

- The CTRL reset bits cleared their domain's synchronizer asynchronously, and the two domain resets were
  ANDed into a synchronizer on each side of the FIFO. A reset of one domain therefore cleared the other
  side's pointer and control registers at a moment unrelated to that side's clock, while registers of the
  same clock outside the reset (the skid control, the drop and half-drop pulses, ``SPILLED``, ``PATTERNS``,
  the merge window's flush flag behind the skid buffer and the SPI read of the MBIST bits) sampled them. A
  zero-delay simulation shows neither outcome, so the mid-traffic reset runs of the bench passed. Commit
  68fc935 makes each CTRL bit a request into its domain's synchronizer, resets the FIFO pointers by a
  four-phase grant and acknowledge, and reads the MBIST results from the core snapshot.
- In shift and capture ``rst_n`` was launched at the ``scan_clk0`` edge, its recovery replaced by an 8.0 ns
  bound that ignores clock latency and its removal cut in every mode. Commit 16f7593 times it like
  ``scan_en``, in a tester cycle with no clock pulse, with recovery and removal against every group's clock.

The run also counts hold cells by the flow's own rule (d820f35).

Clone and moves
---------------

=========  ========  ====================================================================================
time UTC   commit    what happened
=========  ========  ====================================================================================
00:38:30   d820f35   ``make signoff NUM_CORES=8 ECO_DEADLINE=<04:00 UTC>`` started, 14 minutes into the
                     session
=========  ========  ====================================================================================

Checks that fail before the repairs
-----------------------------------

Each repair came with a check of the project's set-up that fails on the design before it:

==========================================  ==========================================  ==========================
check                                       before (8c6b0d1)                            after
==========================================  ==========================================  ==========================
crossing check with the narrowed entries,   31 unlisted crossings in func: CTRL bits    the reset entries pass;
synthesized netlist                         into the clear pins of both synchronizer    only the ``ingress_ready``
                                            stages, each domain's reset into the        synchronizer is unlisted,
                                            other side's pointer synchronizer, MBIST    which the flow drops from
                                            fail bits into the SPI read shifter         the final netlist
``make check-scan-reset``, shift and        8 of 8 clock and check pairs unchecked in   every group's clock times
capture                                     each mode (recovery only as a bound,        recovery and removal
                                            no removal path)                            (145, 1,466, 142, 208)
==========================================  ==========================================  ==========================

The sign-off port budget for ``rst_n`` in shift and capture (2.0 to 3.0 ns) passed on the old constraints
too (``signoff run --early`` on a placed database), so it is not counted as a test of the repair. On the
bench (17 of 17 on the RTL) the last record lost after a CTRL release had its idle cycle at most 40 ns after
the release edge, against 30 ns before the repair and the 170 ns the bench allows. A scratch copy of the bench,
not committed, that sets both CTRL reset bits in two of the four mid-traffic core resets passed as well.

Mutant 105 of the mutant check survives: the acknowledge term in the read pointer's clear
(``run_grant | write_granted_clk``) stuck at 0. With ideal two-flop synchronizers the write side always stops
at or before the edge at which it could see the early clear, so no zero-delay simulation can tell the two
apart. The term guards against a synchronizer that resolves a cycle late. The mutant check passes (control
70% by the design's own bench), and the survivor is left as a known weakness.

Stage times
-----------

The machine has 15 cores of an AMD EPYC and 47 GiB.

=========================================  ================  =====================
stage                                      this run          release 1.3
=========================================  ================  =====================
synthesis, floorplan and placement         6 min 24 s        4 min 59 s
tree and its repair steps                  12 min 3 s        11 min 53 s
global route, its sessions and the gate    45 min 22 s       42 min 7 s
=========================================  ================  =====================

Placement
---------

``make check-floorplan`` on this run's ``3_place.odb`` passes: the eight bank channel fences hold 44.2% of
their area, their densest 50 um bins 46.6 to 49.2% against 50%, the mouths 35.9% (bins up to 42.7%), the pin
bands' densest 10 um bins 25.9 to 31.4% against 35%, utilization 53.5%, and all eight chains in their groups
(7,074 scan flops, 20 more than release 1.3 for the handshake and snapshot flops).

.. image:: release-1.4-place.png
   :alt: Placement of release 1.4: cell density, the SRAM strips with their channels and slots, and the
         clock nets from the pair gates at the centre and the egress divider

Global route
------------

The route gate (``5_1_grt_gate.rpt``):

=====================================  ========================  =======================
                                       this run                  release 1.3
=====================================  ========================  =======================
func, mbist and capture setup, slow    0.167                     -0.179
shift setup, slow                      4.413                     4.147
hold, slow, worst mode                 0.058                     0.051
hold, fast, capture (TNS)              -0.092 (-0.092)           -0.005 (-0.005)
hold, fast, other modes                0.055                     0.057
core data pins over 1.0 ns, slow       10 (worst 2.17 ns)        18 (worst 3.2 ns)
clock pins over 150 ps, slow           3,409 (worst 0.287 ns)    3,272 (worst 0.408 ns)
clock pins over 150 ps, fast           1 (worst 0.154 ns)        0 (worst 0.140 ns)
nets over the antenna ratio            33                        18
overflow                               0                         0
=====================================  ========================  =======================

The gate was missed only on capture hold at the fast corner, as in the run of main's head after release
1.3 (``runs/release-1.3-head.rst``), and the run went on (``ROUTE_GATE_STOP=0``), leaving it to the ECO. The
hold-buffer check by the shared rule reads 1.91% on ``5_1_grt.odb`` (1,048 cells), and the old name-only
count 1,045 cells, also 1.91%: before the ECO nearly every hold cell is a ``hold<N>`` buffer.

Detailed routing
----------------

The first detailed route started at 01:42 with 62,406 violations after iteration 0. Its counts by iteration:

=========  ========  ========  ========  ========  ========  ============  ============  ========  ======  ======
iteration  0         1         2         3         4         5 to 9        10 to 16      17        18      19
=========  ========  ========  ========  ========  ========  ============  ============  ========  ======  ======
count      62,406    25,119    23,558    3,500     1,782     1,282 to 905  873 to 616    2,062     805     662
=========  ========  ========  ========  ========  ========  ============  ============  ========  ======  ======

Iterations 0 to 2 took 11, 7 and 7 minutes at eight threads and the later ones under ten each, until
iteration 17 rose to 2,062 violations, most of them Metal4 and Metal5 shorts (321 and 969) with 295 on
TopMetal1. Iteration 18 then ran for 50 minutes and iteration 19 for 29 minutes, each on one thread for
most of that time, and ended at 805 and 662 violations (Metal4 shorts 358, Metal5 134, Via4 cut spacing
59 after iteration 18). Release 1.3's first detailed route ended after 27 iterations in 2 h 01 min.
Iteration 20 took about 50 minutes as well and ended at 487. The run was still in iteration 21 when the
session landed, so the route stage, the ECO, the GDS and the sign-off did not run, and this release has no
verdict. The ``ECO_DEADLINE`` of 04:00 would have been moved by a watcher script to 15 minutes after the end
of the route stage, and a second clone was set to sign off the routed layout without an ECO round beside it.
Neither started, because the route stage never ended.

Where the router is stuck
~~~~~~~~~~~~~~~~~~~~~~~~~

The router writes its violations every five iterations (``5_route_drc.rpt-N.rpt``). After iteration 15 the
617 violations lay between x = 1,576 and 2,067 um and y = 1,123 and 2,537 um, in several channels. After
iteration 20 all 487 lay in one patch of about 180 x 220 um, x = 1,967 to 2,146 um and y = 2,348 to 2,566 um.
That patch is on bank 3 (``u_bank3``, x = 1,725 to 2,510 um, y = 2,348 to 2,539 um, mirrored, pins on its
north edge), 242 to 421 um from its west edge, over the macro and the channel edge above its pins:

================================  =====
violation after iteration 20      count
================================  =====
Metal4 short                      187
Metal5 short                      89
Metal5 spacing                    87
Metal4 spacing                    51
Via4 cut spacing                  32
TopMetal1 short and spacing       40
TopVia1 cut short                 1
================================  =====

352 of them name VDD or VSS, 45 bank 3's own pins, and the most frequent signal nets are bank 3's write
data (``u_sorter.channel_data``, 125). So the router is stuck in bank 3's pin band under the macro's Metal4
supply pins and the Metal5 straps, not on the channels as a whole. The cause, traced after the session on
this run's databases, is in ``runs/release-1.5.rst``: the global route sessions' legalizer had pushed the
channel's own cells across the bank, and their nets came down into the channel through that band. A copy of the
global route database routed again at six threads gave the same counts for iterations 0 to 7 (62,406 to
1,017), so the first iterations do not depend on the thread count; it was stopped there.

Open
----

- The route stage, the ECO, the GDS, sign-off, the project's checks and the hand-off views of this layout.
- The hold-buffer figure by the shared rule on a final layout. On this run's global route it is 1.91%.
- A weakness found by reading the change after the run started: the FIFO read side's reset is the AND of
  ``rst_core_n`` and the flop ``rd_run``. If a core reset request takes hold on the same ``clk`` edge at which
  ``rd_run`` rises after a pointer reset, the AND can pulse high for the skew between the two, an
  asynchronous release and re-assertion just after that edge. The write side's AND of ``rst_ing_n`` and
  ``wr_run`` has the same shape. Static timing checks removal on both paths but not such a pulse. Neither
  the bench nor any check here can show it, and the RTL was left as it is for this run.
