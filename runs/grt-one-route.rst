Trial grt-one-route: one global route through the hold and antenna sessions
===========================================================================

This trial runs the global route stage of commit 3aa5b7d in ``/var/cache/ecr_grt`` with ``NUM_CORES=3``, on
a copy of the tree database (``4_cts.odb``) that main's commit 812f963 built in ``/var/cache/ecr_base``. The
same folder of 812f963 then ran the old global route at eight threads and gives the figures before. Both
stop at the route gate, and detailed routing was not run.

Cause and fix
-------------

Until now every repair session cleared the guides and routed the whole design again, clock nets included.
The antenna session left no net over the ratio, and each hold session after it routed the design anew and
brought back more than 500. In 812f963's run the hold sessions left 529 to 584, and 549 on the final route.

From the last setup session on, each session now reads the route that the session before it wrote with
``write_global_route_segments`` (``5_1_grt.segs``) and routes only the nets that its repair and legalization
touch. The design and setup sessions are unchanged and still route in full, so the last of them routes the
clock nets for the last time. A check on the tree database before the run gave the same worst setup, worst
hold, setup TNS and wire capacitance of ten nets (four clock, six signal) after the read as before the
write, and the database kept its size (51.8 MB). In the run it grew from 55.77 MB after the last setup
session to 55.99 MB at the end, which is the added cells.

The clock antenna pass comes right after the last setup session, on its route. We could not keep
``repair_antennas`` to the clock nets, because it has no net option and a dont_touch net makes it fail with
``ODB-0373``, so this pass repairs every net. After the two hold rounds a second antenna pass repairs the
signal nets that the hold cells changed. It found no clock net over the ratio and put no diode or jumper on
one. Every mode's setup table is then timed again and a second round of eight hold sessions repairs what
reopened. The gate sessions read the same segment file, and the first of them counts the nets over the
ratio into ``5_1_grt_antennas.txt``, which ``route_gate.tcl`` prints and writes into ``5_1_grt_gate.rpt``.

Results
-------

==========================================  ======================  ======================
figure                                      812f963 (before)        3aa5b7d (after)
==========================================  ======================  ======================
nets over the ratio, final global route     549                     0 (0 clock nets)
after each hold session, first round        529 to 584              43 to 64
after each hold session, second round                               0
diodes on clock nets, final antenna pass                            0
stage time                                  24 min 16 s, 8 threads  35 min 20 s, 3 threads
==========================================  ======================  ======================

The route gate in ns (worst slack and TNS at each corner alone):

========  ======  ================  ================  ================  ================
mode      corner  setup before      setup after       hold before       hold after
========  ======  ================  ================  ================  ================
func      slow    -0.515 / -0.515   -0.492 / -0.492   0.127             0.145
func      fast    2.967             2.832             0.056             0.060
mbist     slow    -0.515 / -0.515   -0.492 / -0.492   0.127             0.206
mbist     fast    2.722             2.723             0.056             0.062
shift     slow    3.797             3.788             0.127             0.206
shift     fast    8.392             8.393             0.056             0.062
capture   slow    -0.515 / -0.515   -0.492 / -0.492   0.127             0.086
capture   fast    1.453             1.439             -0.076 / -0.140   -0.139 / -0.186
========  ======  ================  ================  ================  ================

The gate is not met in either run. The sessions up to the last setup session gave the same cell counts and
slack in both folders, as they should. The capture hold miss at the fast corner is now on
``u_sorter.b_read_addr_south[0]`` (-0.139 ns), a scan_clk3 to scan_clk2 path from the drain's
``clear_bucket[0]`` through ``hold13033`` (``sg13g2_buf_2`` into 0.183 pF). The capture session at the fast
corner read +0.05 ns, because the guard's false paths through cell outputs hide this endpoint. Before, the
worst endpoints were the drain's ``clear_bucket[8]`` and ``slot`` registers.

The stage took 7 min 5 s for the flow's own step against 5 min 8 s, and a hold session took about 35 s
against 45 s, at three threads against eight. The 16 extra sessions (antenna pass, tables and the second
hold round) account for most of the rest.

What failed or was not checked
------------------------------

- The first attempt stopped in the clock antenna pass with ``GRT-0116`` in the reroute of
  ``repair_antennas``, on a route whose last full route had no overflow. Both antenna passes now pass
  ``-allow_congestion``. The run went on from that session with a shell copy of the recipe, so the stage
  time is the sum of the two parts (14 min 31 s and 20 min 49 s).
- The overflow in the gate report is still that of the last full route (step 6). No incremental route wrote
  a congestion report, but the reroute inside ``repair_antennas`` writes none, so overflow of the final
  route is not known.
- Clock nets are still routed again where legalization moves one of their cells. The sessions counted 16
  such nets in the clock antenna pass, 42 in the first hold round, 5 in the signal antenna pass and 9 in the
  second hold round.
- ``flow/setup_table.tcl`` still times the tables on the guides saved in the database, not on the segment
  file.
- Detailed routing and its antenna rounds were not run.
