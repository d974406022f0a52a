ECO rounds: one round on the chip's routed database
====================================================

The timing ECO runs in rounds (``flow/eco.mk`` with ``flow/eco_*.tcl``). Each round starts from the routed
and extracted database of the round before and writes ``6_eco_round_N.odb`` with its ``.spef``, ``.v``,
``.def`` and a re-time of every mode at both corners, so a failed round loses only itself. Within a round,
``repair_design`` runs first with every hold cell and its output net dont_touch. Setup follows in the
functional, MBIST and capture modes at the slow corner, then hold in every mode at each corner alone under
the four-mode setup guard. The changed nets are then routed in detail, each route step and antenna round in
a session that writes its database, and the result is extracted and timed with the capacitance scaled 1.12
(slow) and 0.88 (fast). ``flow/eco_rounds.tcl`` takes the last round that closes hold at both corners, or
else the one with the least hold TNS, and writes ``6_eco_rounds.rpt``.

A hold cell is a ``sg13g2_dlygate4sd*`` cell or a cell whose name a hold repair gave it (``holdN``,
``hold_pad_*``, ``holdport_*``, ``hold_drive_*``). IHP has no delay cell with more drive than a ``_1``
cell, so a hold cell whose own net misses slew or capacitance gets a ``sg13g2_buf_4`` behind it, in the
same hold session or in the next round's first hold session.

The round on the chip
---------------------

One round ran at commit c0ab06b in ``/var/cache/ecr_eco`` (``build/flow``, variant ``eco``) from 20:23 to
21:12 UTC with ``NUM_CORES=6``. It started from the base build's first detailed route (``5_2_0_droute.odb``),
which was finished and extracted in the same folder with ``do-finish``. That database had no antenna round
behind it, because the base build's antenna round ended without a database, so its 586 antenna nets fell
to the ECO. The reports are kept in ``/var/cache/ecr_eco/first_round``.

==========  =====================  =====================  =====================
            setup WNS / TNS (ns)   hold WNS / TNS (ns)    slew / cap misses
            slow, round 0 → 1      fast, round 0 → 1      slow, round 0 → 1
==========  =====================  =====================  =====================
func        -0.294 / -0.453 →      -0.095 / -0.154 →      39 / 45 → 24 / 30
            0.191 / 0              0.025 / 0
mbist       -0.294 / -0.453 →      -0.047 / -0.059 →      39 / 45 → 24 / 30
            0.191 / 0              0.025 / 0
shift       5.453 / 0 →            -0.021 / -0.034 →      39 / 46 → 24 / 32
            5.451 / 0              -0.019 / -0.022
capture     -0.294 / -0.453 →      -0.042 / -0.167 →      39 / 45 → 24 / 30
            0.171 / 0              -0.019 / -0.029
==========  =====================  =====================  =====================

The functional mode also had -0.190 ns of hold at the slow corner before the round and +0.145 ns after.
Every other slow-corner hold figure was +0.052 ns before and +0.145 ns after. The shift mode's fast corner
kept one capacitance miss.

=============================================  ==============
step                                           wall time
=============================================  ==============
re-time of round 0 (8 sessions, 6 at a time)   54 s
repair: 12 sessions and the setup tables       8 min 14 s
global route check                             5 s
detailed route of 157 changed nets             11 min 7 s
antenna round 1 (586 nets, 972 diodes)         19 min 17 s
antenna round 2 (28 nets, 39 diodes)           4 min 19 s
antenna round 3 (3 nets, 5 diodes)             3 min 50 s
fill, extraction and re-time                   1 min 16 s
round                                          48 min 18 s
=============================================  ==============

The repair added 74 cells (26 by ``repair_design``, 48 hold cells, three of them at output pads) and the
antenna rounds 1,016 diodes. The round is over the ECO's 45 minutes only because of the antenna rounds,
and starting from a database whose antenna rounds have run should save most of the first one.

Open nets after the antenna rounds
----------------------------------

The round left two nets without wires, which the extraction session reported::

  [WARNING FLW-0090] ECO round 1: 2 signal nets without wires: _00025_ _10150_

``_00025_`` is bank 7's SRAM read enable, the net of the ``DRT-0206`` stop in release 1.2. Both nets still
had wires after the ECO's detailed route and lost them in the first antenna round, with no error from the
router. Their drivers had moved while the diodes were legalized (``_47879_`` by 24 um, ``_31372_`` by
2.9 um), and the base build's own antenna round moved the same cells::

  [INFO FLW-0088] Antenna round 1, cells moved by legalization: _30897_ _31372_ _47879_ clkload363 ...

Commit 0e037b9 holds every routed cell LOCKED while an antenna round legalizes its diodes, and stops a
route step that leaves a net without wires, so that it runs once more with those nets' wires destroyed.
Commit 74920dd keeps a round with open nets from being chosen. The run above chose round 1, and with that
rule it chooses round 0. Neither change has run on the chip: a second run was stopped in its first
re-time when this folder's thread allowance went to 0.

Trial on gcd
------------

Before the chip's database was ready, two rounds ran on the kit's gcd example (``/var/cache/ecr_eco/gcd``)
with a 2.0 ns clock, a 0.25 ns hold uncertainty and a 0.25 ns transition limit. There the second round
stopped in its setup session::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_165_/_102_/X' and net '_165_/_005_'
  at grid (103950, 78750): found route to 2 pins, expected 4

All 11 nets that stopped it had been changed and routed by the first round, and each stopped it again
after it was routed globally anew. The repair now makes such a net dont_touch with its cells and runs
again, at most 20 times a session, and both rounds then ran through.

Not run and open points
-----------------------

* The antenna lock, the open-net stop and the route retry after ``DRT-0206`` or ``DRT-1231`` have not run on
  the chip, and no second round has run there, so the RSZ-0074 stops seen on gcd may come back on the chip.
* No round closes hold: capture and shift keep -0.019 ns at the fast corner, and 24 slew and 30
  capacitance misses remain at the slow corner. No hold cell's own net was among them.
* The sessions of a round read the round's starting extraction. In this OpenSTA, ``read_spef`` drops the
  estimates made before it and an estimate made after it is not timed, so nets the round has changed keep
  their old values, or only their pin loads when new, until the round's own re-time.
* The hold sessions' own after figures count the guard's false paths, so they read better than the
  re-time does.
* The deadline is checked only when a round starts, so a round that starts just before it runs to its end.
