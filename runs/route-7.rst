Placement 14, tree 9 and route 7: the third closure round, to detailed routing
===============================================================================

This run carries the third closure round's RTL and back end: every flow session times its corner at
sign-off's RC, the paths that crossed the die in one cycle start and end at registers, the bank and
channel clocks run behind two clock gates per strip pair at the clock hub, and the tree is built from buffers
sized to their loads. Placement 14 ran in a variant of its own and was copied into the build's ``base``
variant with its stamps. The tree, the global route and detailed routing then ran as one
``make signoff NUM_CORES=8`` on commit 6d3490a, whose flow equals dcbff99's. The machine was shut down
during the antenna rounds of detailed routing, and the build folder was lost with it, so this record
holds only what was read from the reports while the run went on. Nothing after detailed routing ran.

======================================  ==============  ==========================================
stage                                   wall time       result
======================================  ==============  ==========================================
tree and its repair steps (cts-9)       15 min 03 s     func -1.22 ns (TNS -23.4 ns), capture -1.47 ns
global route, flow's own repair         9 min 51 s      no overflow
13 repair sessions at sign-off's RC     27 min 09 s     func -0.93 ns after the func setup session
route gate, 8 sessions                  1 min 36 s      not met, see below
detailed route, first pass              not recorded    0 violations after 14 rounds
detailed route, antenna rounds          cut             140 antenna nets, reroute 13,774 to 414
======================================  ==============  ==========================================

Tree
----

The tree database reads 11.1% idle power against full load (idle 2.47 mW, of which 1.67 mW is the clock
network and 0.79 mW free registers, workload 22.22 mW). With the routing rise that route-6 showed, that
ends near 16.3% routed, so it misses the 10.5% bar the round set for the tree database. The tree has
2,486 ``sg13g2_buf_2``, 272 ``buf_4``, 129 ``buf_8`` and 182 ``buf_16`` cells (route-6: all ``buf_16``).
Insertion is 4.91 to 5.63 ns at the slow corner. In capture the four group means lie 4.89, 5.49, 4.64
and 4.94 ns, 0.85 ns apart, and 96 registers of group 1 sit more than 0.4 ns from the ``clk`` mean.

A trial with the pair gates at the mouths instead of the hub gave 6.5 ns of insertion and was dropped.

Global route
------------

The route gate times each mode at each corner alone on the last repair session's guides, at sign-off's
RC. Overflow was 0.

========  ======  =========  ===========  =========
mode      corner  setup      setup TNS    hold
========  ======  =========  ===========  =========
func      slow    -1.091     -55.3        met
mbist     slow    -1.091     -55.3        met
capture   slow    -1.722     -221.7       met
func      fast    met        0            -0.031
capture   fast    met        0            -0.127
shift     both    met        0            met
========  ======  =========  ===========  =========

Grouped by start and end unit (``REPORT_STAGE=5_1 flow/report_paths.tcl``), the functional misses are
one class: 56 endpoints from ``u_ingress`` into ``u_merge`` at -1.09 ns, 91 in capture at -1.72 ns. The
cause is in the tree, not the logic. The ingress mux's scan input was tapped by a bare wire of about
1 mm on the group 1 mux output (0.28 pF, 0.88 ns of slew), so group 1 launched at 5.92 ns while group 0
captured at 4.83 ns, against 8.2 ns of logic. Smaller classes were ``g_mouth_south`` into ``u_output``
(-0.82 ns) and, in capture, ``spi_mosi`` into ``u_registers`` (-1.14 ns, 146 endpoints) and ``u_spi``
(-1.12 ns). The classes that signoff-3 listed (admission, stage B, drain into the search, channels into
the output select, MBIST) no longer appear.

The hold sessions moved 216 of their 223 hold cells onto the loads they serve.

Detailed routing started although the gate was not met, to measure the routed idle power and the ECO
route on this tree. The first pass ended with 0 violations after 14 rounds. The antenna check then
found 140 nets, and the reroute brought the violations down from 13,774 to 414 over about 11 rounds of
2.5 minutes each before the machine went down.

Trial tree cts-10
-----------------

Commit c03da5d taps through a buffer beside the tapped net's driver (``tapbuf_*``) and brings the group
means together after the taps in the functional mode and in capture (``flow/cts_groups.tcl``). It was
tried on placement 14 in a separate build. At the end of the tree stage func read -0.78 ns (TNS
-11.8 ns), and the group means lay within 0.05 ns (func) and 0.06 ns (capture). Its global route read
func -0.18 ns (TNS -1.3 ns) after the func setup session, against route-7's -0.93 ns at the same step.
That build was lost with the machine before its route gate ran.

Not run
-------

- Detailed routing did not finish, and the finish, ECO, GDS, sign-off and the project's checks did not
  run on this layout.
- The routed idle power of the new tree was not measured.
- The clock-pin slew at the typical corner was not measured on the tree database.
- The tree scripts changed during the run (commit c03da5d), so this layout is no longer what ``make``
  builds from main.
