Release 1.2 run: stopped in detailed routing
=============================================

The release 1.2 run is one ``make signoff`` of commit 2650fb0 (the head of main at the start of its
session) from a clean clone in ``/var/cache/ecr_r12``, with ``NUM_CORES=8``. It started at 09:13:47 UTC, on
a new machine whose ``/var/cache`` held none of the earlier runs, so release 1.1's folder and its routed
database were gone. The clone was never moved. The run stopped at 10:16:47 UTC in detailed routing, inside
the first antenna round, with ``DRT-0206`` (below), and it was not started again in this session. It has no
ECO, GDS, sign-off, checks or views, so release 1.2 is not cut, and release 1.1 stays the latest release.

The design is the RTL and back end of trial route-11 (commit 1be35b3, whose stamped inputs equal 2650fb0's),
with TopMetal1 open to signal routing. Its global route and gate had run before on route-11; detailed
routing had not run on this commit before.

Stage times
-----------

The new machine ran the early stages about three times faster than the one of release 1.1.

=========================================  ================  ================  ==========================================
stage                                      wall time         release 1.1       result
=========================================  ================  ================  ==========================================
synthesis, floorplan and placement         3 min 55 s        12 min 8 s
tree and 27 repair steps                   8 min 20 s        24 min 47 s
global route, sessions and the gate        18 min 20 s       53 min 6 s        gate not met, equal to route-11's
detailed route, first pass                 22 min 53 s                         0 violations
first antenna round                        about 8 min                         stopped with DRT-0206
=========================================  ================  ================  ==========================================

The budget of the plan (routed database 2 h 45 min, ECO 45 min, GDS 15 min, sign-off with checks and views
1 h, hand-off 20 min) could not be compared past the route stage.

Route gate
----------

``5_1_grt_gate.rpt`` equals route-11's line for line (worst slack and TNS in ns)::

  mode     corner     setup   setup TNS      hold    hold TNS
  func     slow      -0.482      -0.881     0.156       0.000
  func     fast       2.968       0.000     0.053       0.000
  mbist    slow      -0.482      -0.881     0.156       0.000
  mbist    fast       2.968       0.000     0.053       0.000
  shift    slow       3.969       0.000     0.156       0.000
  shift    fast       8.606       0.000     0.053       0.000
  capture  slow      -0.482      -0.881     0.156       0.000
  capture  fast       1.471       0.000    -0.055      -0.169

  ROUTE GATE NOT MET: func slow setup -0.482, mbist slow setup -0.482, capture slow setup -0.482, capture fast hold -0.055

``make signoff`` exports ``ROUTE_GATE_STOP=0``, so the build went on into detailed routing, as it should.

Detailed routing
----------------

The first pass ended at no violation after 22 min 53 s. Its first three rounds against release 1.1's:

=======  ====================  ====================
round    release 1.2           release 1.1
=======  ====================  ====================
0        39,004 (5 min 21 s)   37,950 (13 min 6 s)
1        16,797 (4 min 39 s)   17,250 (10 min 0 s)
2        15,058 (4 min 15 s)   16,008 (10 min 38 s)
=======  ====================  ====================

The route puts 31,666 um on TopMetal1 and 1.08 m on Metal5, out of 5.38 m.

The flow's antenna check then found 539 nets over the ratio (release 1.1: 86), and the first antenna round
(``flow/drt_antennas.tcl``) put in diodes, moved the fenced gates' diodes into their fences, and routed again
from 16,084 violations (release 1.1: 4,712). In the fourth iteration of that reroute the router lost the
net that drives bank 7's SRAM read enable and stopped::

  Error: _00025_ 1 pin not visited #guides = 10
  Error: checkConnectivity break, net _00025_
  INSTTERM: (INST/CELL/TERM/NET) u_core.u_bank7.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist A_REN _00025_
  [ERROR DRT-0206] checkConnectivity error.
  Error: detail_route.tcl, 73 DRT-0206

The net was not among the 539 that the round repaired. The same error stopped an ECO trial on a copy of
release 1.1's routed database in the previous session, on banks 1 and 3's ``A_REN`` nets, in the ECO's
first antenna round. So an antenna round's reroute near the SRAM read enables is the common case, and the
route stage writes no database when it happens, since the round runs inside the detailed routing session.

Cause and what comes next
-------------------------

The antenna nets come from global routing. The antenna session left no net over the ratio
(``grt_antennas.log``), and each of the eight hold sessions after it, which route the design again from
scratch, left 536 to 565 (``grt_antennas_5_1_12`` to ``_19``, 538 after the last), so the diodes fit a
route that detailed routing never got.

The cause of ``DRT-0206`` inside the router has not been found. Two things are known from the logs: the antenna rounds
break nets they did not touch at the SRAMs' bottom-edge pins, and the route with TopMetal1 leaves six times
as many nets over the ratio as release 1.1's did. Before the run is started again from its global route
(its stamps keep synthesis, the tree and the global route), the route stage needs a change that a
``DRT-0206`` cannot stop: the first detailed route written as a database of its own, and the antenna rounds
in a session of their own that keeps that database when a round fails. The antenna repair at global route also needs to come after the last hold session, on its guides. The ECO has the
same exposure in its own antenna rounds.

Not run
-------

Nothing after the first antenna round ran: no routed database, ECO, GDS, fill, ``signoff run``, views,
project checks, clock report, group table or correlation. ``signoff run --release`` was not run, since
there is no verdict. There is no layout picture, since no routed database was written.
