Closing run route-8: one ``make signoff`` of commit c0c71c5 from a clean clone
==============================================================================

This is the first layout of the chip built by one ``make signoff`` of one commit. The clone of commit
c0c71c5 (the third closure round with the tree of commit c03da5d) was made at 12:22 UTC in a folder of its
own, with its build folder under ``/var/cache`` and ``NUM_CORES=8``, and nothing in it was touched while it
ran. It is meant to become release 1.1. It did not reach the ECO within the session, because detailed
routing ran far longer than on route-6. The figures below come from its logs and reports as the run went.

=========================================  ==============  ============================================
stage                                      wall time       result
=========================================  ==============  ============================================
synthesis and floorplan                    2 min           32,232 cells in ``synth_stat.txt``
placement                                  9 min
tree and 27 repair steps (cts-11)          32 min 16 s     func -0.78 ns (TNS -11.8 ns), hold +0.19 ns
global route, flow's own repair            11 min
13 repair sessions at sign-off's RC        32 min          func -0.18 ns after its setup session
route gate, 8 sessions                     2 min 24 s      not met, see below
detailed route, first pass                 1 h 54 min      0 violations after 17 rounds
detailed route, antenna rounds             2 h and more    round 1: 16,782 to 124 in 14 rounds
=========================================  ==============  ============================================

Tree
----

The tree came out exactly as the trial cts-10 on placement 14 (same commit of the tree scripts): func
-0.78 ns and TNS -11.80 ns at the end of the stage, and the same buffer sizes as cts-9 (2,486
``sg13g2_buf_2``, 272 ``buf_4``, 129 ``buf_8``, 182 ``buf_16``). From ``4_28_repair_func_fanout_slow.rpt``
(slow corner, placement parasitics at sign-off's RC)::

  clock      registers | slow min      p5    mean     p95     max | fast min     p95     max
  clk          6595 |   4.030   5.227   5.384   5.598   5.774 |   3.594   5.011   5.163
  ing_clk       200 |   2.614   2.621   2.722   2.907   2.967 |   2.310   2.575   2.630
  spi_sclk      236 |   4.988   5.117   5.178   5.255   5.271 |   4.439   4.680   4.694
  clk_div2       27 |   5.213   5.213   5.235   5.268   5.285 |   4.652   4.701   4.715

Global route
------------

Overflow was 0, with Metal2 to Metal5 at 10.0, 10.5, 4.8 and 4.0% of their resources and 6.15 m of wire.
The route gate (``5_1_grt_gate.rpt``) times each mode at each corner alone at sign-off's RC::

  mode     corner     setup   setup TNS      hold    hold TNS
  func     slow      -0.278      -0.576     0.194       0.000
  func     fast       3.116       0.000    -0.032      -0.032
  mbist    slow      -0.278      -0.576     0.225       0.000
  mbist    fast       3.052       0.000    -0.032      -0.032
  shift    slow       4.461       0.000     0.225       0.000
  shift    fast       8.606       0.000     0.036       0.000
  capture  slow      -0.762     -23.699    -0.604      -6.783
  capture  fast       1.286       0.000    -0.290      -8.925

Against route-7's gate the functional setup miss went from -1.09 to -0.28 ns (TNS -55.3 to -0.6 ns) and
capture from -1.72 to -0.76 ns (TNS -221.7 to -23.7 ns). So the tapped buffer and the group balance took
out most of the class from the FIFO read side into the merge window. Grouped by start and end unit at
the slow corner, what remains in capture is:

==================================  =========  ==========  ===========
path group (capture, slow)          check      endpoints   worst (ns)
==================================  =========  ==========  ===========
``u_ingress`` to ``u_merge``        setup      56          -0.762
``u_sorter`` to ``u_sorter``        setup      5           -0.326
``spi_mosi`` to ``u_spi``           hold       23          -0.604
``spi_mosi`` to ``u_registers``     hold       21          -0.520
==================================  =========  ==========  ===========

The capture hold misses all start at ``spi_mosi``, the one input pad that is also group 3's capture
clock, and end in the SPI registers. The capture hold session at global route found 531 endpoints,
inserted 196 hold buffers and still ended at -0.612 ns on ``u_spi.address_q[0]``. That is the kind of
miss that ``repair_timing -hold`` leaves between a pad and a register, which the tree stage mends with
delay cells in its port steps (``flow/cts_port_hold.tcl``). Neither the global route sessions nor the ECO
has such a step, so these misses can be expected to stay to sign-off. The gate was not met, and the build
went on to detailed routing as it is written to.

A trial on a copy of ``5_1_grt.odb`` added a capture port step at global route (the tree stage's
``flow/cts_port_hold.tcl`` in a global route session, both corners loaded, with one detailed placement
first because ``insert_buffer`` crashed in ``pointOffMacro`` without it). It put in 98 delay cells in three
rounds and took capture hold from -0.604 to -0.516 ns at the slow corner (TNS -6.78 to -1.43 ns) and from
-0.290 to -0.261 ns at the fast one. The rest it left on purpose: on ``u_registers.desc_select[90]`` hold
stays -0.500 ns with 0.422 ns of setup slack, so the window from ``spi_mosi`` to these registers in capture
is about 0.1 ns shorter than setup and hold need together, and no delay cell can close it. The fix lies in
the clock arrival of the SPI registers in capture or in the capture input timing of ``spi_mosi``. The same
session's fresh global route also read func setup -0.59 ns and capture -0.99 ns, 0.3 ns worse than the
gate, so the step was not added to the flow.

The grouping above was made by a short script in a session of its own on a copy of ``5_1_grt.odb``
(``find_timing_paths`` per mode and corner, endpoints grouped by the first name below ``u_core``). The
script is not part of the flow, and ``flow/report_paths.tcl`` groups setup paths only.

Detailed routing
----------------

The first pass needed 17 rounds and 1 h 54 min, against about 25 minutes on route-6, and most of that was
the middle rounds, where eight threads worked at under two times the speed of one::

  round  violations  elapsed   cpu
  0      39,811      16:35     1:54:06
  2      19,273      13:49     1:36:39
  3       3,265      12:11       58:36
  8         647      10:33       17:43
  9         390      10:46       15:38
  16          0       4:55       36:08

At round 5 the router's report put 1,181 of its 1,459 violations in two squares of 250 um over the north
bank channel (x 1,500 to 1,750 um and 2,500 to 2,750 um, y 2,500 to 2,750 um) and the rest over the
south channel, nearly all shorts and spacing on Metal2 and Metal3. Global routing had reported no
overflow there, and the layers are lightly used on average, so the crowding is local to the channel and
the mouth. Each bank channel is a fence of 784 x 30 um holding about 540 cells at 56% of its area, and
the north mouth a fence of 350 x 147 um holding 724 cells at 51% (read from ``5_1_grt.odb``). Route-7 had shown the same: 14 rounds for its first pass. The antenna check then found 145 nets.

The first antenna round put diodes on those nets, and the router started again with 16,782 violations,
then 5,083, 4,389, 2,302 and 1,868 over its next rounds of 3 to 8 minutes each, and 124 after 14 rounds at
17:53 UTC, when the session had to land and the run was stopped with it. Route-6's whole detailed routing,
antenna rounds included, took 46 minutes.

Not run
-------

- The run was still in the first antenna round of detailed routing (about 4 h after detailed routing
  started) when the session landed, and it ended with the session. The
  finish, the ECO, the GDS, sign-off, the project's checks, the views and the hand-off analyses had not
  run, so release 1.1 was not cut.
- The cause of the slow first pass is read from the router's round-5 report and the placement density
  only; the channel fences were not changed or tried otherwise.
