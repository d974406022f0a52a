ECO rounds: trial on gcd, no round on the chip yet
===================================================

The timing ECO now runs in rounds (``flow/eco.mk`` with ``flow/eco_*.tcl``).
Each round starts from the routed and extracted database of the round before and writes
``6_eco_round_N.odb`` with its ``.spef``, ``.v``, ``.def`` and a re-time of every mode at both corners, so a
failed round loses only itself. Within a round, ``repair_design`` runs first with every hold cell and its
output net dont_touch, then setup in the functional, MBIST and capture modes at the slow corner, then hold
in every mode at each corner alone under the four-mode setup guard. The changed nets are routed in detail,
each route step and antenna round in a session that writes its database, and the result is extracted and
timed with the capacitance scaled 1.12 (slow) and 0.88 (fast). ``flow/eco_rounds.tcl`` takes the last
round that closes hold at both corners, or else the one with the least hold TNS, and writes
``6_eco_rounds.rpt``.

A hold cell is a ``sg13g2_dlygate4sd*`` cell or a cell whose name a hold repair gave it (``holdN``,
``hold_pad_*``, ``holdport_*``, ``hold_drive_*``). IHP has no delay cell with more drive than a ``_1``
cell, so a hold cell whose own net misses slew or capacitance gets a ``sg13g2_buf_4`` behind it, in the
same hold session or in the next round's first hold session.

Trial on gcd
------------

The chip's routed database was not ready in time (the base build was still in detailed routing at
20:01 UTC, with 40 violations left in its stubborn iterations), so the rounds were run on the kit's gcd
example, routed by the stock flow in ``/var/cache/ecr_eco/gcd``. Its constraints were tightened to a 2.0 ns
clock, a 0.25 ns hold uncertainty and a 0.25 ns transition limit, so that every kind of repair has work.
gcd has no modes, so the four mode rows are equal. Two rounds on 4 threads, from ``6_eco_rounds.rpt``:

=====  ==========  ==========  ===========  ==========  =====  =====  ======  =========  =========
round  setup WNS   setup TNS   hold WNS     hold TNS    slew   cap    cells   route (s)  round (s)
       slow (ns)   slow (ns)   fast (ns)    fast (ns)                 added
=====  ==========  ==========  ===========  ==========  =====  =====  ======  =========  =========
0      -1.620      -57.764     -0.050       -0.092      57     0
1      -1.172      -45.028     -0.051       -0.093      0      0      11      48         70
2      -1.162      -44.732     -0.048       -0.090      27     0      6       54         84
=====  ==========  ==========  ===========  ==========  =====  =====  ======  =========  =========

No round closes hold, because the guard leaves out 30 of the 31 hold misses for want of setup slack, so
round 2 was chosen for its hold TNS. The 36 slew misses of round 2 came in with its setup sessions, and
within a round no electrical repair follows them, so they wait for the next round's ``repair_design``.

An earlier run of the second round stopped in its setup session::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_165_/_102_/X' and net '_165_/_005_'
  at grid (103950, 78750): found route to 2 pins, expected 4

All 11 nets that stopped it had been changed and routed by the first round, and each stopped it again
after it was routed globally anew. The repair now makes such a net dont_touch with its cells and runs
again, at most 20 times a session. The run in the table made 8 nets dont_touch in round 2.

Not run and open points
-----------------------

* No round ran on the chip, so there is no time for a round there. From the global route stage of the same
  build, a repair session takes about one minute and a setup table ten seconds, to which reading the
  extraction adds its time. The detailed route, up to three antenna rounds and the extraction will take
  most of a round.
* On gcd no hold cell went in, so the drive buffers of hold cells, the output pad hold cells and the
  retry after ``DRT-0206`` or ``DRT-1231`` have not run.
* The sessions of a round read the round's starting extraction. In this OpenSTA, ``read_spef`` drops the
  estimates made before it and an estimate made after it is not timed, so nets the round has changed keep
  their old values, or only their pin loads when new, until the round's own re-time.
* The cause of RSZ-0074 on nets that a round changed is not known. Each stop costs a new start of
  ``repair_timing``, which on the chip takes minutes, and a net left dont_touch is not repaired.
* The hold sessions' own after figures count the guard's false paths, so they read better than the
  re-time does.
* The deadline is checked only when a round starts, so a round that starts just before it runs to its end.
