Routing trials on route-8's placement: channel capacity and antenna diodes
=========================================================================

Route-8's detailed routing took 1 h 54 min and 17 rounds for its first pass, and its first antenna round
restarted at 16,782 violations. These trials ran on copies of route-8's ``5_1_grt.odb`` and of the
database before its antenna session (``5_1_12_repair_capture_setup_slow.odb``) in a build folder of their
own, with OpenROAD 26Q2, at two to four threads. None of them is a flow run, so the 45-minute target for
detailed routing is not measured here.

Global route capacity over the channels
---------------------------------------

The global routes that detailed routing used came from ``flow/route_layers.tcl`` (reserve 0.3 on Metal2,
0.15 on Metal3 and Metal4, none on Metal5), which every global route session sources. The flat 0.05 of
``flow/fastroute.tcl`` reaches the floorplan session only. Route-8's own log::

  Metal2     Vertical      2769597       1848838          33.25%
  Metal3     Horizontal    3281204       2703499          17.61%

We read the router's markers from round 5 of route-8's antenna round (1,582 markers, the only round-5
report left) against the fill of each gcell in a global route of route-8's placement, the layer reserve
included. Markers appear only above a certain fill, and that fill is lower in the mouths than in the
channel fences:

=================  ========  ==============================================================
region             layer     gcells with markers, by fill of the gcell's tracks
=================  ========  ==============================================================
pair mouths        Metal2    0 of 739 below 0.7, 8 of 156 at 0.7, 135 of 977 at 0.8 and up
pair mouths        Metal3    0 of 873 below 0.7, 3 of 96 at 0.7, 115 of 903 at 0.8 and up
channel fences     Metal2    2 of 1,880 below 0.8, 22 of 712 at 0.8 and up
channel fences     Metal3    4 of 2,086 below 0.9, 17 of 506 at 0.9 and up
=================  ========  ==============================================================

Each region gets the capacity at which its markers began. A mouth gcell has 15 Metal2 tracks, 5 of them
held by the reserve, so a fill of 0.7 leaves about 5.5 tracks of wires, and a region adjustment of 0.45
cuts the 10 usable tracks to 5. The same reading gives 0.35 on Metal3 in the mouths (9 of 14 tracks),
and 0.3 on Metal2 and 0.12 on Metal3 in the channel fences (7 of 10 and 12 of 14). The regions are the
fence boxes in the database (``*_mouth`` and ``bank*_channel``), found by name.

The global route of route-8's placement, with the old settings and with the region cut (demand in gcells
of guide, overflowing gcells from the congestion report at the router's second extra round):

================  ========  ==========  ==========  ===========  ===========
region            layer     demand      demand      overflow     overflow
                            before      after       before       after
================  ========  ==========  ==========  ===========  ===========
north mouth       Metal2    8,968       6,226       8            68
north mouth       Metal3    10,407      8,983
north mouth       Metal4    6,360       9,891
south mouth       Metal2    9,027       6,114       5            57
south mouth       Metal3    10,567      8,309
south mouth       Metal4    7,305       10,461
channel fences    Metal2    32,231      28,885      1            17
channel fences    Metal3    47,403      36,777
channel fences    Metal4    4,929       9,611
================  ========  ==========  ==========  ===========  ===========

Both routes end with no overflow. The cut route needs 11 extra rounds instead of 7, 70 s instead of 30 s,
and 6.32 m of wire instead of 6.17 m. Detailed routing should now find the crowding that it met as shorts
already resolved onto Metal4 and Metal5.

The region box must stay clear of the macros. With the channel fence taken on to its bank's pin edge, the
box reached the gcells under the macro, and the router reported more Metal2 than the layer has::

  Metal2     Vertical      2769597       8924406          -222.23%

Antenna round of route-8
------------------------

After the first pass the repair found 145 nets, legalized 104 cells and inserted 372 diodes::

  [INFO GRT-0012] Found 145 antenna violations.
  [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
  Total cells:                     104
  Diamond Move Success:            104 (100.00%)
  [INFO GRT-0015] Inserted 372 diodes.
  ...
  [INFO DRT-0084]   Complete 28060 groups.
  [INFO DRT-0157] Number of guides:     425966
  [INFO DRT-0199]   Number of violations = 16782.

The router keeps its wires between two calls in one session. On the ORFS ``gcd`` design a second
``detailed_route`` after an unchanged first pass printed the same track assignment counts (782 vertical
wires) and ended its first round at 0 violations in 5 s, so route-8's 16,782 came from what the repair
changed and not from a new route of the whole chip.

The database shows where those changes land. The channel and mouth fences are inclusive regions, so the
legalizer keeps every diode out of them. In route-8's ``5_1_grt.odb`` the diodes of gates in the fences
sit far from their gate:

==================  ======  ==========  ==========  ==========
gate in             diodes  median      p90         max
==================  ======  ==========  ==========  ==========
north mouth         203     46.0 um     74.2 um     96.2 um
south mouth         182     51.9 um     87.6 um     125.8 um
channel fences      43      17.0 um     26.2 um     32.0 um
no fence            381     5.8 um      6.5 um      1,176 um
==================  ======  ==========  ==========  ==========

A diode that far off needs a wire of its own across the mouth, in the Metal2 and Metal3 where the first
pass needed 17 rounds, and such a wire adds to the gate's antenna area on the lower layers. So the nets
of fenced gates are those that the router's wires put back over the ratio, and the round after routing
reroutes them through the crowded mouths. We did not confirm this on the routed database, which route-8
never wrote.

The global route's antenna step (``flow/antenna_diodes.tcl``) now moves each diode of a fenced gate into
the gate's group at the gate, legalizes, routes those nets again and repairs what is left. On the database
before route-8's antenna session, with the region cut:

==================  ======================  ======================
gate in             diodes, median (max)    diodes, median (max)
                    before                  after
==================  ======================  ======================
north mouth         30.3 um (66.7 um)       5.6 um (17.0 um)
south mouth         59.6 um (104.5 um)      5.9 um (9.2 um)
channel fences      21.0 um (32.5 um)       5.6 um (22.1 um)
==================  ======================  ======================

The step found 500 violations, inserted 235 diodes and 668 jumpers, and moved 129 diodes into fences.
Moved, they left 18 nets over the ratio on the global routes, and the second repair (19 jumpers and one
diode) brought that to ``[INFO ANT-0002] Found 0 net violations.``. Opening the fences during the repair
(region type ``SUGGESTED``) changed nothing: 1 of 235 diodes landed in a fence.

After detailed routing at most two rounds run (``flow/drt_antennas.tcl``), and each leaves one line that
gives its nets, diodes, moved cells and the violation count at its restart. Route-8's round, had it
ended where the run was stopped, would read::

  [INFO FLW-0082] Antenna round 1: 145 nets, 372 diodes, 104 cells moved, restart at 16782 violations, 124 after 14 iterations

A round after routing still keeps its diodes out of the fences, so the cut lies in how many nets reach it.

Detailed routing on the cut global route
----------------------------------------

The cut global route of route-8's placement (without the antenna step) was detail-routed at four threads
until its first round ended, and stopped in the second. Route-8's own first round, on its guides at eight
threads, is the reference:

====================  ===============  ===============
first round           route-8          cut route
====================  ===============  ===============
threads               8                4
violations            39,811           36,925
Metal2 shorts         14,057           11,816
Metal2 spacing        5,636            5,409
Metal3 shorts         6,886            4,772
Metal4 shorts         549              745
Metal5 shorts         2,613            3,982
cpu time              1:54:06          1:44:25
elapsed               16:35            27:10
====================  ===============  ===============

The first round falls by 7%, with fewer shorts on Metal2 and Metal3 and more on Metal4 and Metal5, where
the cut sent the wires. Route-8 needed 16 more rounds after this one, and how many the cut route needs is
not known, so this trial does not show that detailed routing now fits in 45 minutes.

Not run
-------

- No flow run was made with these changes, and the detailed route's time with its antenna rounds was not
  measured. The repair sessions' incremental global routes with the region
  cut were not run, and an incremental route that leaves overflow stops its session (GRT-0119).
- The ratio margin of 20 at global route is unchanged and was not derived again.
- ``flow/drt_antennas.tcl`` has not run in a flow session. On ``gcd``, with one round forced, it gave
  ``[INFO FLW-0082] Antenna round 1: 1 nets, 0 diodes, 0 cells moved, restart at 24 violations, 0 after 4
  iterations``.
- ``flow/stamps.tcl`` did not list ``flow/antenna_diodes.tcl`` or ``flow/drt_antennas.tcl`` among the
  route stage's inputs when these trials ran; commit 010e841 added them.
- The region loop of ``flow/route_layers.tcl`` first set a variable ``kind`` at the top level of every
  session that sources it, which replaced the repair kind of the global route sessions. It is a proc since
  commit ce12eba (see run route-9).
