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
=========================================  ================  ============  ============================

The copies beside the run took up to seven further threads (a build of main to detailed routing at four,
the global route and tree trials at three and four, the ECO copy at six), so the run's early stages ran
slower than release 1.2's first attempt (placement 3 min 55 s, tree 8 min 20 s, global route 18 min 20 s,
first pass 22 min 53 s) on the same machine.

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
3      not started, the deadline of 21:30 had passed
=====  =======  ========  =========  ========  =========  ====  ====  =====  =======  =======

The slow rows give the worst mode (func's hold in round 0, capture's setup after it), the fast rows the
worst hold at the fast corner (func in round 0, capture after it). Shift keeps -0.020 ns at the fast corner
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
