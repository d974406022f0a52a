Trial route-9-tm1: TopMetal1 for signal routing on route-9's netlist
=====================================================================

Up to route-9 signal routing on this chip stopped at Metal5, the kit's default, and TopMetal1 carries only the
core grid (two 4 um stripes every 75.6 um) and the core ring. TopMetal1 runs vertically over the SRAM strips,
where Metal1 to Metal4 are blocked, so it could take the strip crossings and the long vertical nets off Metal2
and Metal4. This trial routed route-9's final netlist once with TopMetal1 open and once with Metal5 as the top
layer, and took the TopMetal1 route through the first three rounds of detailed routing. Everything ran on
copies of route-9's databases (commit ce12eba) in a build folder of its own, with OpenROAD 26Q2 and the flow's
files of branch ``flow-route`` (commit 99b9a3b: TopMetal1 tracks at 3.28 um and TopMetal1's RC in the
estimate). It is not a flow run.

Setup
-----

The netlist is route-9's ``5_1_grt.odb`` after all thirteen repair sessions, with its global routes cleared
and the TopMetal1 track grid made again at 3.28 um, saved as the ``4_cts.odb`` of the trial's variants ``tm1``
and ``m5``. Each variant then ran the flow's own global route step (``do-5_1_grt``, with ``flow/grt_pre.tcl``
and ``flow/route_layers.tcl``) with ``SKIP_INCREMENTAL_REPAIR=1``, so that the netlist stays route-9's apart
from the antenna diodes that the step inserts, and ``MAX_ROUTING_LAYER`` set to ``TopMetal1`` or ``Metal5``.
Both global routes ran at two threads. Detailed routing of the TopMetal1 route ran at three threads with
``-droute_end_iter 3``, with the flow's arguments otherwise, from a script that saves the database after its
last round and runs ``check_antennas``. It was stopped with SIGSTOP for 15 min 23 s during round 0, while the
Metal5 route and the estimates below ran on its threads, and for 32 s during round 3; the wall times below
leave the pauses out.

Global route
------------

Both routes end with no overflow. With TopMetal1 open the router put 43 mm of guide on it, over 208 nets, and
cleared its overflow after four extra rounds instead of seven, but the lower layers carry almost what they
carried before (demand in gcell tracks, from each log's final congestion report)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2         1800298        170949            9.50%             0 /  0 /  0
  Metal3         2653218        285087           10.74%             0 /  0 /  0
  Metal4         2232158        120878            5.42%             0 /  0 /  0
  Metal5         3513409        158361            4.51%             0 /  0 /  0
  TopMetal1       444191          6425            1.45%             0 /  0 /  0

=====================================  =====================  =====================
global route of route-9's netlist      Metal5 top (``m5``)    TopMetal1 top (``tm1``)
=====================================  =====================  =====================
Metal2 demand                          174,124 (9.67%)        170,949 (9.50%)
Metal3 demand                          293,528 (11.06%)       285,087 (10.74%)
Metal4 demand                          126,050 (5.65%)        120,878 (5.42%)
Metal5 demand                          156,796 (4.79%)        158,361 (4.51%)
TopMetal1 demand                       none                   6,425 (1.45%)
overflow, every layer                  0                      0
extra rounds to clear overflow         7                      4
wire                                   6,469,286 um           6,398,625 um
vias                                   376,860                377,138
antenna violations found by the step   441                    472
jumpers and diodes inserted            447 and 83             520 and 79
=====================================  =====================  =====================

Metal2 to Metal4 lose 2 to 4% of their demand, and the wire 1.1%. Metal5's resources read 7% higher with
TopMetal1 open (3,513,409 against 3,273,853), which was not traced. The nets that climbed are mostly ones that
went round a bank strip and now cross it: 270 mm of guide on Metal5 top became 237 mm, and a tenth of these
nets lost half their length or more. The antenna repair of the step needed about as much work on both routes,
and left no violation on either.

The 208 nets are not mainly the ones the plan had in mind. Few of the named long nets climbed: 3 of stage B's
67 copies into the channels, 23 of the 217 channel data nets, 56 of the 331 mouth read words, 4 of the 19
MBIST nets and none of the drain's nets into the search. They run along the channels and the east column,
where the lower layers have room, and the router keeps a net on the cheapest layers that have room. The
climbers are mostly nets between a channel and the central band or the far row of its pair, such as the
request and hold nets of banks 1, 3, 5 and 7, the channels' write strobes and 36 logic nets like the read
address inverter on the path into bank 4's address register.

Detailed routing
----------------

Detailed routing of the TopMetal1 route, round by round against route-9's first pass (route-9 at eight
threads, the trial at three; the trial's round 0 less its pause of 15 min 23 s)::

  round   route-9 violations   wall    cpu        TopMetal1 violations   wall    cpu
  pins                         2:17    18:05                             7:10    21:24
  0       37,950               15:06   1:40:51    39,427                 29:12   1:25:28
  1       17,250               10:57   1:16:31    17,159                 23:33   1:09:42
  2       16,008               11:37   1:14:03    15,919                 23:14   1:07:48
  3          891                7:05     32:31     1,039                 11:32     30:51

Wall times at different thread counts do not compare, so the comparison is by processor time, which a thread
count changes little: the trial's pin access took 18% more than route-9's, with TopMetal1's access points
added, and its routing rounds 8 to 15% less. Round 0 by type and layer::

  route-9   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
            Metal Spacing        0      0   5125      0    109      0    269      0    992
            Short                0     48  12098     51   5531      8    491    255   3519
  trial     Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5 To..a1 To..l1
            Metal Spacing        0      0   5105      0     91      0    157      0    677      0      6
            Short                0     53  11739     62   5199      7    300     13   7263      1      1

The Metal2 and Metal3 shorts, which make most of the count and took the time on route-9, are 3 to 6% fewer, in
line with the 2 to 3% less demand on those layers. Metal5 has twice route-9's shorts after round 0 and the
same number after round 1 (1,835 against 1,799). TopMetal1 and TopVia1 have 9 markers after round 0 and none
after round 1. The round-1 marker file was not read by region. The script's limit (``-droute_end_iter 3``)
let a fourth round run (round 3 above, less a pause of 32 s), which ended at 1,039 violations against
route-9's 891, nearly all Metal2 shorts and spacing. ``check_antennas`` on that database, with those
violations still in it, finds 75 nets over the ratio (79 pins); route-9's first antenna round after its whole
first pass started from 86 nets.

The flow now routes signals on Metal2 to TopMetal1 (commit 7290e68), with ``make check-floorplan`` checking
that top layer. The gain is in the wire delay of the strip crossings below, not in routing time.

Long nets
---------

Each global route was timed alone at the slow corner in func, with the flow's new Metal5 scale and TopMetal1's
RC, against route-9's own final global route of the same netlist. The stage delay of a net is the latest
arrival at its loads less the latest arrival at its driver's input (its clock pin for a register), over the
1,231 nets that are routed 1 mm or more on route-9 or use TopMetal1 in the trial:

=================================  ======  ===================  ===================  =====================
nets                               count   stage delay,         stage delay,         change, 10th
                                           route-9 (median)     TopMetal1 (median)   percentile and sum
=================================  ======  ===================  ===================  =====================
on TopMetal1 in the trial          198     1.610 ns             1.359 ns             -0.817 ns, -42.4 ns
every other net                    1,011   1.591 ns             1.567 ns             -0.102 ns, -17.3 ns
stage B copies into the channels   67      2.207 ns             2.180 ns             -0.085 ns, -1.6 ns
mouth read words                   331     1.682 ns             1.673 ns             -0.141 ns, -8.6 ns
MBIST controller                   19      1.908 ns             1.956 ns             -0.090 ns, -0.2 ns
=================================  ======  ===================  ===================  =====================

The gain sits on the nets that cross a strip. An ``sg13g2_inv_1`` net of 1,272 um round bank 6's strip
(``_12364_``) becomes 382 um of TopMetal1, and its stage falls from 2.00 to 0.55 ns; the read address inverter
into the four south channels (``_04691_``) takes 245 um of TopMetal1 and falls from 2.42 to 1.69 ns. On the 40
worst routed func endpoints of route-9, the trial's estimate is better by 50 ps or more on 19 and worse on 5:
bank 4's ``bank_addr[2]`` goes from -0.607 to +0.983 ns, bank 7's ``A_MEN`` from +0.158 to +2.312 ns, and the
worst of the 40 from -0.803 to -0.526 ns (the ingress read side's clock gate enable in both). These are
estimates of a global route without repair, not routed figures.

What was not done
-----------------

- Rounds 4 and later of detailed routing, the antenna rounds after it, the flow's extraction, the ECO,
  the GDS and sign-off on a TopMetal1 route: the trial stopped after round 3. Whether detailed routing
  converges as fast as route-9's from round 4 on, and whether the kit's DRC and sign-off's extraction
  accept the TopMetal1 signal wires, is open.
- The same three rounds of route-9's own Metal5 route at three threads: there were not enough threads
  and time after the TopMetal1 rounds, so the rounds compare by processor time only.
- The estimates of both global routes are of the netlist without the repair sessions' second pass on the
  new routes, so they show what the wire does, not what repair would make of it.
- The cause of the 7% more Metal5 resources that the global router counts with TopMetal1 open, and the
  place of the extra Metal5 shorts after round 0, were not traced.
- No layout picture: at the die's scale the three-round database shows wires everywhere, and the 43 mm on
  TopMetal1 would not stand out in ``flow/save_image.tcl``'s wire view.
