Release 1.2 run
===============

Release 1.2 is one ``make signoff`` of main from a clean clone in ``/var/cache/ecr_r12x`` at eight threads.
It started at 19:08:37 UTC on commit cd69f34, 1 h 13 min into its session, and was moved once, at
21:03:58, to commit cc65103, which adds the reworked ECO and changes no input of a finished stage. The
layout is cc65103's. The first attempt at release 1.2 (commit 2650fb0, below) stopped in detailed routing
and kept nothing past global route.

The design is the fifth closure round's RTL with the bitmap search in test group 1 and the egress divider
held in reset in scan mode, and the back end of route-11 with three changes: the back end split by stage
(``flow/grt.mk``, ``flow/route.mk``), a route stage that keeps its work (``runs/route-stage.rst``), and the
ECO in rounds. The one global route (``runs/grt-one-route.rst``) and the tree's second capture group step
(``runs/tree-step.rst``) had not passed their copies when the run started, so they wait for the next run.

Moves and restarts
------------------

=========  ========  ===========================================================================
time       commit    what changed
=========  ========  ===========================================================================
19:08:37   cd69f34   ``make signoff NUM_CORES=8`` started with ``ECO_DEADLINE`` at 21:05
21:03:58   cc65103   ECO rework merged (``flow/eco*``, the ECO list in ``flow/stamps.tcl``)
=========  ========  ===========================================================================

The first make was stopped once its route stamp was written, the clone was checked out at cc65103 and
``make signoff NUM_CORES=8 ECO_ANTENNA_ROUNDS=1`` started again with ``ECO_DEADLINE`` at 21:30. The stamps
kept synthesis, the tree, global route and the route stage (``stamps.tcl`` found every input unchanged),
and the flow's final report (2 min 42 s) ran a second time because the first make had just started it.
The deadline moved because the copy of one ECO round showed that a round on a database with few antenna
nets takes about 15 minutes, and 21:05 would have left the ECO no round at all.

Stage times
-----------

=========================================  ================  ============  ============================
stage                                      wall time         budget        result
=========================================  ================  ============  ============================
synthesis, floorplan and placement         7 min 17 s        5 min
tree and its repair steps                  11 min 35 s       10 min
global route, sessions and the gate        25 min 1 s        20 min        gate not met, as base build
detailed route, first pass                 43 min 15 s       25 min        0 violations
antenna rounds (three)                     27 min 49 s       15 min        1 net left
routed database in all                     1 h 55 min        1 h 15 min
final report, second time                  2 min 42 s
ECO (two rounds, one cut)                  28 min 25 s       45 min        round 1 chosen
GDS with seal ring and fill                11 min 22 s       15 min
sign-off with views and checks beside it   31 min 8 s        1 h           SIGNOFF FAIL
hand-off                                   10 min 29 s       20 min
whole run                                  3 h 20 min        3 h 35 min    ended 22:28:26
=========================================  ================  ============  ============================

The copies beside the run took about seven further threads, and up to nine for short spells (a build of main to detailed routing at four,
the global route trial at three, the ECO copy at six), so the run's early stages ran slower than release
1.2's first attempt (placement 3 min 55 s, tree 8 min 20 s, global route 18 min 20 s, first pass 22 min
53 s).

Route gate
----------

``5_1_grt_gate.rpt`` (worst slack and TNS in ns) is equal line for line to the copy of main built beside it
at 812f963, so placement, tree and global route repeat exactly::

  mode     corner     setup   setup TNS      hold    hold TNS
  func     slow      -0.515      -0.515     0.127       0.000
  func     fast       2.967       0.000     0.056       0.000
  mbist    slow      -0.515      -0.515     0.127       0.000
  mbist    fast       2.722       0.000     0.056       0.000
  shift    slow       3.797       0.000     0.127       0.000
  shift    fast       8.392       0.000     0.056       0.000
  capture  slow      -0.515      -0.515     0.127       0.000
  capture  fast       1.453       0.000    -0.076      -0.140

  ROUTE GATE NOT MET: func slow setup -0.515, mbist slow setup -0.515, capture slow setup -0.515, capture fast hold -0.076

``make signoff`` exports ``ROUTE_GATE_STOP=0``, so the build went on.

Detailed routing and antenna rounds
-----------------------------------

The first pass went 40,021, 17,162, 16,466 and 1,436 violations in its first four iterations and ended at
none. It puts 34,543 um on TopMetal1 and 1.13 m on Metal5, out of 5.42 m. The flow's antenna check then
found 574 nets over the ratio (release 1.1: 86), which the hold sessions at global route bring back
(``runs/grt-one-route.rst``). The rounds report, ``5_2_antenna_rounds.rpt``::

  round  try  status    seconds detail
  1      1    ok            992 nets 574 diodes 952 moved 16 restart 8684 violations 0 left 28
  2      1    stopped       212 ERROR DRT-0206, nets cut: _00025_
  2      2    ok            230 nets 28 diodes 40 moved 4 restart 1136 violations 0 left 3
  3      1    ok            227 nets 3 diodes 3 moved 7 restart 64 violations 0 left 1
  output: 5_2_antenna_3.odb, nets over the ratio: 1

Round 2 stopped on ``_00025_``, the net that feeds bank 7's SRAM read enable, as the first attempt's first
round did. The retry removed that net's wires and ran the round again from the same database, and it
ended at no violation. The copy of the route stage's first round (``runs/antenna-sram-pins.rst``) found the
cause: the step that brings fenced gates' diodes into their fence legalizes the whole block with the
flow's reach of 1,458 sites, and the chains of moves it makes pull routed cells off their wires. One of the
16 cells moved in round 1 is ``_47879_``, the inverter that drives ``_00025_``. Round 1 ended at no
violation, and round 2, which moved only four of its own diodes, found the net cut. That copy locks every routed cell while
the diodes are legalized, and its round moved no routed cell. The fix waits for the next run.

ECO
---

Each round starts from the routed and extracted database of the round before and writes its own
(``flow/eco.mk``). Inside a round, electrical repair comes first, then setup in func, mbist and capture at
the slow corner, then hold in every mode at each corner alone under the four-mode setup guard, then the
detailed route of the changed nets with one antenna round, the extraction and a re-time of every mode at
both corners with sign-off's capacitance scaling. From ``6_eco_rounds.rpt`` (worst slack and TNS in ns,
slew and capacitance counts at that corner):

=====  =======  ========  =========  ========  =========  ====  ====  =====  =======  =======
round  corner   setup     setup TNS  hold      hold TNS   slew  cap   cells  route s  round s
=====  =======  ========  =========  ========  =========  ====  ====  =====  =======  =======
0      slow     -0.376    -0.607     -0.107    -0.217     32    43
0      fast                          -0.081    -0.205     0     0
1      slow     -1.102    -7.895     0.144     0.000      72    33    139    377      848
1      fast                          -0.020    -0.050     0     6
2      slow     -1.156    -1.156     0.144     0.000      46    29    33     407      832
2      fast                          -0.028    -0.051     0     2
3      open
=====  =======  ========  =========  ========  =========  ====  ====  =====  =======  =======

The slow rows give the worst mode (func's hold in round 0, capture's setup after it), the fast rows the
worst hold at the fast corner (func in round 0, capture after it). Round 3 is open: it was not started,
because the deadline of 21:30 had passed. Shift keeps -0.020 ns at the fast corner
in rounds 1 and 2. No round closes hold, so round 1 went on as the one with the least hold TNS (0.073 ns in
all against 0.074 in round 2), with 40 new setup misses listed in the report. Round 2's setup TNS was far
smaller, but the rule ranks hold first.

Setup got worse inside the rounds because the repair sessions read the round's starting extraction, and in
this OpenSTA a net that a session changes keeps its old parasitics, or only its pin loads when new, until
the round's own re-time. The setup sessions read +0.05 ns and +0.12 ns at their end, and the re-times
-1.102 and -1.156 ns. The new misses sit on the sorter pipeline's word registers into
``u_pipeline.u_nonempty``, ``u_bitmaps.update_enable``, ``u_output.output_enable`` and ``b_read_north``, and
on the bitmap search. A trace of round 1's database in capture at the slow corner, on its own extraction
scaled as sign-off scales it, shows the cause. Round 1's electrical repair put ``fanout14377`` in front of
eight loads as an ``sg13g2_buf_1``, sized on a net with no wire yet::

  Fanout      Cap     Slew    Delay     Time   Description
       2    0.015    0.035    0.139    6.429 ^ fanout9863/X (sg13g2_buf_8)
       8    0.280    1.761    1.310    7.739 ^ fanout14377/X (sg13g2_buf_1)
       4    0.048    0.614    0.914    8.653 v _23887_/Y (sg13g2_inv_1)
  ...
                                     -1.102   slack (VIOLATED)

Round 0's worst path to the same endpoint had 0.380 ns of slack. Round 2 sized the buffer up to
``sg13g2_buf_2`` on round 1's extraction and left a single setup miss, but it is not the round that went
on. The ECO copy on a route without antenna rounds (``runs/eco-round.rst``) did not show
this. It reached +0.191 ns of setup in every mode after one round of 48 minutes.

GDS and sign-off
----------------

The GDS with seal ring, the kit's metal fill and the project's Activ, GatPoly and Metal1 fill took 11 min
22 s (budget 15). ``signoff run --record -j 6`` started at 21:46:47 beside the views (3 min 9 s) and the
project's checks (18 min 50 s) and ended at about 22:18, so sign-off with its neighbours took 31 minutes
against the hour planned. Its verdict::

  SIGNOFF FAIL ecr_chip (not signed off): 21 passed; failed: routing, lvs, parasitics, record; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

=============  =========  ===============================================================================
check          result     figure
=============  =========  ===============================================================================
routing        fail       29 of 47,496 signal nets open, the nets of the cells that antenna round 1 moved
lvs            fail       26 of 27 items, the same 29 nets each in two pieces
parasitics     fail       29 of 47,432 loaded nets with no or partial parasitics at every corner
record         fail       the pending row for the record check had nothing left under it
slack          open       67 of 72 items; setup -0.810 ns func and mbist, -1.102 ns capture (slow);
                          hold -0.020 ns shift and capture (fast, ``ing_snapshot_q[7]`` into the SPI)
clocks         open       43 of 47 items; clock-pin slew 237 ps typical (16 of 7,383 pins), every mode
electrical     open       21 of 37 items; 52 slew pins (3.359 ns against 2.507) and 13 capacitance pins
                          (535.5 fF against 300) at the slow corner
antenna        open       12 nets, all on the open ingress data nets at their hold cells
drc            pass       3 of 3 items, with seal ring and fill
ir, power      pass       2 of 2 and 5 of 5 items (54.6 mW)
others         pass       design, size, structure, bench (17), equiv, placement, grid, coverage, corners,
                          macros, gatesim (24), constrained, exceptions, sdc, crossings, mutants, rtl, goals
=============  =========  ===============================================================================

The open nets decide this release. The route stage's first antenna round moved 16 routed cells when it
legalized its diodes, and its router ended at no violation without reconnecting their pins. Only the
second round's connectivity check stopped on one of them (``_00025_``, retried and mended), and the other
nets reached sign-off cut. Among them are bank 7's write strobe ``u_core.u_bank7.write``, three bits of
the ingress data bus and several clock load cells, so the layout is not usable. The gate-level runs pass
because they read the netlist, which is whole. The next run needs the round with the routed cells locked
(``runs/antenna-sram-pins.rst``) and a check after every round that no net is cut, which the route stage
does not have yet.

Each mode's worst path at the slow corner is in ``build/signoff/ecr_chip/timing/MODE/slow_1p08V_125C``.
Setup in func and mbist ends at ``u_pipeline.u_nonempty`` from ``c_word[47]`` (-0.810 ns), capture at
``u_bitmaps.update_enable`` from ``u_word[47]`` (-1.102 ns), both through ``fanout14377``, and shift has
+4.86 ns. The sign-off figures equal the ECO's own re-time of round 1 to the picosecond, so the flow's
extraction at sign-off's scaling and sign-off's own agree on this layout.

Project checks and views
------------------------

The views and the project's checks ran beside sign-off on the ECO layout. Every check ran, and only the
floorplan check failed::

  CHECK views PASS 14 of 14 files, 168 of 168 port arcs (56 ports with a budget, 3 corners)
  CHECK reset_xprop PASS 0 unknown samples of 5052
  CHECK scan_shift PASS 0 mismatching bits in shift, 0 after capture, 1221 bits captured, 0 scan_en changes beside a pulse (8 chains, 7054 flops, ecr_chip_scan.v)
  CHECK hold_buffers PASS 1.98% of cell area (limit 8.0%)
  CHECK shift_ir_drop PASS 0.787% worst rail at 1.25 times power (VDD 0.787%, VSS 0.562%, limit 2%, fed at the pad ring (VDD 121, VSS 132 links))
  FLOORPLAN FAIL: 8 checks failed on .../eco/6_final.odb
  CHECK via_pairs PASS 0 pairs of different nets within 0.22 um (Via1 0, Via2 0, Via3 0, Via4 0), 997103 cuts, 0 without owner, 0 supply pairs ignored, 25 s
  check-test-clocks shift: PASS, no test clock pad reaches a data pin
  check-test-clocks capture: PASS, no test clock pad reaches a data pin
  CHECK mbist_netlist PASS 12 of 12 ports pass (10267 clk cycles, slow corner's delays)
  CHECK mbist_netlist PASS 12 of 12 ports pass (10266 clk cycles, fast corner's delays)
  CHECK scan_table PASS 8 chains, 7054 flops, 328 lockup latches, 0 differences from the chain report

March C- gives one line per SRAM port at each corner (FIFO ports A and B, directory ports A and B, banks
0 to 7), and every line passes. The floorplan check passes utilization (55.8%), macros, keep-outs, pads,
routing layers, the grid and the SRAM pin bands (15.4 to 17.1%, densest bin 30.1% against 35%), and the
eight chains, each inside its test group. The eight bank channel fences fail, at 47.1 to 47.8% in all with
their densest 50 um bins at 50.1 to 54.3% against 50%. The check reads the final layout, with the tree,
the repair buffers and the diodes in it, and it was not run on this run's placement, so how much each
added is not known.

The scan and MBIST checks and the gate-level runs read the netlist, which is whole, so they do not see the
open nets.

Hand-off analyses
-----------------

``make handoff`` ran after sign-off on its parasitics. The correlation (``build/checks/correlation.log``)
compares, for the 20 worst endpoints of each mode, the global route at nominal and at sign-off's RC, the
flow's extraction at nominal and at sign-off's scaling, and sign-off:

=======  ===========================  ===========================================  ================
mode     check                        reference below the global route, at most    worst, sign-off
=======  ===========================  ===========================================  ================
func     setup, slow                  1.466 ns                                     -0.809 ns
mbist    setup, slow                  1.466 ns                                     -0.809 ns
shift    setup, slow                  0.286 ns                                     met
capture  setup, slow                  1.379 ns                                     -1.102 ns
func     hold, fast                   0.111 ns                                     met
mbist    hold, fast                   0.111 ns                                     met
shift    hold, fast                   0.207 ns                                     -0.020 ns
capture  hold, fast                   0.207 ns                                     -0.020 ns
=======  ===========================  ===========================================  ================

The flow's extraction at sign-off's scaling equals sign-off on every listed endpoint in every mode. Every
gap above 0.1 ns lies between the global route and the layout. In setup the stage table puts the largest
gaps on buffers that the ECO added after global route and sized without wire: ``_23887_/A`` behind
``fanout14377`` (buf_1, 164 um, 0.297 against 1.335 ns) and ``fanout10062/A`` behind a buf_1 on 592 um
(0.393 against 1.275 ns). In hold the worst endpoint, the SPI's ``read_shift_q[7]``, read 0.175 ns on the
global route and -0.020 ns signed off, while no data stage on its path moved by more than 0.06 ns, so the
rest of the gap is in its clock arrival, which the stage table does not split.

The paths between test groups on sign-off's parasitics (``make group-paths``, 57 start and end pairs)
miss the 0.45 ns setup bar on five pairs, all from the sorter pipeline in group 2: into the bitmaps in
group 1 (-1.102 ns, 7 endpoints below zero), into the output stage (-0.900 ns, 4), the drain (-0.063 ns, 1)
and the read order (+0.127 ns) in group 3, and from the drain in group 3 into the bitmaps (+0.205 ns). Hold
at the fast corner misses on two pairs from the drain in group 3 into group 2 (-0.018 and -0.008 ns, one
endpoint each). Every other pair passes both bars at both corners.

The clock report at three corners (``make clock-report``) gives the test group means in capture at the
slow corner as 5.627, 5.519, 5.587 and 5.469 ns in ``scan_clk0`` to ``scan_clk3``. Against the 0.4 ns
bar from each clock's mean, 59 flops of group 2 (-0.480 to +0.379 ns) and 29 of group 3 (up to +0.484 ns)
lie outside, and groups 0 and 1 lie inside, the SPI root of ``scan_clk1`` at +0.228 ns. The divider's
own 27 leaves sit 0.274 ns before group 3's mean.

The latency check passed (``eviction_to_write_cycles 9``, bound 9, 11 of 12 runs print it, no assertion
failure), and idle power on sign-off's typical parasitics is 14.4% of full load (3.79 mW against
26.38 mW, limit 15%).

First attempt on 2650fb0
------------------------

The first release 1.2 run, one ``make signoff`` of commit 2650fb0 in ``/var/cache/ecr_r12``, reached its route gate (equal to route-11's: setup -0.482 ns,
capture fast hold -0.055 ns) and a first detailed route at no violation in 22 min 53 s, then found 539
nets over the antenna ratio. Its first antenna round ran inside the detailed routing session and stopped
with ``DRT-0206`` on ``_00025_``, and the stage wrote no database, so nothing past global route was kept,
and the folder itself was gone when this session began. That stop is what the route stage of this run was rebuilt for,
and its row in ``runs/runs.csv`` is ``release-1.2-first``.

Not run or not checked
----------------------

- ``signoff run --release`` was not run, because the verdict was not a pass.
- The kit's extra DRC rules (``make drc-extra``) were not run on this layout.
- The open nets were not mended, and no second sign-off ran. Mending them needs a route of those nets, a
  new GDS and a whole sign-off, about an hour and a half, which did not fit before the landing.
- The route stage had no check of its own that a round left every net whole, so its report called round 1
  ``ok`` on a database with cut nets, and the ECO's own check counted only nets without any wire. Main now
  has one (``runs/open-nets.rst``): it finds 17, 18 and 20 cut nets after the three rounds and 29 on the
  ECO layout, and a copy with those 29 routed again passes it and sign-off's routing, LVS and parasitics checks run
  alone. No other sign-off check ran on that copy.
- The one global route, the tree's second group step and the locked antenna rounds are on main after this
  release and have run only on their copies (``runs/grt-one-route.rst``, ``runs/tree-step.rst``,
  ``runs/antenna-sram-pins.rst``), the locked round not to its end.
- The bench, equivalence, coverage and mutants ran inside sign-off on this commit. The CI bench and the
  floorplan check on the placement of this run were not run separately.
