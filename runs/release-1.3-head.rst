Run of main's head after release 1.3
====================================

One ``make signoff NUM_CORES=8`` of main's head in a fresh clone, ``/var/cache/ecr_r13s``, on a machine that
replaced release 1.3's. It holds every change merged after release 1.3: the clock leaf step in the tree stage
and in the global route sessions (``runs/tree-leaves.rst``), the ECO's split antenna rounds and its fence rule
for new cells. It ran about twice as slowly as release 1.3 and was still in its first detailed route when the
session stopped, so this record covers the tree, the global route and the part of detailed routing that ran.
It has no ECO, GDS or sign-off.

Clone and moves
---------------

=========  ========  ====================================================================================
time UTC   commit    what happened
=========  ========  ====================================================================================
11:53:32   65af0fb   ``make signoff NUM_CORES=8`` started, with ``ECO_DEADLINE`` at 16:00
12:45:07   46f33bb   moved during global route; the commits change the run records, the documents,
                     ``signoff/pending`` and the correlation script, none of them an input of a flow stage
=========  ========  ====================================================================================

Machine and stage times
-----------------------

The machine has 15 cores of an Intel Xeon at 2.00 GHz and 47 GiB, the same kind as release 1.3's, whose
processor was not recorded. The stage times (``stage_times.txt``, and the file dates for the first stages):

=========================================  ================  =====================
stage                                      this run          release 1.3
=========================================  ================  =====================
synthesis, floorplan and placement         10 min 10 s       4 min 59 s
tree and its repair steps                  24 min 49 s       11 min 53 s
global route, its sessions and the gate    77 min 42 s       42 min 7 s
detailed route, iteration 0                32 min 18 s
detailed route, iteration 1                21 min 44 s       iterations 0 to 3:
detailed route, iteration 2                24 min 35 s       48 min
=========================================  ================  =====================

The project's CI ran beside the tree stage from 12:11 to 12:22 and a few short timing sessions beside the
global route; nothing else ran. Every stage took about twice as long, which points at the machine, but no
benchmark was run on both machines, so that is not shown. At this pace the first detailed route alone takes
about four hours, and the ECO could not have begun before the session's landing time.

Placement
---------

``make check-floorplan`` on this run's ``3_place.odb`` passes: the eight bank channel fences hold 44.1 to 44.3%
of their area, their densest 50 um bins 46.4 to 48.5% against 50%, the mouths 35.9%, the pin bands' densest
10 um bins 25.9 to 30.1% against 35%, utilization 53.5%, and all eight chains in their groups (7,054 scan
flops). These are the figures of release 1.3's first attempt to the tenth of a point.

Tree and global route
---------------------

The clock leaf step stepped 5 ``sg13g2_buf_2`` leaves in the tree stage, 10 in the global route design
session (one to ``sg13g2_buf_8``), 2 in the first func hold session and 1 each in two more, 19 in all, as on
the copy in ``runs/tree-leaves.rst``.

The route gate (``5_1_grt_gate.rpt``) against release 1.3's:

=====================================  ========================  =======================
                                       this run                  release 1.3
=====================================  ========================  =======================
func and mbist setup, slow             0.443                     -0.179
capture setup, slow (TNS)              0.189 (0)                 -0.179 (-0.301)
shift setup, slow                      3.899                     4.147
hold, slow, worst mode                 0.076                     0.051
hold, fast, capture (TNS)              -0.099 (-0.138)           -0.005 (-0.005)
hold, fast, other modes                0.057                     0.057
core data pins over 1.0 ns, slow       23 (worst 3.22 ns)        18 (worst 3.2 ns)
clock pins over 150 ps, slow           3,258 (worst 0.203 ns)    3,272 (worst 0.408 ns)
clock pins over 150 ps, fast           0 (worst 0.133 ns)        0 (worst 0.140 ns)
nets over the antenna ratio            18                        18
overflow                               0                         0
=====================================  ========================  =======================

The gate was missed only on capture hold at the fast corner, the same figure to the picosecond as the leaf
step's copy at four threads. The path runs from ``u_drain.clear_bucket[3]`` through ``fanout10089`` to
``b_read_addr_south[3]``. Its outputs have 0.596 to 0.704 ns of setup slack in the setup tables, under the
0.75 ns that the hold guard charges for a cell, so no hold session repaired it (``runs/tree-leaves.rst``). The
route stage goes on past the gate in ``make signoff`` and leaves the miss to the ECO.

New cells of the global route sessions and the fences
-----------------------------------------------------

Counted on this run's ``5_1_grt.odb`` against its ``4_cts.odb`` with a probe run by hand: 2,193 new cells, 821
of them in no fence although their driver is in one, 702 of those more than 100 um from the driver (median
257 um, largest 1,026 um). Only 12 of the 821 have all their loads in the driver's fence. The rest drive
loads outside it, so they are buffers on the way out of a channel and may stand where they are. A fence rule
like the ECO's would move 12 cells here, and it was not added to the global route sessions.

Detailed route
--------------

The first pass started from 75,827 violations after iteration 0 (release 1.3: 79,328) and 32,177 after
iteration 1 (34,800), then 27,650 after iteration 2 (28,886). It went on 5,945, 3,391, 1,920, 1,227, 913, 586, 564, 217 and 190 after iteration 11, at 17:04, 3 h 18 min after it began; release 1.3's pass took 2 h 01 min in all. Iteration 12 was running when the session stopped the run at its landing time.

Not reached
-----------

The antenna rounds, the flow's final report, the ECO, GDS, sign-off, the project's checks, the views and
the hand-off did not run. The correlation script's new handling of paths that the global route cannot time
therefore did not run on a routed layout either; it ran only on a path list with a missing end, on this
run's global route database.
