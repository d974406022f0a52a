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
