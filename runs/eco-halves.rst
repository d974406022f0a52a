ECO rounds in two halves: one round on release 1.2's ECO input
==============================================================

Release 1.2's first ECO round put ``fanout14377`` (``sg13g2_buf_1``) on eight loads, sized on pin loads
alone because the session read the previous round's SPEF, and capture setup ended at -1.102 ns at
sign-off (func and mbist -0.810 ns). The round now runs in two halves, each routed and extracted, and
every session estimates new and changed nets from placement. The design is described in the plan
(section "ECO"). This record covers the probes behind it and one round of the new
ECO on a copy of release 1.2's ECO input.

Parasitics probes
-----------------

All probes ran in ``/var/cache/ecr_eco2`` on release 1.2's ``base/6_final.odb`` with its SPEF scaled to
the slow corner (C x 1.12), func mode, one thread. Logs are in
``build/flow/logs/ihp-sg13g2/ecr_chip/eco/probe_*.log``.

The first probe ran the design session's own repair (``ecr_repair_design_to_target``, hold cells
exempt) and then read the wire capacitance of every new cell's output net with ``report_net``:

==============================================  ==================  ================================
                                                SPEF only           placement estimate, then SPEF
==============================================  ==================  ================================
cells added                                     799                 933
new nets without wire capacitance               799                 0
wire cap of the new nets (min / median / max)   0                   5.7 / 66 / 467 fF
five untouched nets (``net7710`` and others)    SPEF values         the same SPEF values
func setup WNS / TNS after the repair (ns)      -0.615 / -0.985     -0.533 / -0.814
==============================================  ==================  ================================

The second probe opened the database after the design session in a new session. ``read_spef`` drops
the estimate of every net that the file lacks, so the 933 new nets were back to pin loads (933 of 7,478
buffer nets without wire). ``est::estimate_parasitic_net`` on the 3,464 nets changed since the half
began took 137 ms and left none without wire, while the five untouched nets kept their SPEF values.
Every session now does this after reading the SPEF.

The design session stopped once on RSZ-3006 (no buffer in front of loads that include a dont_touch hold
cell, net ``u_core.u_sorter.channel_data[110]``). The repair wrapper now holds such a net and runs the
repair again, as it did for RSZ-0074.

A session that swapped masters before ``repair_timing`` (the treatment of flagged cells) stopped
``repair_timing`` on EST-0104, inconsistent parasitics state, whether the swap was ``replace_cell`` or
``dbInst::swapMaster``. The same ``repair_timing`` without the swaps ran clean, so flagged cells are now
treated in a session of their own.

The open-net check that ``make gds`` now runs first (``flow/eco_open_check.tcl``) was tried on a copy
of release 1.2's ECO ``6_final.odb``. It found the 29 cut nets of that release (``_09711_`` at
``_30897_/Y``, ``ing_data_core[21]`` to ``[23]`` at their diodes and the others) and stopped, as the
GDS target must. The check takes about a minute.

The round on the copy
---------------------

The copy is ``/var/cache/ecr_eco2`` (``build/flow``, variant ``eco``) with release 1.2's
``base/6_final.*`` as its base results, run at commit 096afe3 with
``make .../eco/6_final.odb -o .../base/6_final.odb NUM_CORES=6 ECO_ROUNDS=1`` from 00:50 UTC. Round 0
times as release 1.2's round 0 did (func, mbist and capture setup -0.376 ns, func hold -0.107 ns at the
slow corner).

The clock leaf step found the 16 pins of release 1.2 and stepped the four ``sg13g2_buf_2`` leaves of
bank 5's channel up to ``sg13g2_buf_4`` (``clkbuf_4_3__f`` and ``clkbuf_4_7__f`` on ``access_clk``,
``clkbuf_4_5__f`` and ``clkbuf_4_9__f`` on ``read_clk``). From
``reports/.../eco/6_eco_1_clock_leaves.rpt``::

  before: register clock pins over 150 ps: 16, worst 0.238 ns, clock power 1.640952e-02 W
  after: register clock pins over 150 ps: 0, worst 0.133 ns, clock power 1.641259e-02 W, 4 drivers resized

The clock group grows by 3 uW (0.02%). The figures after the step are timed in the session, so the
count on the routed clock nets is taken again on the first half's extraction.

The first half's sessions, slow corner, from their reports (setup slack rounded to 10 ps there):

=======================  ===========  ===========  ============  =================
session                  cells added  func setup   hold (mode)   slew / cap misses
=======================  ===========  ===========  ============  =================
start (round 0)          -            -0.38        -0.11         32 / 43
design, func             933          -0.53        -0.11         20 / 20
setup, func              0            0.08         -0.11         22 / 20
setup, mbist             0            0.07         0.02          22 / 20
setup, capture           0            0.00         0.02          22 / 20
=======================  ===========  ===========  ============  =================

The design session changed 3,463 nets, and the half routed 3,466 (release 1.2's round 1 routed 218).
Nearly all of them come from the 1.0 ns slew target, which buffers and resizes far more than Liberty's
limits did in release 1.2's ECO.

The first half's detailed route (started 00:54) ended at no violation after 11 iterations, but its
open-net check stopped it on 11 cut nets that no session had touched, among them ``_09711_``,
``scan_en_core``, ``u_core.u_bank7.write`` and five clock leaves (three in bank 7, one of
``bank_clk_south_regs`` and one of the north mouth's clock). They
are release 1.2's own cut nets, of which its ECO input held 20 (the open-net record). The step ran again
from the half's global route with the wires of those nets destroyed, which routes the whole half a second
time. Since commit e75a2dd the global route of each half takes such nets along with the changed ones, so
the first detailed route lays them. That commit came during the copy's run and was used only by the
second half.

The reroute left no cut net (``opens 6_eco_1_first_droute.odb,reroute 0``) at 01:38. The first antenna
round then found 95 nets over the ratio and stopped on ODB-0359, an attempt to move the FIRM diode
``ANTENNA_1366``. With the routed cells locked, ``repair_antennas`` leaves its new diodes FIRM, and the
fence step then tried to move one. The route stage's antenna rounds set such diodes to PLACED first, and
the ECO's now does the same. The stopped antenna round also failed the whole round, so the run ended at
01:39 with round 0 chosen. An antenna round that stops now leaves its half with the database before it.

The first half was then finished by hand at commit 76522a8 with the make rule's own commands
(``/var/cache/ecr_eco2/continue_first.sh``, 01:42 to 01:51). Antenna round 1 found 95 nets, inserted 184
diodes and routed them, antenna round 2 found none, and the extraction wrote ``6_eco_1_first.*``:

========================================  ======
first half, from ``6_eco_round_1.txt``    count
========================================  ======
cells at the start / after the half       49,050 / 50,167
open nets, ``6_eco_1_first_droute.odb``   11 (0 after the reroute)
open nets, ``6_eco_1_first_antenna_1``    0
open nets and antenna nets, extraction    0 and 0
========================================  ======

On that extraction, at the typical corner, no pin of bank 5's four resized leaves is over 150 ps, but
eight pins of two bank 7 leaves are, up to 266 ps (``clkbuf_2_1__f`` on ``u_bank7.bist_clk`` at 201 ps,
``clkbuf_4_7__f`` on bank 7's ``access_clk`` at 266 ps, both ``sg13g2_buf_2``). Both nets were among the
11 cut nets routed again, and the new routes are longer. Every second half now begins with the clock
leaf step on the first half's extraction (commit 2147ee9). The hand-run first half is kept in
``build/flow/results/ihp-sg13g2/ecr_chip/firsthalf``.

The whole round in make
-----------------------

A clean run of the make target at commit 51b1c99 (``/var/cache/ecr_eco2/run4.log``, ``NUM_CORES=6``,
``ECO_ROUNDS=1``) ran from 01:58 to 02:50 UTC. The first detailed route took the 11 cut nets along with
the 3,466 changed ones (3,477 in all) and passed the open-net check at once. From
``reports/.../eco/6_eco_rounds.rpt``::

  Round 1: done from round 0, route ok, cells added 1190, first half 1926 s, second half 1031 s, round 3039 s
    clock pins over 150 ps at the typical corner: 16 at the start, 0 after the first half's step,
      8 after its route, 0 after the second half's step, 0 at the end
    open nets by database: 6_eco_1_first_droute.odb 0, 6_eco_1_first_antenna_1.odb 0,
      6_eco_1_first_antenna_2.odb 0, 6_eco_1_first.odb 0, 6_eco_1_second_droute.odb 0,
      6_eco_1_second_antenna_1.odb 0, 6_eco_round_1.odb 0

The second half's clock step sized ``clkbuf_2_1__f`` (bank 7 ``bist_clk``) and ``clkbuf_4_7__f`` (bank
7 ``access_clk``) from ``sg13g2_buf_2`` to ``sg13g2_buf_4``. Clock power at the typical corner went
from 16.410 mW to 16.419 mW over the round (+0.06%). On the first half's extraction capture setup read
-0.05 ns, and the resize pass upsized two of the half's 1,815 cells to bring it to +0.09 ns. The second
half then changed 127 nets.

Setup and hold at the round's re-time, against release 1.2's round 1 (slow corner setup, fast corner
hold, ns):

===========  ======================  ======================  ======================
mode         setup WNS, release 1.2  setup WNS, this round   hold WNS / TNS, fast
===========  ======================  ======================  ======================
func         -0.810                  0.091                   -0.019 / -0.052
mbist        -0.810                  0.091                   -0.019 / -0.052
shift        4.860                   5.499                   -0.024 / -0.035
capture      -1.102                  0.091                   -0.024 / -0.041
===========  ======================  ======================  ======================

Setup TNS is zero in every mode, and no endpoint misses setup that round 0 met. The endpoint of release
1.2's -1.102 ns, ``u_bitmaps.update_enable``, reads +0.173 ns in capture. Slow-corner hold is met
(+0.009 ns in func). The summed hold TNS is -0.180 ns against -0.701 ns at round 0 and -0.073 ns in
release 1.2's round 1, and ``flow/eco_rounds.tcl`` chose round 1. The capture session at the fast corner
inserted 32 hold cells and still ended at -0.02 ns, and one of its 33 misses was left out by the guard.
Slew and capacitance misses against Liberty's limits at the slow corner went from 32 / 43 to 29 / 20.

The re-time flagged 37 cells on 165 endpoints in func (174 in capture) that lost more than 0.05 ns, the
worst ``fanout15002`` and ``fanout15003`` ahead of ``u_bank3.u_sync_hold.sync_stage1`` (1.052 ns lost,
still positive). The ECO's final ``6_final.odb`` passes the open-net check (0 nets without wires, 0 cut).

What was not checked
--------------------

Only one round ran, so no later round read the flagged cells through the make rule (the flagged
session ran alone on test inputs), and the dropped round with its keep-out band never ran in the loop
(its procs ran alone on two SRAM ``A_REN`` nets). The hold margins are the placeholder 0.05 ns at both
corners. No sign-off, GDS or idle power check ran on the round's layout.
