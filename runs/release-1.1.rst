Release 1.1: the fourth closure round, routed, through its ECO and signed off as far as it goes
===============================================================================================

Release 1.1 is one ``make signoff`` of the fourth closure round's RTL and back end, run from a clean clone in
a folder of its own under ``/var/cache`` with ``NUM_CORES=8`` and left to its end. It started at 00:15:39
UTC on commit 94b65f9. A first start on commit 74217d5 at 00:09:35 was stopped four minutes later, still in
synthesis, because ``make signoff`` then ran sign-off, the views and the checks one after another, which
would have ended the run near 5 h 40 min. Commit 94b65f9 runs sign-off on six threads beside the views and
the checks, and the hand-off analyses after it. The clone was then moved twice, to a34b44a (the clock
report at the typical corner too) and to 935f3fb (sign-off with the release bars beside the correlation
and the group paths, and rows R78 to R82 of the design review). Both commits change only files that no
stage's stamp reads (``mk/checks.mk``, ``mk/handoff.mk``, ``doc/design_review.rst``), and the moves came
while the run was in its placement and global route stages. Everything below ran on 935f3fb.

The design is the RTL and back end of trial route-9 (``runs/route-9.rst``). The synthesized netlist is
byte for byte route-9's, and the tree, the global route and its gate report came out the same, so the
release's global route is route-9's and missed the route gate on hold in the same places. ``make
signoff`` records the gate and goes on.

Stage times
-----------

=========================================  ================  ================  ==========================================
stage                                      wall time         plan              result
=========================================  ================  ================  ==========================================
synthesis, floorplan and placement         12 min 8 s                          netlist identical to route-9's
tree and 27 repair steps                   24 min 47 s                         as route-9 (func -0.23 ns)
global route, 13 sessions and the gate     53 min 6 s                          gate not met on hold, as route-9
detailed route and two antenna rounds      1 h 24 min 30 s   1 h 30 min        0 violations, 2 nets over the ratio
extraction and final report                4 min 52 s
to the routed database                     2 h 59 min 29 s   3 h
ECO, 12 sessions, route and extraction     1 h 30 min 5 s    45 min            3 nets over the antenna ratio
GDS, seal ring and fill                    33 min 8 s        15 min
sign-off beside views and checks           running           45 min
hand-off analyses                          not started       (in the 45 min)
=========================================  ================  ================  ==========================================

Global route and detailed routing
---------------------------------

The route gate (``5_1_grt_gate.rpt``) equals route-9's line for line: setup met in every mode (func, mbist
and capture +0.134 ns, shift +5.008 ns), hold -0.197 ns at the slow corner in every mode (the channels'
BIST compare), -0.042 ns at the fast corner in func and mbist and -0.146 ns in capture (stage B's south
copy into the channels), no overflow, 6.31 m of wire. The build printed ``ROUTE GATE NOT MET`` and went
on, as ``make signoff`` should.

Detailed routing repeated route-9's rounds exactly (37,950, 17,250, 16,008, 891, 187, 89 violations in
rounds 0 to 5, 13 min 6 s, 10 min 0 s and 10 min 38 s for the first three) and ended its first pass at no
violation. Antenna round 1 found 86 nets, put in 135 diodes and restarted at 4,712 violations; round 2
found 6 nets, put in 12 diodes and restarted at 173. Two nets stay over the ratio after the two rounds
(FLW-0084), as in route-9. In all 1 h 24 min 30 s against route-9's 1 h 27 min 34 s and the plan's 1.5 h,
above the 45-minute bar of the closure rounds. The flow's extraction and final report took 4 min 52 s.

ECO
---

The ECO ran main's order of release 1.1: every mode timed at each corner alone on the flow's extraction
(scaled as sign-off reads it), then twelve repair sessions, the global route of the 2,017 nets they changed,
a detailed route with antenna rounds, and the flow's extraction. It took 1 h 30 min 5 s against the plan's
45 minutes: timing 5 min, the sessions 12 min, the global route 1 min, and the detailed route with its
antenna rounds 1 h 8 min, most of it in stubborn-tile iterations at 42 violations of the first antenna
round's reroute.

Before the ECO (``6_eco_before.rpt``, worst slack and TNS in ns)::

  mode     corner     setup   setup TNS      hold    hold TNS
  func     slow      -0.375      -1.293    -0.863      -3.033
  func     fast       2.915       0.000    -0.255      -1.108
  mbist    slow      -0.375      -1.293    -0.863      -3.033
  mbist    fast       2.915       0.000    -0.255      -1.092
  shift    slow       6.336       0.000    -0.863      -3.033
  shift    fast       8.558       0.000    -0.255      -0.884
  capture  slow      -0.797      -2.820    -0.863      -3.049
  capture  fast       1.408       0.000    -0.255      -1.702

Routed, the channels' BIST compare misses hold by 0.863 ns at the slow corner in every mode (route gate:
-0.197 ns), and func setup is route-9's -0.375 ns on bank 4's address registers.

Each session's own view before and after it (worst setup, worst hold; sessions with both corners loaded
show the two corners mixed, so their setup and hold figures are not sign-off's):

=====  ==========================  ==================  ==================
step   session                     before              after
=====  ==========================  ==================  ==================
2      func setup, slow            -0.38 / -0.86       +0.01 / -0.86
3      mbist setup, slow           +0.01 / -0.86       +0.01 / -0.86
4      capture setup, slow         -0.22 / -0.86       +0.01 / -0.86
5      func hold, slow and fast    -1.65 / -5.38       -1.65 / +0.05
6      mbist hold, slow and fast   -1.49 / -5.38       -1.49 / +0.05
7      shift hold, slow and fast   +6.34 / -0.01       +6.34 / +0.05
8      capture hold, both          +0.01 / -0.18       +0.01 / +0.05
9      func div2hold, fast         +2.92 / -0.07       +2.92 / -0.07
10     mbist div2hold, fast        +2.92 / -0.07       +2.92 / -0.07
11     func setup, slow            +0.01 / +0.13       +0.01 / +0.13
12     capture setup, slow         +0.01 / +0.13       +0.01 / +0.13
=====  ==========================  ==================  ==================

The hold sessions with both corners loaded read func hold at -5.38 ns, a figure that no single-corner
view gives (the divided clock's latency mixed across corners), and put in 66, 24 and 1 hold cells. After
the ECO's route, 370 of the changed nets had no guide or wire after the incremental route and none after
the full one (``6_eco_route.rpt``), and the flow's antenna check leaves 3 nets over the ratio after the
ECO's rounds (``drt_antennas.log``: net10636, net10162, net9821).

Main's ECO order differs from the plan's, and the differences stand in this run. Its hold sessions load
both corners and guard setup in their own mode only, two setup sessions follow the hold sessions, and
nothing times every mode again after the ECO's route or repeats hold where it reopened. Commit 2af0c95
and the later ones on main change that order (hold in every mode at each corner with the four-mode guard,
re-timed after each session, then the route, a re-time of every mode at both corners and at most two more
rounds), which has not run on a routed database.

Sign-off
--------

The GDS with seal ring and fill took 33 min 8 s (the project's density fill alone about 23 minutes),
and sign-off started at 05:18 UTC on six threads with the views and the checks beside it. It had not
ended when the session had to land, so there is no verdict line and no ``report.json``. The checks it had
finished by 05:48 UTC, from ``build/signoff_run.log``::

  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed       (29,266 of the 64,000 cells planned)
  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed       (compared with scan_en = 0, test_mode[0] = 0)
  PASS  placement    3 of 3 items passed
  PASS  bench        17 of 17 items passed
  OPEN  antenna      0 of 1 items passed
  PASS  grid         11 of 11 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  coverage     3 of 3 items passed       (99.8% of lines, 99.3% of branches)
  OPEN  electrical   13 of 37 items passed
  OPEN  slack        55 of 72 items passed
  PASS  corners      18 of 18 items passed
  PASS  power        5 of 5 items passed
  PASS  routing      5 of 5 items passed
  PASS  macros       15 of 15 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  constrained  33 of 33 items passed
  OPEN  clocks       39 of 47 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          40 of 40 items passed

The slack items that miss, as the log prints them (worst slack, endpoints that miss; five more items are
only in the report that the run had not yet written):

================================  ==========  ==============  ===========================================================
item                              slack (ns)  endpoints       worst path
================================  ==========  ==============  ===========================================================
setup, func, slow                 -1.455      112 of 15,926   search ``use_nonempty_q`` to ``bucket[0]``
setup, capture, slow              -1.675      234 of 15,923   drain ``clear_bucket[3]`` to ``nonempty[217]``
hold, func and shift, slow        -0.083      2               bank 1 channel ``bank_addr[2]`` to a lockup latch
hold, func and shift, typical     -0.032      3               the same
hold, func and shift, fast        -0.010      2               the same
output hold, func, fast           -0.071      6 of 19         ``eg_data[14]`` at its pad
hold, capture, slow               -0.197      4               stage B ``b_word_north[32]`` to bank 1's ``bank_wdata[32]``
hold, capture, typical            -0.149      6               the same
hold, capture, fast               -0.119      8               the same
================================  ==========  ==============  ===========================================================

Setup is about 1.1 ns worse than the flow's extraction read before the ECO, on the bitmap search and the
drain's clears of the bitmaps. That the ECO's hold sessions with both corners loaded put cells there is
inferred from their -5.38 ns views and was not traced on the paths. Hold is close to met in func and shift
(two or three endpoints, worst -0.08 ns), and the channels' BIST compare, -0.86 ns before the ECO, is no
longer the worst hold path. Capture hold misses on stage B's north copy into a channel, the boundary that
the fifth round removes. The antenna check finds 3 nets over the ratio on Metal3 (232.63, 265.36 and
455.72 against 200), all left by the ECO's reroute. Electrical misses 129 slew pins at the slow corner
(worst 4.226 ns against 2.507 ns on stage B's south word register input) and 109 capacitance pins (worst
668.7 fF on a fanout buffer, limit 300 fF). Clocks misses clock-pin slew at the typical corner (312 ps
against 150 ps, 244 of 7,371 pins, worst bank 1's channel ``bank_wdata[35]``) and port-register skew in
shift (1.361 ns against 0.6 ns on the divider register in ``scan_clk3``, 1.285 ns on bank 7's channel
``access_enable`` in ``scan_clk2``, 63 registers). Sign-off's timing paths are under
``build/signoff/ecr_chip/timing/MODE/CORNER/`` of the run.

Project checks and hand-off analyses
------------------------------------

The views and the project's checks ran beside sign-off and printed, by 05:48 UTC::

  CHECK views PASS 14 of 14 files, 168 of 168 port arcs (56 ports with a budget, 3 corners)
  CHECK reset_xprop PASS 0 unknown samples of 5052
  CHECK scan_shift PASS 0 mismatching bits in shift, 0 after capture, 700 bits captured, 0 scan_en changes beside a pulse (8 chains, 7055 flops, ecr_chip_scan.v)
  CHECK hold_buffers PASS 2.48% of cell area (limit 8.0%)
  CHECK idle_power PASS 13.4% (idle 3.49 mW, workload 26.08 mW, limit 15%)
  CHECK shift_ir_drop PASS 0.825% worst rail at 1.25 times power (VDD 0.562%, VSS 0.825%, limit 2%, fed at the pad ring (VDD 121, VSS 132 links))
  CHECK latency PASS eviction_to_write_cycles 9 (bound 9, 11 of 12 runs print it, 0 assertion failures)
  CHECK via_pairs PASS 0 pairs of different nets within 0.22 um (Via1 0, Via2 0, Via3 0, Via4 0), 1007283 cuts, 0 without owner, 0 supply pairs ignored, 54 s

Idle power reads the flow's extraction of the ECO layout, since sign-off's parasitics did not exist when
the check ran. The floorplan check, test clock pads, March C- on the final netlist, the chain table, the
functional IR report and the clock report at three corners were still to run, and the hand-off analyses
(``make correlation`` with sign-off's SPEF, the group table on the final layout and ``signoff run
--release``) come after sign-off, so none of them has a figure here.

What failed, was skipped or was not run
---------------------------------------

- The run did not end inside the session: at landing sign-off, the checks and the hand-off analyses were
  still running, so release 1.1 is not cut and the figures above are partial.
- The ECO took twice its budget and ends without a re-time of every mode, its hold sessions loaded both
  corners (the divided clock then reads hold misses that no single-corner view has), and its layout keeps
  three nets over the antenna ratio in the flow's own check.
- Detailed routing took 1 h 24 min against the closure rounds' 45-minute bar.
- The route gate was not met (hold), as on route-9; the run went on past it by design.
- The hand-off target and the group table on sign-off's parasitics (``GROUP_PATHS_SPEF_*``, new in this
  run's commits) have not run yet, so neither has been seen to work or to fail on a bad input.
- The kit's extra DRC rules are left out of sign-off, as before, and ``make drc-extra`` was not run.
