Release 1.3, first attempt
==========================

This was the first attempt at release 1.3. It reached the ECO's first round at 04:13, 4 h 18 min into its
session, because the first detailed route took 2 h 04 min, and it was stopped in that round when its
machine was shut down, with no GDS and no sign-off. This record covers what it reached. The release run
that went through sign-off is in ``runs/release-1.3.rst``.

The attempt was one ``make signoff`` at eight threads on a machine with 15 cores and 47 GiB, the same kind
as release 1.2's. It holds four changes over release 1.2: the 1.0 ns repair slew target without
``sg13g2_buf_1`` (``flow/repair_target.tcl``), setup tables at global route that read the route the
sessions wrote, delay cells in front of endpoints that the timer marks as clock pins (the SPI's
``read_shift_q`` in shift and capture), and the ECO in two routed halves (``runs/eco-halves.rst``). The
one global route, the tree's second capture group step, the locked antenna rounds and the open-net mend,
all merged after release 1.2, run here for the first time in a whole build.

Clones and moves
----------------

Two clones ran side by side until the route gate, so that the slew target could be judged against main's
gate at the same thread count. ``/var/cache/ecr_r13`` was main's head and stopped after its gate;
``/var/cache/ecr_r13t`` went on as the release.

=========  ===========  ========  ==================================================================
time       clone        commit    what happened
=========  ===========  ========  ==================================================================
23:55:42   ecr_r13      1dcb08f   ``make signoff NUM_CORES=8`` started on main's head
00:15:31   ecr_r13t     d6d09d7   clone made with ecr_r13's build after its tree stamp (slew target,
                                  tables on the sessions' route)
00:17:46   ecr_r13t     d6d09d7   started again with the sources' dates set back, because the first
                                  two starts rebuilt from synthesis (below)
00:35:58   ecr_r13t     afea4a7   moved inside global route (clock-pin hold cells, tables with those
                                  endpoints); global route started again
00:47:38   ecr_r13t     afea4a7   the design session stopped on UTL-0102
01:02:05   ecr_r13t     b0eeabf   moved to the fix; global route started again
01:45:35   ecr_r13      1dcb08f   stopped in detailed routing, its gate read
04:09:19   ecr_r13t     e798477   moved after the route stamp (the ECO in two halves, its hold margins);
                                  started again with ``ECO_DEADLINE`` at 04:24:19 and
                                  ``ECO_ANTENNA_ROUNDS=1``
=========  ===========  ========  ==================================================================

A fresh clone with a copied build folder rebuilt the whole chain from synthesis, because ORFS writes
``clock_period.txt`` from the SDC ahead of synthesis and every synthesis step depends on it, while the
stamps did not touch it. The stamps now keep it with the synthesis results (commit 4a4c09b). Each move
changed only inputs of the stages not yet finished, so the stamps kept the finished ones, and the
flow's final report ran again after the last move (3 min 28 s).

Slew target at the route gate
-----------------------------

No constraint sets a maximum transition, so repair worked to Liberty's 2.507 ns, and release 1.2's worst
setup path ran through an ``sg13g2_buf_1`` at 1.761 ns of slew. The repair sessions at global route and in
the ECO now hold core data nets to 1.0 ns at their corner (derived in the plan) and leave ``sg13g2_buf_1``
out. Pad nets keep Liberty's limits, and the SDC, so sign-off's bar, is unchanged. Both clones' gates
(``5_1_grt_gate.rpt``, worst slack and TNS in ns; the pin counts for main's head come from the same procs
run on its final global route):

=====================================  =======================  =======================
                                       main's head (ecr_r13)    release (ecr_r13t)
=====================================  =======================  =======================
func and mbist setup, slow             -0.470 / -5.091          -0.179 / -0.179
capture setup, slow                    -0.858 / -5.886          -0.179 / -0.301
shift setup, slow                      3.532                    4.147
hold, slow, worst mode                 0.145                    0.051
hold, fast, capture                    -0.026 / -0.031          -0.005 / -0.005
hold, fast, other modes                0.052                    0.057
core data pins over 1.0 ns, slow       4,005 (worst 3.22 ns)    18 (worst 3.2 ns)
core data pins over 1.0 ns, fast       2                        2
clock pins over 150 ps, slow           3,222 (worst 0.346 ns)   3,272 (worst 0.408 ns)
clock pins over 150 ps, fast           0 (worst 0.133 ns)       0 (worst 0.140 ns)
nets over the antenna ratio            1                        18
cells added by the sessions            669                      1,959
overflow                               0                        0
=====================================  =======================  =======================

Setup and hold are better in every mode, so the release went on with the target. The clock pins lose a
little at the slow corner (50 more over 150 ps, worst 62 ps higher): the design session's 1,312 new cells
moved loads of 173 clock nets, which were routed again. The clock leaf step of the ECO is there for the
clock-pin bar, which sign-off judges at the typical corner.

The floorplan check on the placement, on both global routes and on release 1.2's final layout shows what
the tree, repair and diodes add to the bank channel fences:

=====================================  ===============  ===================
database                               fence density    densest 50 um bin
=====================================  ===============  ===================
placement (``3_place.odb``)            44.1 to 44.3%    46.4 to 48.5%
global route, main's head              46.7 to 47.1%    49.9 to 54.3%
global route, release                  46.6 to 47.1%    49.9 to 54.3%
release 1.2, final layout              47.1 to 47.8%    50.1 to 54.3%
=====================================  ===============  ===================

The tree and its repair add about 2.6 points inside the fences, and the slew target adds nothing there
(utilization 55.7% against 56.8% over the whole core), so the fences' misses arise in the tree stage and the global route sessions.

Detailed routing and antenna rounds
-----------------------------------

The first pass took 2 h 04 min against 25 minutes planned, and 26 iterations against release 1.2's 17. It
started from 79,328 violations (release 1.2: 40,021), then went 34,800, 28,886, 6,223 and down to 155 at
the twelfth iteration, where it stayed for three iterations of about four minutes each with the wire
length unchanged (51 spacing and 77 short violations on Metal2). It went on to 62, 11, 3 and 1 and ended at
none. The late iterations ran on about one thread. The extra 1,290 cells of the slew target are the
likely cause, since the fences hold the same density in both global routes and the slow start is spread
over the whole block, but no marker was read at the stalled iterations, so the cause is not shown.

The antenna rounds locked the routed cells and moved none, and the open-net check found no cut net after
any of them (``5_2_antenna_rounds.rpt``)::

  round  try  status    seconds detail
  1      1    ok            609 nets 187 diodes 412 moved 0 cut 0 restart 5351 violations 0 left 9
  2      1    ok            307 nets 9 diodes 26 moved 0 cut 0 restart 287 violations 0 left 3
  3      1    ok            282 nets 3 diodes 4 moved 0 cut 0 restart 51 violations 0 left 2
  output: 5_2_antenna_3.odb, nets over the ratio: 2

Release 1.2's first round moved 16 routed cells and cut 17 nets. With the routed cells locked the rounds
cut none, and the one global route kept the count at the first round to 187 nets against 574.

Stage times
-----------

=========================================  ================  ============  ==================================
stage                                      wall time         budget        result
=========================================  ================  ============  ==================================
synthesis, floorplan and placement         6 min 42 s        5 min         in ecr_r13
tree and its repair steps                  13 min 5 s        10 min        in ecr_r13, copied to ecr_r13t
global route, 32 sessions and the gate     42 min 55 s       20 min        gate not met (above)
detailed route, first pass                 2 h 4 min         25 min        0 violations
antenna rounds (three)                     20 min            15 min        2 nets left, no cut net
final report                               3 min 28 s
=========================================  ================  ============  ==================================

The global route of the release ran three times in all (two stops, above), and its last run took 42 min
55 s, against 32 min 34 s for main's head beside it. The design session with the slew target took about
five minutes against one and added 1,312 cells.

ECO
---

Round 0, the routed database, timed at the ECO's start (``6_eco_round_0_*.txt``, worst slack and TNS in
ns, slew and capacitance counts)::

  func     slow      -0.341      -0.341    -0.137      -0.496     40     21
  func     fast       3.011       0.000    -0.094      -0.379      0      0
  mbist    slow      -0.341      -0.341    -0.137      -0.456     40     21
  mbist    fast       3.011       0.000    -0.094      -0.379      0      0
  shift    slow       5.508       0.000    -0.137      -0.458     40     21
  shift    fast       8.647       0.000    -0.045      -0.244      0      0
  capture  slow      -0.341      -0.484    -0.137      -0.472     40     21
  capture  fast       1.711       0.000    -0.081      -0.438      0      0

The gate's +0.05 ns of hold at the slow corner became -0.137 ns after detailed routing, and the fast
corner's -0.005 ns became -0.094 ns. The ECO exists for this, and its hold steps are in the second half.

The clock leaf step found 40 register clock pins over 150 ps at the typical corner (worst 0.302 ns) and
stepped ten ``sg13g2_buf_2`` leaves of the bank channels and bank 7's BIST clock up once, one of them twice.
Its own timing then read none over 150 ps (worst 0.148 ns), for a clock power of 16.666 mW against 16.656
mW (+0.06%). The design session added 74 cells, the setup sessions none, and the half routed 524 changed
nets. ``ECO_DEADLINE`` was set 15 minutes after the ECO's start, so that only round 1 could begin, and
``ECO_ANTENNA_ROUNDS`` was 1.
