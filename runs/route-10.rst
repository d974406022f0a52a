Trial route-10: the fifth closure round's flow to the route gate at six threads
===============================================================================

This trial builds commit 1bfb4ea, the fifth round's RTL and back end, from a clean clone in a folder of its
own under ``/var/cache`` with ``NUM_CORES=6``, the threads left beside release 1.1's run, and stops at the
route gate as a working build does. It carries stage B's copies in group 2 with the channels, ABC without
wire loads, the tree cells made FIRM after the tree and its buffers put into their registers' fences, hold
repaired last at global route with the four-mode setup guard, Metal5 capacitance at 2.6 times the
platform's in every estimate, and TopMetal1 open to signals.

=========================================  ================  ===============================================
stage                                      wall time         result
=========================================  ================  ===============================================
synthesis, floorplan and placement         8 min 45 s        31,347 cells, 1,988 buffers after synthesis
tree and 28 repair steps                   25 min 4 s
global route, 19 sessions and the gate     43 min 12 s       no overflow; gate not met
=========================================  ================  ===============================================

Route-9 took 12 min 32 s, 23 min 47 s and 53 min for the same stages at eight threads. Synthesis now gives
31,347 cells with 1,988 buffers (route-9: 37,656 and 8,296).

Route gate
----------

The last full route has no overflow, with Metal2 to TopMetal1 at 9.6, 10.8, 5.3, 4.2 and 1.7% of their
resources and 6.31 m of wire. The gate (``5_1_grt_gate.rpt``)::

  mode     corner     setup   setup TNS      hold    hold TNS
  func     slow      -0.513      -1.808     0.156       0.000
  func     fast       2.968       0.000    -0.050      -0.050
  mbist    slow      -0.513      -1.808     0.156       0.000
  mbist    fast       2.968       0.000    -0.050      -0.050
  shift    slow       4.335       0.000     0.156       0.000
  shift    fast       8.606       0.000     0.053       0.000
  capture  slow      -0.513      -1.808     0.156       0.000
  capture  fast       1.471       0.000    -0.039      -0.093

Hold at the slow corner is met in every mode (+0.156 ns; route-9 -0.197 ns on the channels' BIST compare),
and capture hold at the fast corner went from -0.146 ns (TNS -1.62 ns) to -0.039 ns (TNS -0.09 ns). The gate
is still not met, for three causes read from the worst paths of each view:

- Setup, -0.513 ns in func, mbist and capture at the slow corner: the bitmap search's ``group_above``
  registers (``pointer_q[4]`` into ``group_above[6]``, four endpoints under -0.4 ns). Each path ends in two
  ``sg13g2_dlygate4sd3_1`` (0.64 and 0.66 ns) that the capture hold session at the fast corner put on it for
  the non-empty bitmap's paths into the same registers (group 1 into group 3). Setup was +0.01 ns after the
  last slow-corner hold session and the capture fast session inserted 323 hold cells, so the four-mode
  guard let two cells onto an endpoint that had room for at most one (R83).
- Hold, -0.050 ns at the fast corner in func and mbist: ``eg_data[13]`` at its output pad, behind a delay
  cell that the tree stage's port step put in (R85).
- Hold, -0.039 ns at the fast corner in capture: the non-empty bitmap into ``group_above`` (3 endpoints)
  and the pipeline's fill into the drain's state (1), both across a group boundary, where the guard left
  the endpoints out because of their func setup.

The bitmaps and the search sit in different groups, so the same ``group_above`` registers need hold cells
in capture that func setup cannot afford. R88 asks for the full bitmap to move with the drain. The clean fix
is to put the search in group 1 with both bitmaps, or the bitmaps in group 3 with the search, and rebalance.

BIST compare and the clock report
---------------------------------

``make clock-report`` on ``5_1_grt.odb`` (capture, placement parasitics at sign-off's RC) puts each channel's
BIST compare within +0.147 ns of its bank's launching stage at the slow corner and +0.057 ns at the fast
corner (route-9's global route: +0.675 and +0.215 ns). At the slow corner 34 registers lie more than 0.4 ns
from their clock's mean, all on the ingress write side (``u_mux_ing``, up to +0.505 ns), against 98 on
route-9's global route. The routed figure is not measured.

Paths between groups
--------------------

``make group-paths`` on the gate's database. Every other boundary keeps the 0.45 ns setup margin and hold of
at least zero at both corners. Stage B no longer crosses a boundary, and the drain's clears of the bitmaps
(route-9: 0.256 ns) now pass. The drain's new crossings into stage B keep 2.515 ns of setup and 0.200 ns of
hold at the fast corner.

==========  ==========================  =====================  ======================  ====================
groups      start unit                  end unit               setup, slow (ns)        hold, fast (ns)
==========  ==========================  =====================  ======================  ====================
1 to 0      ``u_compressor``            ``u_merge``            0.306 (2 under bar)     0.251
2 to 0      ``u_sorter``                ``u_merge``            0.272 (3 under bar)     0.585
2 to 3      ``u_sorter.u_pipeline``     ``u_sorter.u_output``  0.392 (1 under bar)     0.107
3 to 0      ``u_sorter.u_drain``        ``u_merge``            0.392 (1 under bar)     0.635
1 to 3      ``u_sorter.u_bitmaps``      ``u_sorter.u_search``  1.235                   -0.039 (3 below zero)
2 to 3      ``u_sorter.u_pipeline``     ``u_sorter.u_drain``   1.168                   -0.010 (1 below zero)
==========  ==========================  =====================  ======================  ====================

Not run
-------

Detailed routing was not started: the gate stopped the build, and a detailed route at six threads would
have taken about two hours, past the session's end. TopMetal1 has been through the first four rounds of
detailed routing on a copy of route-9 only (``runs/route-9-tm1.rst``). The routed figures of the tree
fences and the Metal5 factor are not measured. The picture (``runs/route-10.png``) is the gate's database
drawn as a floorplan.
