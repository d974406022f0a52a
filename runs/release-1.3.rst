Release 1.3 run
===============

Release 1.3 is one ``make signoff NUM_CORES=8`` in a fresh clone, ``/var/cache/ecr_r13r``, started on commit
88b434c and moved once, during its first detailed route, to commit 9f9f82e, whose layout it is. It ran
through its whole sign-off: **SIGNOFF FAIL**, 21 checks passed. Hold is met in every mode at every corner,
the layout has no open net and no net over the antenna ratio, and LVS and parasitics are clean. Routing,
antenna, LVS and parasitics are marked failed only because ``signoff/pending`` still held release 1.2's
rows for them, which sign-off rejects when nothing fails under a row. Slack (setup -2.559 ns), clocks (one
port skew 5 ps over its bar) and electrical (13 pins at the slow corner) are open. The setup miss and the
worst electrical pins are on two repair buffers that the ECO's legalization moved out of their channel
fence. The hand-off stopped at the correlation, so
``signoff run --release`` did not run and the release is not tagged.

An earlier attempt at release 1.3 reached the ECO and was stopped when its machine was shut down
(``runs/release-1.3-first.rst``). That machine and this run's own machine were both replaced afterwards, so
the clone is gone. The figures below are those that its reports printed and that were read while it ran;
no other figure of it can be read now. The layout picture ``runs/release-1.3.png`` was drawn from its final
ECO database by ``flow/save_image.tcl``.

The machine had 15 cores and 47 GiB, the same kind as release 1.2's. The run held every change of the first
attempt: the 1.0 ns repair slew target without ``sg13g2_buf_1``, setup tables at global route on the route
the sessions wrote, hold cells in front of endpoints that the timer marks as clock pins, the ECO in two
routed halves with its hold margins and the open-net check after every route.

Clone and moves
---------------

=========  ========  ====================================================================================
time UTC   commit    what happened
=========  ========  ====================================================================================
05:05:37   88b434c   ``make signoff NUM_CORES=8 ECO_DEADLINE=09:00`` started in a fresh clone
06:33:36   9f9f82e   moved during the first detailed route; the commit changes only how the Liberty views
                     are written (from the SDC without the board's driving cell), which no flow stage
                     reads, so the stamps kept every finished stage
=========  ========  ====================================================================================

The clock leaf step of the tree stage, the ECO's antenna rounds split between its halves and the ECO's
fence rule for new cells were merged after the move and are not in this run.

Route gate
----------

The gate (``5_1_grt_gate.rpt``) read the same figures as the first attempt's: setup -0.179 ns in func, mbist
and capture at the slow corner (capture TNS -0.301 ns), hold -0.005 ns at the fast corner in capture, 18
core data pins over the 1.0 ns target at the slow corner, 3,272 clock pins over 150 ps at the slow corner
(worst 0.408 ns), 18 nets over the antenna ratio and no overflow. The gate was missed by its setup and
capture hold, the same as the first attempt's, and the run went on to detailed routing, since the ECO
repairs both.

Detailed route and antenna rounds
---------------------------------

The first detailed route took 2 h 0 min 56 s of wall time (6 h 51 min of CPU) and 27 iterations, from
79,328 violations through 34,800 and 28,886 to 155 and then to none, the same counts as the first attempt.
Iterations 0 to 3 took 48 minutes and iterations 10 to 26 took 45 minutes, most of it on about one thread.
The three antenna rounds took 470, 277 and 197 s on 187, 9 and 3 nets, moved no routed cell and cut no
net; two nets were left over the ratio (``scan_lockup_4_5_reset_n`` and ``net10548``), and the ECO's
antenna rounds took them.

ECO
---

``ECO_DEADLINE`` was 09:00, so only round 1 began. Round 1 took 71 min 16 s:

- First half, 3,241 s. The clock leaf step found 40 register clock pins over 150 ps at the typical corner
  and stepped ten leaf drivers up, after which its own timing read none; clock power went from 16.656 to
  16.666 mW. The design session added 74 cells, and the half routed 524 changed nets. Its detailed route
  took 24 min 23 s. Its antenna rounds put 13 diodes on 10 nets (18 minutes), then 3 on 2 nets, and the
  third round found none. The open-net check found no open net.
- Second half, 956 s. The clock leaf step stepped one more leaf (4 pins to none). The hold steps added
  12, 0, 0 and 1 cells at the slow corner and 40, 1, 2 and 19 at the fast corner in func, mbist, shift and
  capture. The half routed 154 nets in 2 min 8 s with no open net. Clock power ended at 16.653 mW, with no
  clock pin over 150 ps at the typical corner.

The re-time of round 1 at both corners:

==================  ===============================  =============================================
                    slow corner                      fast corner
==================  ===============================  =============================================
setup               -2.559 ns in func and mbist      met
                    (TNS -5.271), capture -2.559
                    (TNS -5.434), shift met
hold                met, worst +0.123 ns             met: func and mbist +0.057, shift +0.054,
                                                     capture +0.012 ns
slew, capacitance   30 and 23 pins                   none
==================  ===============================  =============================================

The round choice took round 1, with hold TNS 0 against round 0's -3.322 ns. The setup misses are new in
round 1: bank 5's ``bist_fail`` at -2.559 ns, bank 4's ``bank_addr[6]`` at -1.567 ns and the bitmap search's
``bucket[0]`` and ``bucket[1]`` at -0.834 and -0.310 ns.

Cause of the setup misses
-------------------------

The ECO's design session put ``wire15684`` (``sg13g2_buf_4``) behind ``_31253_`` (``sg13g2_nand4_1``) in bank 5's
channel, where the nand already drove 1.466 ns of slew and had +1.454 ns of slack in round 0. The channel
fences are inclusive, and the new buffer joined no fence, so the legalizer moved it out of the channel to the
nearest free rows, from (1936, 1122) to (1711, 1221) um, 323 um away beyond bank 7's band. The routed input
net took 0.310 pF and 5.49 ns of slew, which the session's half-perimeter estimate at its old site did not
show. ``bank_addr[6]`` has the same pattern: ``_24282_`` (``sg13g2_o21ai_1``) into ``wire15668``, 0.354 pF and
5.25 ns. The ``bucket[0]`` path runs through ``_33316_`` (``sg13g2_o21ai_1``, 0.162 pF, 2.4 ns) and was not
traced further.

Commit 0e478f0, after this run, makes every new cell of an ECO session join the fence of its driver, or of
its loads where they all lie in one, and places it at the middle of those pins before the legalization.

The global route sessions lack that rule. Counted on this run's ``5_1_grt.odb`` against its ``4_cts.odb``:
2,317 new cells, 853 of them in no fence with a fenced driver, 708 of those more than 100 um from the
driver (median 243 um, largest 1,066 um). Some of them are long-wire buffers that belong there; the count
was not split further.

Fence rule on a copy of the ECO input
-------------------------------------

``/var/cache/ecr_ecotest`` held commit 9f9f82e with the ECO's split antenna rounds (f31afab) and the fence
rule (0e478f0), and ran ``make eco NUM_CORES=4 ECO_ROUNDS=1`` on this run's ECO input beside the run. Its
design session brought 13 new cells into fences, and ``wire15684`` stood 4 um from its driver. The first
half took 3,206 s with one antenna round, the second 1,211 s, the round 4,500 s, with no open net, no clock
pin over 150 ps and a clock power of 16.649 mW. Its re-time:

==================  ===============================  =============================================
                    slow corner                      fast corner
==================  ===============================  =============================================
setup               -0.418 ns in func, mbist and     met
                    capture (TNS -0.418, capture
                    -0.556)
hold                met, worst +0.116 ns             met: func, mbist and shift +0.049, capture
                                                     +0.010 ns
slew, capacitance   23 and 21 pins                   none
==================  ===============================  =============================================

Its only new setup misses were ``bucket[0]`` at -0.418 ns and capture's ``full[366]`` at -0.001 ns. The fence
rule therefore took round 1's setup from -2.559 to -0.418 ns on the same input. The copy had no GDS and
no sign-off.

Sign-off
--------

GDS with seal ring and fill took 786 s. Sign-off took about 31 minutes, with the views and the project's
checks beside it: **SIGNOFF FAIL**, 21 passed.

=================  ========  ==============================================================================
class              result    figure
=================  ========  ==============================================================================
routing            failed    0 open nets; the stale pending row of release 1.2 has nothing under it
antenna            failed    0 nets over the ratio; stale row
lvs                failed    27 of 28 items pass, the last is the stale row
parasitics         failed    every loaded net has parasitics; stale row
slack              open      setup -2.5592 ns at the slow corner in func (4 of 15,937 endpoints, TNS 5.271
                             ns), mbist (4 of 15,920) and capture (5 of 15,934, TNS 5.434 ns); shift met;
                             hold met in every mode at every corner
clocks             open      46 of 47 items; port skew in shift at the slow corner, ``scan_clk2`` 0.605 ns
                             against 0.6 at ``b_word_north[35]`` (10 of 1,805 port registers); clock-pin slew
                             passes
electrical         open      21 of 37 items; slow corner 10 pins over slew (worst ``wire15684/A`` 5.533 ns
                             against 2.507) and 3 over capacitance (worst ``_24282_/Y`` 353.9 fF against
                             300); typical corner 6 over slew (worst ``wire15668/A`` 3.107 ns) and 1 over
                             capacitance (316.6 fF)
=================  ========  ==============================================================================

Passed: design, size, structure, equiv, placement, bench (17 of 17), coverage (99.8% of lines, 99.3% of
branches), grid, power, corners, constrained, exceptions, sdc, gatesim (24 of 24), macros, ir, crossings,
mutants, rtl, drc (3 of 3) and goals.

Project checks and views
------------------------

======================================  ====================================================================
check                                   result
======================================  ====================================================================
views                                   14 of 14 files, 168 of 168 port arcs
four-state reset                        0 unknown of 5,052 samples
scan shift on the final netlist         0 bad bits; 8 chains, 7,054 flops, 1,221 bits captured
scan chain table                        8 chains, 7,054 flops, 328 lockup latches, 0 differences
hold buffers                            2.05% of cell area
IR at 1.25 x shift power                0.600% (VDD 0.525%, VSS 0.600%)
IR at 1.25 x functional power           0.450% (VDD 0.425%, VSS 0.450%)
idle power                              14.2% (3.79 of 26.68 mW)
eviction to bank write                  9 core cycles
open nets on the final layout           0 of 48,943
cut pairs merged by the LVS extraction  0 of 1,024,168 cuts
MBIST, fast corner SDF                  12 of 12 ports pass (10,266 cycles)
MBIST, slow corner SDF                  11 of 12: bank 5 fails, on the ``bist_fail`` setup path above
floorplan on the final layout           fails, 8 checks, the bank channel fences; the densities were not
                                        read before the machine was replaced
======================================  ====================================================================

Hand-off
--------

``make group-paths`` ran. The correlation failed with ``correlation: grt_nominal timed 19 of 20 paths in
func``: one of sign-off's worst func paths could not be timed on the global route database, most likely a
path through cells that the ECO added, whose start or end the script then could not reach. The hand-off
target stopped there with its error, so ``signoff run --release`` did not run, and it would not have run
on SIGNOFF FAIL in any case. The clock report was part of the checks target; its result was not read before the machine
was replaced.

Stage times
-----------

=========================================  ================  ============  ====================================
stage                                      wall time         budget        result
=========================================  ================  ============  ====================================
synthesis, floorplan and placement         4 min 59 s        5 min
tree and its repair steps                  11 min 53 s       10 min
global route, its sessions and the gate    42 min 7 s        20 min        gate missed, as above
detailed route and three antenna rounds    2 h 18 min 26 s   40 min        2 nets over the ratio, no cut net
final report                               2 min 38 s
ECO, round 1                               71 min 16 s       45 min        setup -2.559 ns, hold met
GDS with seal ring and fill                13 min 6 s        15 min
sign-off with views and checks beside it   about 31 min      60 min        SIGNOFF FAIL, 21 passed
whole run to the end of sign-off           about 5 h 16 min  3 h 35 min
=========================================  ================  ============  ====================================

The detailed route is most of the overrun, as in the first attempt, and the ECO's first half spent 42
minutes of its 54 in its detailed route and antenna rounds.

Not run or not read
-------------------

- ``signoff run --release``: not run (SIGNOFF FAIL, and the hand-off stopped at the correlation).
- The correlation table: the script failed, as above.
- The clock report at three corners and the floorplan figures of the final layout: part of the run's
  checks, not read.
- The floorplan check on this run's placement: not run; the first attempt's placement figures stand in
  ``runs/release-1.3-first.rst``.
- No further ECO round on the routed database: the verdict came in at about 10:21, 5 h 20 min into its
  session, and the database was lost with the machine.
