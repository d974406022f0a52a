Trial route-9: the fourth closure round's flow at eight threads
================================================================

This is the trial that the closing run needs before it starts: the RTL and back end of the fourth closure
round, built from a clean clone in a folder of its own under ``/var/cache`` with ``NUM_CORES=8``, the closing
run's thread count. Synthesis, placement and the tree ran on commit 010e841. Its first global route had a
fault of its own (below), so the clone was moved to commit ce12eba, whose files for synthesis, placement
and the tree are the same, and the stamps kept those stages and rebuilt only the route. The route gate
then stopped the build, as it should in a working build, on hold misses alone. Detailed routing was
started by hand on that global route with the same ORFS targets that the flow's rule runs, because the
resumed make would have rebuilt the global route (the stamps recorded global and detailed routing as one
stage; commit 8acd3bb splits them).

=========================================  ================  ===============================================
stage                                      wall time         result
=========================================  ================  ===============================================
synthesis, floorplan and placement         12 min 32 s       37,656 cells after synthesis, 53.4% utilization
tree and 27 repair steps (cts-12)          23 min 47 s       func -0.23 ns (TNS -0.23 ns), hold +0.17 ns
global route, flow's own step              10 min 31 s
13 repair sessions at sign-off's RC        40 min 25 s
route gate, 8 sessions                     2 min 27 s        setup met in every mode, hold not met
detailed route and two antenna rounds      1 h 27 min 34 s   0 violations, 2 nets over the antenna ratio
=========================================  ================  ===============================================

The first attempt at the global route (commit 010e841) was stopped after its fourth session. The region
loop that this round added to ``flow/route_layers.tcl`` set a variable ``kind`` at the top level of every
session that sources the file, which replaced the repair session's own ``kind``, so the design and setup
sessions all ran as hold repairs (the reports were named ``5_1_1_repair_func_channel_slow.rpt`` and the
like, and func setup stayed at -1.35 ns after a "setup" session). The loop is a proc since commit ce12eba,
and the figures below come from the global route of that commit.

Placement
---------

Synthesis gave 37,656 cells against route-8's 32,232, of them 8,296 buffers against 3,004 (7,501
``sg13g2_buf_1`` against 2,608); the flop count is the same (7,057). Where the extra buffers sit was not
traced.

``make check-floorplan`` on ``3_place.odb`` passes (run from commit 427ed2d, whose chain check no longer
takes a functional ``sg13g2_mux2`` on a pointer's scan net for the scan-out mux; with the earlier check
chain 3 read 305 flops). The band in front of each bank's pins holds only the read registers and their
gate:

=====================  ===================  ===================
region                 route-8              route-9
=====================  ===================  ===================
band, whole            46.5 to 54.8%        16.5 to 17.2%
band, densest 10 um    99.6 to 100%         27.1 to 30.1%
strip behind the band  56% (30 um strip)    44.1 to 44.3%, bins up to 49.2%
mouths                 50.6%, bins 100%     35.9%, bins up to 43.4%
=====================  ===================  ===================

The eight chains hold 910, 910, 909, 909, 815, 814, 894 and 894 flops (7,055 in all, the divider left
out), so the groups hold 1,820, 1,818, 1,629 and 1,788 flops, within 8% of their mean.

Tree
----

The tree stage printed no STA-0101 warning. At its end func setup is -0.23 ns (TNS -0.23 ns) and hold
+0.17 ns (route-8: -0.78 and +0.19 ns), with 2,035 ``sg13g2_buf_2``, 221 ``buf_4``, 150 ``buf_8`` and 202
``buf_16`` in the tree. ``make clock-report`` on ``4_cts.odb`` (placement parasitics at sign-off's RC)
puts the capture group means at 5.150 to 5.254 ns at the slow corner. At the slow corner 46 registers lie
more than 0.4 ns from their clock's mean (37 of the ingress write side on ``u_mux_ing``, up to +0.557 ns,
and 9 of stage B's south read address, up to +0.572 ns), at the fast corner none. The worst clock-pin slew
is 217 ps at the slow corner and 139 ps at the fast one; the typical corner, where sign-off judges it,
was not run.

``make check-idle-power`` on the tree database::

  part (mW)                                         idle  workload
  clock network                                     1.61      6.21
  gated registers (6956 of 7371)                    0.00     11.31
  free-running registers                            0.77      0.86
  logic                                             0.01      3.56
  standard cells                                    2.39     21.94
  CHECK idle_power FAIL 16.1% with the routing rise, 10.9% before routing (idle 2.39 mW, workload 21.98 mW, limit 15%)

10.9% on the tree database is above the round's 10.5% bar (cts-9: 11.1%). The check adds route-6's
routing rise, most of which was the free clock wire down the strips that the pair gates now stop, so the
16.1% is a bound, not a measurement. The routed figure was not measured.

Global route and the route gate
-------------------------------

The last full route had no overflow, with Metal2 to Metal5 at 9.9, 11.2, 5.5 and 4.6% of their resources, and
6.49 m of wire. The antenna session found 594 violations and inserted 173 diodes in its first repair, and left
none on the global routes. The route gate (``5_1_grt_gate.rpt``)::

  mode     corner     setup   setup TNS      hold    hold TNS
  func     slow       0.134       0.000    -0.197      -0.221
  func     fast       2.913       0.000    -0.042      -0.049
  mbist    slow       0.134       0.000    -0.197      -0.221
  mbist    fast       2.913       0.000    -0.042      -0.049
  shift    slow       5.008       0.000    -0.197      -0.221
  shift    fast       8.556       0.000    -0.042      -0.042
  capture  slow       0.134       0.000    -0.197      -0.246
  capture  fast       1.355       0.000    -0.146      -1.621
  ROUTE GATE NOT MET: func slow hold -0.197, func fast hold -0.042, ...

Setup is met in every mode at every corner, for the first time on this chip. Against route-8 func and
mbist setup went from -0.28 to +0.13 ns and capture from -0.76 to +0.13 ns, and capture hold from -0.60
to -0.20 ns. The worst func setup path now runs from a south mouth read register into the output select
(``out_word[37]``, +0.134 ns), inside group 3.

The hold misses, by start and end unit:

- Slow corner, every mode, -0.197 ns: ``u_bank7.bist_read_expect`` into the channel's
  ``bist_capture_expect``, a register-to-register path with 8 ns of setup slack. The channel's BIST compare
  now runs behind the group 2 pair gate and its own gate, 1.27 ns later in the tree than the bank's BIST
  stage. The func hold session ended with no hold miss at either corner (+0.05 ns); a later session's new global route of the clock nets
  took it back below zero, and nothing repaired hold after the last setup sessions.
- Fast corner, func and mbist, -0.042 ns: the same endpoint, and ``eg_data[13]`` at its output pad
  (-0.007 ns), as on route-8.
- Fast corner, capture, -0.146 ns (TNS -1.62 ns): stage B's south copy into the channels' access
  registers (28 endpoints, group 3 into group 2, 1.06 ns of setup slack or more), the bitmaps into the
  search (9), the MBIST pair stages into the controller (3) and the bank read registers into the mouth
  registers (14).

Two trials on copies of this global route, at four and three threads, looked for the fix:

- Four hold sessions appended after the antenna session bring the slow corner to +0.124 ns, but leave
  capture at -0.128 ns at the fast corner and take setup to -0.338 ns.
- One capture hold session with and without the step that moves hold cells onto their loads: -0.34 and
  -0.12 ns of hold after it (both corners loaded). The repair stops after a few buffers with RSZ-0064 on
  the stage B endpoints in either case, so the move makes it worse but is not the only cause.

Paths between groups
--------------------

``make group-paths`` on this global route (capture, sign-off RC, each corner in a session of its own). Every
path across a group boundary keeps at least the 0.45 ns setup margin except the drain's clears of the
bitmaps (group 3 into group 1: 0.256 ns, 35 endpoints under the bar, none below zero). The pipeline's set
of the non-empty bitmap (R70) passes. The FIFO read side no longer crosses a boundary, and the five
capture endpoints that route-8 had inside the sorter are gone with the mouth registers in group 3. The
table, as the target wrote it:

.. list-table:: Capture paths between test groups: worst slack in ns (endpoints below zero, below
   the bar and in all), setup bar 0.45 ns, hold bar 0.0 ns
   :header-rows: 1

   * - Groups
     - Start unit
     - End unit
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - 0 to 1
     - u_merge
     - u_descrambler
     - 0.494 (0 / 0 / 59)
     - 5.480 (0 / 0 / 59)
     - 0.537 (0 / 0 / 59)
     - 0.092 (0 / 0 / 59)
   * - 0 to 1
     - ing_data pad
     - u_ingress.u_write
     - 1.919 (0 / 0 / 2)
     - 1.355 (0 / 0 / 2)
     - 3.201 (0 / 0 / 2)
     - 4.781 (0 / 0 / 2)
   * - 0 to 1
     - u_fifo
     - u_fifo
     - 4.322 (0 / 0 / 43)
     - 6.607 (0 / 0 / 43)
     - 0.703 (0 / 0 / 43)
     - 0.154 (0 / 0 / 43)
   * - 0 to 1
     - u_fifo
     - u_mbist
     - 5.394 (0 / 0 / 2)
     - 7.121 (0 / 0 / 2)
     - 1.085 (0 / 0 / 2)
     - 0.274 (0 / 0 / 2)
   * - 0 to 1
     - u_ingress.u_read
     - u_ingress.u_write
     - 5.911 (0 / 0 / 8)
     - 7.237 (0 / 0 / 8)
     - 0.496 (0 / 0 / 8)
     - 0.132 (0 / 0 / 8)
   * - 1 to 0
     - u_compressor
     - u_merge
     - 0.742 (0 / 0 / 1534)
     - 5.256 (0 / 0 / 1534)
     - 0.907 (0 / 0 / 1534)
     - 0.205 (0 / 0 / 1534)
   * - 1 to 0
     - u_descrambler
     - u_merge
     - 0.796 (0 / 0 / 1534)
     - 5.311 (0 / 0 / 1534)
     - 0.529 (0 / 0 / 1534)
     - 0.066 (0 / 0 / 1534)
   * - 1 to 0
     - u_fifo
     - u_fifo
     - 2.272 (0 / 0 / 32)
     - 6.108 (0 / 0 / 32)
     - 3.710 (0 / 0 / 32)
     - 1.109 (0 / 0 / 32)
   * - 1 to 0
     - u_compressor
     - u_ingress.u_read
     - 2.389 (0 / 0 / 13)
     - 6.035 (0 / 0 / 13)
     - 1.388 (0 / 0 / 13)
     - 0.362 (0 / 0 / 13)
   * - 1 to 0
     - u_descrambler
     - u_ingress.u_read
     - 2.439 (0 / 0 / 13)
     - 6.086 (0 / 0 / 13)
     - 1.010 (0 / 0 / 13)
     - 0.223 (0 / 0 / 13)
   * - 1 to 0
     - u_mbist
     - u_fifo
     - 4.325 (0 / 0 / 16)
     - 6.827 (0 / 0 / 16)
     - 0.831 (0 / 0 / 16)
     - 0.117 (0 / 0 / 16)
   * - 1 to 0
     - u_ingress.u_write
     - u_ingress.u_read
     - 5.746 (0 / 0 / 8)
     - 7.292 (0 / 0 / 8)
     - 0.684 (0 / 0 / 8)
     - 0.081 (0 / 0 / 8)
   * - 1 to 2
     - u_mbist
     - u_mbist_south
     - 2.002 (0 / 0 / 17)
     - 5.845 (0 / 0 / 17)
     - 0.674 (0 / 0 / 17)
     - 0.089 (0 / 0 / 17)
   * - 1 to 2
     - u_mbist
     - u_mbist_north
     - 2.018 (0 / 0 / 17)
     - 5.818 (0 / 0 / 17)
     - 1.278 (0 / 0 / 17)
     - 0.349 (0 / 0 / 17)
   * - 1 to 2
     - u_sorter.u_bitmaps
     - u_sorter.u_pipeline
     - 3.446 (0 / 0 / 1)
     - 6.541 (0 / 0 / 1)
     - 1.048 (0 / 0 / 1)
     - 0.191 (0 / 0 / 1)
   * - 1 to 2
     - u_compressor
     - u_sorter
     - 3.523 (0 / 0 / 2)
     - 6.521 (0 / 0 / 2)
     - 1.052 (0 / 0 / 2)
     - 0.183 (0 / 0 / 2)
   * - 1 to 2
     - u_mbist
     - u_dir
     - 4.294 (0 / 0 / 17)
     - 6.692 (0 / 0 / 17)
     - 0.466 (0 / 0 / 17)
     - 0.074 (0 / 0 / 17)
   * - 1 to 2
     - u_compressor
     - u_sorter.u_pipeline
     - 4.296 (0 / 0 / 64)
     - 6.716 (0 / 0 / 64)
     - 0.663 (0 / 0 / 64)
     - 0.094 (0 / 0 / 64)
   * - 1 to 3
     - u_sorter.u_bitmaps
     - u_sorter.u_search
     - 1.850 (0 / 0 / 37)
     - 5.807 (0 / 0 / 37)
     - 0.491 (0 / 0 / 37)
     - -0.039 (9 / 9 / 37)
   * - 1 to 3
     - u_ingress.u_write
     - u_egress
     - 4.949 (0 / 0 / 1)
     - 7.090 (0 / 0 / 1)
     - 1.420 (0 / 0 / 1)
     - 0.254 (0 / 0 / 1)
   * - 1 to 3
     - u_compressor
     - u_sorter
     - 5.019 (0 / 0 / 1)
     - 7.082 (0 / 0 / 1)
     - 0.912 (0 / 0 / 1)
     - 0.089 (0 / 0 / 1)
   * - 2 to 0
     - u_sorter
     - u_merge
     - 0.607 (0 / 0 / 1534)
     - 5.081 (0 / 0 / 1534)
     - 1.145 (0 / 0 / 1534)
     - 0.400 (0 / 0 / 1534)
   * - 2 to 0
     - u_sorter
     - u_ingress.u_read
     - 2.255 (0 / 0 / 13)
     - 5.858 (0 / 0 / 13)
     - 0.976 (0 / 0 / 13)
     - 0.252 (0 / 0 / 13)
   * - 2 to 1
     - u_sorter
     - u_compressor
     - 0.585 (0 / 0 / 144)
     - 5.271 (0 / 0 / 144)
     - 0.519 (0 / 0 / 144)
     - 0.155 (0 / 0 / 144)
   * - 2 to 1
     - u_sorter.u_pipeline
     - u_sorter.u_bitmaps
     - 0.794 (0 / 0 / 1025)
     - 5.476 (0 / 0 / 1025)
     - 0.672 (0 / 0 / 1025)
     - 0.113 (0 / 0 / 1025)
   * - 2 to 1
     - u_sorter
     - u_descrambler
     - 1.077 (0 / 0 / 116)
     - 5.534 (0 / 0 / 116)
     - 0.671 (0 / 0 / 116)
     - 0.216 (0 / 0 / 116)
   * - 2 to 1
     - ing_data pad
     - u_ingress.u_write
     - 1.966 (0 / 0 / 2)
     - 1.528 (0 / 0 / 2)
     - 3.262 (0 / 0 / 2)
     - 4.688 (0 / 0 / 2)
   * - 2 to 1
     - u_mbist_north
     - u_mbist
     - 4.968 (0 / 0 / 4)
     - 6.991 (0 / 0 / 4)
     - 0.350 (0 / 0 / 4)
     - -0.056 (2 / 2 / 4)
   * - 2 to 1
     - u_dir
     - u_mbist
     - 5.390 (0 / 0 / 2)
     - 7.181 (0 / 0 / 2)
     - 1.012 (0 / 0 / 2)
     - 0.202 (0 / 0 / 2)
   * - 2 to 1
     - u_mbist_south
     - u_mbist
     - 5.620 (0 / 0 / 4)
     - 7.181 (0 / 0 / 4)
     - 0.035 (0 / 0 / 4)
     - -0.087 (1 / 1 / 4)
   * - 2 to 1
     - u_sorter
     - u_registers
     - 6.002 (0 / 0 / 1)
     - 7.329 (0 / 0 / 1)
     - 0.573 (0 / 0 / 1)
     - 0.101 (0 / 0 / 1)
   * - 2 to 3
     - u_sorter.u_pipeline
     - u_sorter
     - 0.547 (0 / 0 / 161)
     - 5.295 (0 / 0 / 161)
     - 0.467 (0 / 0 / 161)
     - 0.026 (0 / 0 / 161)
   * - 2 to 3
     - u_sorter.u_pipeline
     - u_sorter.u_output
     - 0.690 (0 / 0 / 18)
     - 5.337 (0 / 0 / 18)
     - 0.617 (0 / 0 / 18)
     - 0.074 (0 / 0 / 18)
   * - 2 to 3
     - u_sorter.u_pipeline
     - u_sorter.u_drain
     - 1.272 (0 / 0 / 22)
     - 5.541 (0 / 0 / 22)
     - 0.765 (0 / 0 / 22)
     - 0.098 (0 / 0 / 22)
   * - 2 to 3
     - u_sorter.u_pipeline
     - u_sorter.u_read_order
     - 1.516 (0 / 0 / 43)
     - 5.646 (0 / 0 / 43)
     - 0.689 (0 / 0 / 43)
     - 0.090 (0 / 0 / 43)
   * - 2 to 3
     - u_sorter.u_pipeline
     - u_sorter.u_spill_queue
     - 2.481 (0 / 0 / 512)
     - 5.933 (0 / 0 / 512)
     - 0.494 (0 / 0 / 512)
     - 0.009 (0 / 0 / 512)
   * - 2 to 3
     - u_sorter
     - u_sorter.u_drain
     - 3.071 (0 / 0 / 43)
     - 6.289 (0 / 0 / 43)
     - 0.975 (0 / 0 / 43)
     - 0.200 (0 / 0 / 43)
   * - 2 to 3
     - u_sorter
     - u_sorter.u_search
     - 3.076 (0 / 0 / 2)
     - 6.167 (0 / 0 / 2)
     - 1.236 (0 / 0 / 2)
     - 0.284 (0 / 0 / 2)
   * - 2 to 3
     - u_sorter.g_bank[*]
     - u_sorter.g_mouth_north[*]
     - 3.832 (0 / 0 / 256)
     - 6.607 (0 / 0 / 256)
     - 0.569 (0 / 0 / 256)
     - -0.036 (3 / 3 / 256)
   * - 2 to 3
     - u_sorter
     - u_sorter.u_output
     - 3.959 (0 / 0 / 1)
     - 6.649 (0 / 0 / 1)
     - 2.096 (0 / 0 / 1)
     - 0.600 (0 / 0 / 1)
   * - 2 to 3
     - u_sorter.g_bank[*]
     - u_sorter.g_mouth_south[*]
     - 4.095 (0 / 0 / 256)
     - 6.654 (0 / 0 / 256)
     - 0.343 (0 / 0 / 256)
     - -0.060 (11 / 11 / 256)
   * - 2 to 3
     - u_sorter.g_bank[*]
     - u_sorter
     - 4.269 (0 / 0 / 8)
     - 6.776 (0 / 0 / 8)
     - 0.602 (0 / 0 / 8)
     - -0.024 (1 / 1 / 8)
   * - 2 to 3
     - u_sorter
     - u_sorter
     - 4.639 (0 / 0 / 1)
     - 6.905 (0 / 0 / 1)
     - 1.484 (0 / 0 / 1)
     - 0.382 (0 / 0 / 1)
   * - 3 to 0
     - u_sorter.u_drain
     - u_merge
     - 0.772 (0 / 0 / 1533)
     - 5.178 (0 / 0 / 1533)
     - 1.681 (0 / 0 / 1533)
     - 0.556 (0 / 0 / 1533)
   * - 3 to 0
     - u_sorter.u_drain
     - u_ingress.u_read
     - 2.795 (0 / 0 / 13)
     - 6.096 (0 / 0 / 13)
     - 1.298 (0 / 0 / 13)
     - 0.409 (0 / 0 / 13)
   * - 3 to 1
     - u_sorter.u_drain
     - u_sorter.u_bitmaps
     - 0.256 (0 / 35 / 1025)
     - 5.252 (0 / 0 / 1025)
     - 1.188 (0 / 0 / 1025)
     - 0.351 (0 / 0 / 1025)
   * - 3 to 1
     - ing_data pad
     - u_ingress.u_write
     - 1.646 (0 / 0 / 2)
     - 1.452 (0 / 0 / 2)
     - 3.092 (0 / 0 / 2)
     - 4.659 (0 / 0 / 2)
   * - 3 to 1
     - u_sorter.u_output
     - u_registers
     - 2.160 (0 / 0 / 33)
     - 5.921 (0 / 0 / 33)
     - 0.963 (0 / 0 / 33)
     - 0.259 (0 / 0 / 33)
   * - 3 to 1
     - u_sorter.u_drain
     - u_registers
     - 5.677 (0 / 0 / 1)
     - 7.163 (0 / 0 / 1)
     - 0.891 (0 / 0 / 1)
     - 0.257 (0 / 0 / 1)
   * - 3 to 2
     - u_sorter
     - u_sorter.g_bank[*]
     - 1.064 (0 / 0 / 584)
     - 5.681 (0 / 0 / 584)
     - -0.025 (1 / 1 / 584)
     - -0.146 (28 / 28 / 584)
   * - 3 to 2
     - u_sorter.u_drain
     - u_sorter.g_bank[*]
     - 2.911 (0 / 0 / 16)
     - 6.089 (0 / 0 / 16)
     - 0.476 (0 / 0 / 16)
     - 0.068 (0 / 0 / 16)
   * - 3 to 2
     - u_sorter
     - u_sorter
     - 3.004 (0 / 0 / 5)
     - 6.385 (0 / 0 / 5)
     - 1.089 (0 / 0 / 5)
     - 0.178 (0 / 0 / 5)
   * - 3 to 2
     - u_sorter.u_drain
     - u_dir
     - 3.219 (0 / 0 / 10)
     - 6.347 (0 / 0 / 10)
     - 1.488 (0 / 0 / 10)
     - 0.471 (0 / 0 / 10)
   * - 3 to 2
     - u_sorter.u_drain
     - u_sorter
     - 3.348 (0 / 0 / 4)
     - 6.427 (0 / 0 / 4)
     - 0.877 (0 / 0 / 4)
     - 0.172 (0 / 0 / 4)
   * - 3 to 2
     - u_sorter.u_drain
     - u_sorter.u_pipeline
     - 3.607 (0 / 0 / 2)
     - 6.571 (0 / 0 / 2)
     - 0.839 (0 / 0 / 2)
     - 0.176 (0 / 0 / 2)
   * - 3 to 2
     - u_sorter.u_spill_queue
     - u_sorter
     - 4.338 (0 / 0 / 1)
     - 6.782 (0 / 0 / 1)
     - 1.225 (0 / 0 / 1)
     - 0.251 (0 / 0 / 1)

Detailed routing
----------------

Detailed routing and its antenna rounds took 1 h 27 min 34 s at eight threads, against the round's bar
of 45 minutes and route-8's 1 h 54 min for the first pass alone. The first pass ended with no violation
after 1 h 2 min (round by round against route-8)::

  round   route-9 violations   time      route-8 violations   time
  0       37,950               15:06     39,811               16:35
  1       17,250               10:57     20,318               12:39
  2       16,008               11:37     19,273               13:49
  3          891                7:05      3,265               12:11
  4          187                2:13      1,918                6:20
  5           89                1:11      1,459                7:16
  6 to 9    52 to 1             about 12     1,076 to 390     about 33
  end          0                             0 after 17 rounds

The first three rounds took 38 minutes and look much like route-8's: the violations are spread over the
whole die, most of them Metal2 shorts (12,098 after round 0, route-8 14,057) and Metal3 shorts (5,531,
route-8 6,886), so they come from the general crowding of the lower layers rather than from the
channels. From round 3 on the violations fall far faster than in route-8. At round 5, 87 of the 89 lay
in one square of 250 um over the east column just north of the south mouth (x 2,500 to 3,000 um,
y 1,250 to 1,500 um), and none over the bank channels (route-8's report at that round: 1,582, over the
north and south channels and mouths).

The antenna rounds (``flow/drt_antennas.tcl``)::

  [INFO FLW-0082] Antenna round 1: 86 nets, 135 diodes, 0 cells moved, restart at 4712 violations, 0 after 6 iterations
  [INFO FLW-0082] Antenna round 2: 6 nets, 12 diodes, 0 cells moved, restart at 173 violations, 0 after 4 iterations
  [INFO FLW-0083] Antenna rounds after detailed routing: 2, nets over the ratio: 2
  [WARNING FLW-0084] 2 nets still over the antenna ratio after 2 rounds

Round 1 restarted at 4,712 violations against route-8's 16,782, with no cell moved (route-8: 104) and
the diodes of fenced gates in their fences, and took about 16 minutes. Two nets stay over the ratio:
``net10179``, stage B's south copy of write data bit 2 into the four south channels (cumulative ratio
377 against 200 on Via3 and Via4), and ``net11583``, a fanout buffer net (232). Route-6's ``net13501``
(a hold buffer's input) has no counterpart by that path. The layout is therefore not antenna-clean.

What was not run
----------------

- The ECO, GDS, sign-off and the project's checks on the final layout, because the trial missed the route
  gate and the routing bar and the session ended. The flow's extraction (``6_final``) was run by hand
  after detailed routing for the measurements below.
- ``make correlation`` with sign-off's SPEF: no sign-off ran, so the hold table at the fast corner takes
  the flow's extraction scaled as sign-off reads it as its reference.
- The typical corner of the clock report.

Routed measurements
-------------------

The flow's own extraction (``6_final``, run by hand after detailed routing) was timed as sign-off reads
it, with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one (``make correlation``
with no sign-off SPEF, func only, 15 endpoints each). Routed func setup is -0.376 ns, against +0.134 ns
on the global route: the worst paths end on bank 4's and bank 6's channel address registers, where an
``sg13g2_o21ai_1`` drives about 500 um of routed wire that the estimate put 1.1 ns faster, and the
largest gap on one endpoint is 2.47 ns. Routed func hold at the fast corner is -0.255 ns on the same BIST
compare register as the gate, and the estimate read at most 0.217 ns optimistic for hold over the 15
endpoints (R62). ``make clock-report`` on the routed database puts 162 registers more than 0.4 ns from
their clock's mean in capture at the slow corner, worst the channels' BIST compare registers at
+1.24 ns behind their gate, and clock-pin slew at 456 ps at the slow corner (202 ps at the fast one).

``make check-idle-power`` on the routed database with the flow's extraction::

  part (mW)                                         idle  workload
  clock network                                     2.75      9.97
  gated registers (6956 of 7371)                    0.00     11.33
  free-running registers                            0.77      0.86
  logic                                             0.01      3.83
  standard cells                                    3.53     25.99
  CHECK idle_power PASS 13.5% (idle 3.49 mW, workload 25.98 mW, limit 15%)

Routing added 1.14 mW of idle clock power to the tree database's 1.61 mW (route-6: 1.89 mW), so the
routed layout meets the idle target at 13.5% (tree database 10.9%, route-6 17.4%). This layout is not
the closing one, and the figure is the flow's, not sign-off's.
