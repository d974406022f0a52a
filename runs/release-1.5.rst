Release 1.5: channel cells kept on their side of the banks
==========================================================

Release 1.4's first detailed route stalled over bank 3's pins (``runs/release-1.4.rst``). This record gives
the cause, read on that run's databases, the fix, and the run of main's head that carries it.

Cause
-----

After iteration 20, 485 of the 487 violations lay inside bank 3's outline, within 70 um of its pin edge and
between x = 1,960 and 2,140 um. The global route guides there (``route.guide``, in 7.2 um cells) show what
goes through that patch:

===============================================  ==========  ========  ===========
guide cells in the 70 um under the pin edge      TopMetal1   Metal5    Metal4
===============================================  ==========  ========  ===========
bank 3, x = 1,960 to 2,140 um (the patch)        540         87        6
bank 3, x = 1,760 to 1,940 um                    77          82        3
bank 2, x = 1,200 to 1,380 um                    10          9         10
===============================================  ==========  ========  ===========

TopMetal1 runs north and south, so 56 nets cross bank 3 in that patch and come down into the north channel
through the bank's pin band, where the macro's Metal4 supply pins and the Metal5 straps leave little room
for their vias. They are the channel's own nets: scan enable and reset fanout, the bank enables, the tie
cells of the channel's lockup latches, write data and hold cells. Their cells sat on both sides of the bank,
at y = 2,320 to 2,332 um just south of it and in the channel at y = 2,550 to 2,660 um.

On the tree database those cells were in the channel. The design session at global route added 1,331
cells, and its legalizer, free to move every cell, pushed existing cells out of the channel's crowded
middle rows: 321 moved more than 50 um and 173 more than 200 um, across bank 3 into the central band
(19 lockup tie cells of the north channel went to y = 2,328 um) and across bank 7 (13 of the south
channel's to y = 1,425 um). The hold sessions moved more (41 cells over 200 um in the fast capture
session, 19 in the slow func session). Release 1.3's databases were lost with its machine, so the same
count could not be read there.

Fix
---

Every repair session at global route now legalizes the way the ECO does: each cell that kept its master
is locked, so only the session's new and resized cells move (``flow/new_cells.tcl``, shared with the ECO).
New cells that would be legalized out of a fence join it under a rule that took three attempts to set,
each a ``make signoff`` in the release 1.4 folder, whose stamps kept synthesis, placement and the tree:

==========  ========  ===================================================  ==========================================
attempt     commit    rule for new cells at global route                   outcome
==========  ========  ===================================================  ==========================================
1           ded1daf   the ECO's: join the fence of the driver or of all    stopped after the design session: 728
                      the loads, moved to the middle of those pins         cells joined (517 behind a fenced driver,
                                                                           23,350 um2), the bank strips at 54% with
                                                                           50 um bins up to 79%
2           27ad104   loads only, moved onto the loads                     gate: setup -2.746 ns in func and -3.152
                                                                           ns in capture; stopped at the start of
                                                                           detailed routing
3           14404ae   loads only, and only a cell placed within 30 um of   this run
                      the fence, which keeps its place
==========  ========  ===================================================  ==========================================

In attempt 2 the rule moved repair_design's slew buffers onto their loads, which left each buffer's input
net as long as before. Every hold session then buffered about 70 nets again (about 150 cells a session
where release 1.4 added 0 to 91), and setup fell by about 0.3 ns a session. The sessions added 2,944
cells in all, against 2,044 in release 1.4.

``make check-floorplan`` gains ``channel_cells``: no cell outside the fences whose nets reach only one bank
channel may lie beyond a bank from that channel. On release 1.4 it passes on the placement and tree
databases (0 cells) and fails after the design session (23 cells) and on the final global route (36, the
farthest 216 um beyond bank 3).

The design sessions against release 1.4's. The unlocked column is a copy of attempt 3 at six threads,
branch commit b019db2, in which the sessions legalize every cell as before; it was stopped after its
design session.

==========================================  ==============  ==============  ==============  ==============
design session at global route              release 1.4     attempt 2       attempt 3       unlocked
==========================================  ==============  ==============  ==============  ==============
cells added                                 1,331           1,331           1,331           1,331
new cells joined to a fence                 none            308             114             114
existing cells moved over 50 um             321             19              19              262
existing cells moved over 200 um            173             0               0               148
``channel_cells``                           23              0               0               18
clock nets routed again after a move        157             13              11              162
total displacement by the legalizer         117,288 um      25,931 um       55,556 um       100,205 um
setup after, slow (TNS)                     -0.81 (-6.69)   -0.85 (-9.63)   -0.83 (-6.77)   -0.87 (-8.15)
core data pins over 1.0 ns                  473             234             35              391
slew and capacitance pins                   148 and 22      27 and 20       27 and 20       137 and 21
densest 50 um bin of the bank strips        50.8 to 53.9%   53.9 to 65.5%   51.3 to 59.1%   51.6 to 57.2%
==========================================  ==============  ==============  ==============  ==============

Moves count from the tree database, so they include the stock global route step ahead of the sessions,
which is the same in every column and moved no cell more than 118 um in release 1.4's log. Of attempt 3's
19 moves over 50 um, 18 are cells that kept their master (up to 102 um, the stock step's) and one is a
buffer that the session resized, which is not locked (165 um).

Clone and moves
---------------

=========  ========  ====================================================================================
time UTC   commit    what happened
=========  ========  ====================================================================================
07:37      14404ae   the release 1.4 folder, ``/var/cache/ecr_r14``, moved from release 1.4's d820f35 through
                     the two earlier attempts to 14404ae; its stamps kept synthesis, floorplan, placement
                     and the tree of d820f35, whose inputs are unchanged, and ``make signoff NUM_CORES=8
                     ECO_DEADLINE=<10:30 UTC>`` started again from global routing, 71 minutes into the
                     session
=========  ========  ====================================================================================

Global route
------------

The route gate (``5_1_grt_gate.rpt``) took 33 minutes from the tree database:

=====================================  ========================  =======================
                                       this run                  release 1.4
=====================================  ========================  =======================
func, mbist and capture setup, slow    0.155                     0.167
shift setup, slow                      4.422                     4.413
hold, slow, worst mode                 0.052                     0.058
hold, fast, capture (TNS)              -0.076 (-0.101)           -0.092 (-0.092)
hold, fast, other modes                0.055                     0.055
core data pins over 1.0 ns, slow       11 (worst 2.17 ns)        10 (worst 2.17 ns)
clock pins over 150 ps, slow           3,378 (worst 0.209 ns)    3,409 (worst 0.287 ns)
nets over the antenna ratio            0                         33
overflow                               0                         0
=====================================  ========================  =======================

The gate was missed only on capture hold at the fast corner, left to the ECO as before. ``make
check-floorplan`` on ``5_1_grt.odb`` passes ``channel_cells`` (0 cells). The bank strips' densest 50 um bins
read 51.3 to 59.1% (release 1.4: 50.8 to 53.9% after its design session), which fails ``fence_density``
against 50%, an item already open on every release. TopMetal1 guides over bank 3's patch fell from 540
to 231 guide cells (77 further west, 214 over bank 7's matching patch).

Detailed routing
----------------

The first detailed route took 27 minutes (``5_2_route``, 1,624 s) and 17 iterations, against release 1.4's
more than 3 h 40 min without an end and release 1.3's 2 h 01 min:

=========  ========  ========  ========  ========  ========  ==========  ==========
iteration  0         1         2         3         4         5 to 10     11 to 16
=========  ========  ========  ========  ========  ========  ==========  ==========
count      41,088    17,523    16,169    588       42        14 to 4     4 to 0
=========  ========  ========  ========  ========  ========  ==========  ==========

The three antenna rounds took 283, 230 and 241 s (99, 6 and 2 nets, 187 diodes, no routed cell moved, no
net cut) and left no net over the ratio. The route stage, with the antenna rounds, took 39 min 48 s.

ECO
---

The ECO's input, the routed and extracted layout, read setup +0.151 ns at the slow corner in func, mbist and
capture and hold -0.334 ns (func, slow), -0.180 ns (capture and shift, slow) and -0.124 ns (fast) in its
round 0 re-time. Three rounds ran, the last starting at about 10:00, before the ``ECO_DEADLINE`` of 10:30, and
the ECO took 1 h 23 min (``6_eco_rounds.rpt``):

======  ========  =====================  ==================  ========================  ===========
round   seconds   setup, slow (worst)    hold (worst)        slew and capacitance      cells added
                                                             pins, slow
======  ========  =====================  ==================  ========================  ===========
0                 +0.151                 -0.334 (func slow)  25 and 20
1       1,940     +0.171                 +0.028 (fast)       24 and 20                 149
2       1,834     +0.167                 +0.051 (fast)       24 and 20                 11
3       1,175     +0.170                 +0.051 (fast)       24 and 20                 2
======  ========  =====================  ==================  ========================  ===========

Round 1 closed hold in every mode at both corners. Every round kept hold TNS at zero, so the ranking took
round 3, the last, on equal setup TNS (zero). No route of any round left an open net or a net over the
antenna ratio. The 24 slew and 20 capacitance pins at the slow corner did not move in three rounds; they
were not traced during the session.

Sign-off and checks
-------------------

GDS took 14 min 46 s, views 3 min 28 s. ``signoff run``: SIGNOFF FAIL, 25 passed. Slack failed only on the
stale pending row of release 1.3; setup at the slow corner is +0.193 ns in func and mbist, +0.170 ns in
capture and +5.882 ns in shift, and hold is at least +0.0506 ns in every mode at every corner. Open: clocks
(scan_clk2 port skew 0.607 against 0.6 ns, 5 of 1,805 registers) and electrical (4 SRAM input pins over
0.5952 ns). DRC, LVS, routing, antenna, parasitics, IR, bench 17 of 17, gatesim 24 of 24, crossings,
coverage and mutants pass. Project checks: reset 0 unknown, scan shift 0 bad bits with 0 ``scan_en`` and 0
``rst_n`` changes beside a pulse, ``check-scan-reset`` pass in shift and capture, hold buffers 2.07%, shift IR
0.587%, open nets 0, via pairs 0, MBIST on the final netlist 12 of 12 ports at both corners, scan table pass,
views 14 of 14. The floorplan check fails on the eight bank strip fences (bins 51.3 to 59.1%) and passes
``channel_cells``. The idle power script stopped (``power_split.tcl``, ``stoll``) and gave no figure. The
correlation table was not read. ``signoff run --release`` was not run, since the verdict is FAIL.
