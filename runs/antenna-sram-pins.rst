Antenna rounds and the SRAM read enables
========================================

Release 1.2's first antenna round stopped with ``DRT-0206`` on ``_00025_``, the net into bank 7's
``A_REN``, and an ECO trial stopped the same way on banks 1 and 3's ``A_REN``. None of these nets was
among the nets the rounds repaired. We looked for the cause on a copy of the base build's first detailed
route of main (commit 9ed7ad7), ``5_2_0_droute.odb`` with ``5_1_grt.sdc``, written at 20:12 UTC, with
one thread.

The read enables
----------------

Every SRAM has its signal pins along one edge, the macro's bottom edge. Banks 0, 1, 6 and 7 and the two
small macros are placed R0, so the edge faces down. Banks 2 to 5 are placed MX and face up, toward the
channel they share with the bank above or below. Each ``A_REN`` pin is a Metal2 rectangle 0.26 um wide on
that edge. On the first detailed route every ``A_REN`` net reaches its pin on Metal2, in three banks from a
Metal3 wire through a via just outside the edge, and every net touches all its pins.

=========  ======  ==================  ========================  =================  ====================
SRAM       edge    ``A_REN`` net       driver                    driver distance    cells within 20 um
=========  ======  ==================  ========================  =================  ====================
bank 0     bottom  ``_00018_``         ``_47891_`` (inv_1)       72 um              18
bank 1     bottom  ``_00019_``         ``_47889_`` (inv_1)       93 um              21
bank 2     top     ``_00020_``         ``_47892_`` (inv_1)       72 um              32
bank 3     top     ``_00021_``         ``_47893_`` (inv_1)       107 um             32
bank 4     top     ``_00022_``         ``_47890_`` (inv_1)       77 um              18
bank 5     top     ``net13728``        ``wire13729`` (buf_4)     355 um             20
bank 6     bottom  ``_00024_``         ``_47895_`` (inv_1)       78 um              18
bank 7     bottom  ``net13257``        ``wire13258`` (buf_4)     401 um             19
u_dir      bottom  ``net28``           tie cell                  14 um              135
u_fifo     bottom  ``net46``           tie cell                  59 um              177
=========  ======  ==================  ========================  =================  ====================

The driver distance is between pin centres, and the last column counts the cells whose box lies within
20 um of the pin edge, in front of the macro. In this build bank 7's enable passes through a buffer that
the global route's repair added: ``_47879_`` inverts ``u_core.u_bank7.write`` onto ``_00025_``, which
drives ``wire13258``, which drives ``A_REN``. In release 1.2's netlist ``_00025_`` went to ``A_REN``
directly, which is the pin its error named.

What the round moves
--------------------

A session on the copy ran the round's steps before its route (``check_antennas``, ``repair_antennas`` and
the fence step of ``flow/antenna_diodes.tcl``) and compared every cell's place and orientation before and
after. It then looked at the nets of every moved cell and at the ten ``A_REN`` nets for a pin that no wire
on the pin's layer touches. The check found 574 nets over the ratio (630 pins), ``repair_antennas`` added
952 diodes, and 31 of the 347 diodes of fenced gates were moved to their gate.

``repair_antennas`` legalizes its diodes itself (+/- 500 sites, 100 rows) and moved no cell that was there
before. The fence step's ``detailed_placement`` takes the flow's ``DETAIL_PLACEMENT_ARGS`` (700 um, here
+/- 1458 sites and 185 rows) and moved 16 routed cells, 14 inverters and two diodes from the global route,
along with 60 of the round's new diodes. The moves form chains in which each cell takes the site of the
next. Below bank 7 the new diode ``ANTENNA_372`` moved from (1909.92, 1134.00) onto ``clkload419``'s
site, ``clkload419`` went to ``clkload363``'s, ``clkload363`` to ``_47879_``'s, and
``_47879_`` moved 31.6 um from (1769.28, 1141.56) to (1745.28, 1149.12)::

  MOVED _47879_ sg13g2_inv_1 PLACED from 1769.28 1141.56 MX to 1745.28 1149.12 MX by 31.56 nets VDD _00025_ u_core.u_bank7.write VSS
  MOVED clkload419 sg13g2_inv_1 PLACED from 1868.16 1145.34 R0 to 1798.56 1141.56 MX by 73.38
  BROKEN _00025_  pins off the wires: _47879_/Y
  BROKEN u_core.u_bank7.write  pins off the wires: _47879_/A

After the fence step eight nets had a pin off their wires, and they are exactly the signal nets of the
moved routed cells (``_00025_``, ``u_core.u_bank7.write``, ``_09711_``, ``u_core.u_sorter.channel_data[458]``,
``_10150_``, ``net8489``, ``scan_en_core`` and ``u_core.u_sorter.g_mouth_south[0].read_word_south[42]``).
The clock load cells among them sit on clock nets whose wires no longer reach them either, but the check
covered only signal nets. All ten ``A_REN`` nets were still whole.

Nothing was added or moved within 20 um of an ``A_REN`` pin. The new diodes nearest any pin edge are
12.8 um in front of bank 4 (``ANTENNA_590`` and ``ANTENNA_596``) and 16.4 um in front of banks 0 and 1,
far along the edge from the read enables, and no new diode lies within 40 um of banks 3 or 7's edges.

The base build's own first round logged the same 16 cells::

  [INFO FLW-0088] Antenna round 1, cells moved by legalization: _30897_ _31372_ _47879_ clkload363
    clkload365 clkload374 clkload419 clkload636 clkload637 clkload665 clkload685 clkload714 clkload716
    clkload717 ANTENNA_9 ANTENNA_25

Its route started from 8,684 violations and had 88 after the third iteration. The log ends at 20:20:46
in the fourth iteration with no error line, its rounds report has no line, and fill and the final report
ran at 20:20:58 from ``5_2_route.odb``, which is the first detailed route. So the round was not seen to end
on this build.

Cause and fix
-------------

The rounds break nets they never repaired because the fence step's legalization moves routed cells off
their wires, with the flow's wide displacement. The router then finds those nets cut, as the gcd test
showed with a mirrored cell (``runs/route-stage.rst``). Which nets a chain crosses depends on where the
diodes land. Bank 7's enable was hit because its inverter sits in the crowded rows between bank 5's
channel and bank 7, among the clock load cells that the chain went through. Diodes in front of the pin
edges are not the cause on this database, so no band along the edges was tried.

``flow/drt_antennas.tcl`` now sets every PLACED cell to LOCKED before ``repair_antennas`` and again before
the fence step, and gives each cell its own status back afterwards. With the cells locked,
``repair_antennas`` leaves its new diodes FIRM, and the fence step stopped on the first of them
(``ODB-0359 Attempt to change the origin of FIRM instance ANTENNA_215``), so the new diodes are set to
PLACED before the fence step.

================================================  ======================  ======================
first round on ``5_2_0_droute.odb``               as on main              routed cells locked
================================================  ======================  ======================
nets over the ratio                               574                     574
diodes added                                      952                     952
diodes of fenced gates moved to their gate        31                      31
routed cells moved by legalization                16                      0
nets with a pin off their wires before routing    8                       0
route                                             not run on the copy     16 after 6 iterations
================================================  ======================  ======================

The locked round was run as the route stage runs it, with ``flow/drt_antennas.tcl`` and one thread, from
20:30 UTC. Its route went as follows, beside the base build's own round at four threads:

=========  ======================  ======================
iteration  as on main (base)       routed cells locked
=========  ======================  ======================
0          8,684                   8,594
1          728                     673
2          611                     563
3          88                      24
4          log ends at 50%         16
5                                  16
=========  ======================  ======================

No ``DRT-0206`` came in iterations 0 to 5, and release 1.2's round stopped in its fourth. The session
was stopped at 21:07 UTC in iteration 6, so the round's end, its violations and the nets left over the
ratio are not known. The diode count of the locked round is read from the router's component count
(49,007 in both). The locked round had no pin check of its own, since no routed cell moved.

Not checked
-----------

The locked round was stopped before its route ended. The round as on main was not routed on the copy,
so ``DRT-0206`` was not reproduced on this database, and its link to release 1.2's stop rests on the
net name ``_00025_`` and on the gcd test. Banks 1 and 3's stop
in the ECO trial was not reproduced, since their drivers (``_47889_`` and ``_47893_``) did not move here.
The pin check compares the pin's box with the net's wires on the pin's layer and is not the router's own
check. The ECO's antenna rounds were not changed. The database holds no access points for the macro pins,
so none are given.
