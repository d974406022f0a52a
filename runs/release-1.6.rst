Release 1.6: core ring spacing for TopMetal2 rule TM2.bR
==========================================================

Release 1.5's GDS breaks the kit's rule TM2.bR twice (``ecr_chip:drc:rule/TM2.bR``): min. space beside a
TopMetal2 line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um. The markers lie at (1880.40,
856.74) and (1880.40, 2904.36), in the 4.0 um gaps between the core ring's two 10 um TopMetal2 lines along
the south and north sides of the core. Sign-off passed DRC on that GDS.

Why sign-off did not show it
----------------------------

The kit's deck runs TM2.bR only with its recommended rules, which are on by default, as a separation
between all of TopMetal2 and the part of it wider than 5.0 um. The two layers overlap, and the separation
check reports no pair. On two 10 um TopMetal2 lines 200 um long and 4.0 um apart, the kit's deck (table
``topmetal2``, recommended rules on) gives 0 markers (``tests/cases/drc_topmetal2_wide_space.sh``).

Fix and check
-------------

- ``flow/pdn.tcl``: the ring's spacing is 5.0 um on both TopMetal1 and TopMetal2 (was 4.0 um), so the
  outer lines move out by 1 um. The stripes and the ring's width and core offset are unchanged.
- ``signoff/rules/topmetal2.drc``: the project's deck for TM2.bR, run by sign-off through ``[decks] own``
  (items ``own/topmetal2/TM2.bR``). It takes the space check on TopMetal2 alone, with the run length
  limit, and keeps each pair in which one edge lies on the part of a line wider than 5.0 um.
- ``tests/cases/drc_topmetal2_wide_space.sh`` (in CI and in ``make checks-fail-cases``): the deck gives one
  marker for two 10 um lines 4.0 um apart and one for a 4 um line 4.0 um beside a 10 um line, and none for
  10 um lines 5.0 um apart or 4 um lines 3.0 um apart.
- On this run's floorplan database, the grid's TopMetal2 wires written to a GDS give the deck 0 markers;
  the same tapcell database with the old grid script (4.0 um) gives 2 markers, the edge pairs from y =
  854.74 to 858.74 um and from 2902.36 to 2906.36 um, whose middles are the two reported places. This was
  a scratch run on a GDS of the grid's wires alone, not committed.

The run
-------

One ``make signoff NUM_CORES=8 ECO_DEADLINE=<00:50 UTC>`` of b3aa86c in a fresh clone
(``/var/cache/ecr_r16``), started 21:15:39 UTC. The flow's inputs differ from release 1.5's only in the
ring's spacing, which lies outside the core.

==========================  ========  ==================================================
stage                       seconds   notes
==========================  ========  ==================================================
synthesis to placement      524
tree                        919
global route                2,729     with its repair sessions and the gate
route                       3,139     first detailed route 2,319 s, 18 iterations; three
                                      antenna rounds of 307, 243 and 259 s
finish                      256
ECO                         5,624     three rounds of 2,446, 2,003 and 1,142 s
==========================  ========  ==================================================

The route gate read the same figures as release 1.5's: setup +0.155 ns in func, mbist and capture at the
slow corner, +4.422 ns in shift, hold +0.052 ns at the slow corner and -0.076 ns (TNS -0.101) in capture at
the fast corner, left to the ECO; no overflow, no net over the antenna ratio, 11 core data pins over 1.0 ns.

The first detailed route went 41,089, 17,531, 16,178, 704, 43, 6, then 5 to 1 over iterations 6 to 16,
and 0 after iteration 17. The antenna rounds left no net over the ratio.

ECO (``6_eco_rounds.rpt``):

======  ========  =====================  ==================  ========================  ===========
round   seconds   setup, slow (worst)    hold (worst)        slew and capacitance      cells added
                                                             pins, slow
======  ========  =====================  ==================  ========================  ===========
0                 +0.152                 -0.334 (func slow)  25 and 20
1       2,446     +0.177                 +0.012 (fast)       24 and 20                 192
2       2,003     +0.178                 +0.051 (fast)       24 and 20                 41
3       1,142     +0.178                 +0.051 (fast)       24 and 20                 4
======  ========  =====================  ==================  ========================  ===========

Round 3 was chosen (hold TNS zero in rounds 1 to 3, equal setup TNS). No route of any round left an open
net.

Sign-off and checks
-------------------

GDS took 886 s, views 180 s. ``signoff run``: SIGNOFF OPEN, 26 passed; open: clocks and electrical, both on
the pending list. DRC passes 4 of 4 items, among them ``own/topmetal2`` (the TM2.bR deck, 1 rule run, no
marker); the project's deck also gives 0 markers on this run's ``6_final.gds`` when run by hand. Setup at the
slow corner is +0.178 ns in func, mbist and capture (``u_search.pointer_q[4]``) and +7.029 ns in shift
(outputs +5.896 ns); hold is at least +0.0506 ns in every mode at every corner. LVS 27 of 27, routing,
antenna, parasitics, IR (0.330%), bench 17 of 17, gatesim 24 of 24, crossings 28 of 28, coverage 99.8 and
99.3%, mutants (survivors 23 and 105, as before) pass.

- clocks: ``scan_clk2`` port skew in shift at the slow corner 0.609 ns against 0.6 ns (release 1.5: 0.607),
  ``b_word_north[18]``, 5 of 1,805 port registers.
- electrical: the same 4 SRAM input pins over 0.5952 ns, worst ``u_bank0`` ``A_DIN[55]`` 0.669 ns.

Project checks: reset 0 unknown of 5,052; scan shift 0 bad bits, 731 captured, 0 ``scan_en`` and 0 ``rst_n``
changes beside a pulse; ``check-scan-reset`` and ``check-test-clocks`` pass in shift and capture; hold buffers
2.07%; shift IR 0.587% (VSS); open nets 0 of 48,836; via pairs 0 in 999,735 cuts; MBIST on the final
netlist 12 of 12 ports at both corners; scan table 325 lockups, 0 differences; views 14 of 14 with 168 of
168 arcs. The floorplan check fails the eight bank strip fences (47.7 to 50.8%, densest bins 51.3 to
59.1%) and passes ``channel_cells``. The clock report, capture at the slow corner: 54 flops of
``scan_clk1``, 142 of ``scan_clk2`` and 26 of ``scan_clk3`` outside the 0.4 ns bar.

The layout picture is ``runs/release-1.6.png`` (``flow/save_image.tcl`` on this run's ``6_final.odb``).

Hand-off
--------

- Idle power (``make idle-power-signoff`` on sign-off's typical parasitics): 13.4%, idle 3.60 mW against a
  workload of 26.88 mW of standard cells, under the 15% limit. The script ran to its end on this run; the
  ``stoll`` stop of release 1.5 did not recur, and its cause was not traced.
- IR at 1.25 times functional power (``make ir-reports``): VDD 0.413%, VSS 0.725%, against 2%.
- Latency: 9 cycles (bound 9).
- Correlation (``make correlation``, every mode): all 20 worst paths of each mode and check were timed by
  all five sources on the routed layout. The flow's extraction at C x 1.12 reads the same setup slack as
  sign-off on every func path listed. The global route at sign-off RC reads up to 0.578 ns more setup slack
  than sign-off (func, mbist and capture; shift 0.470 ns) and up to 0.263 ns more hold slack (shift and
  capture; func and mbist 0.119 ns). Wire capacitance over 48,608 nets: extraction at C x 1.12 over the
  global route estimate 0.91 in sum, 0.74 for nets under 20 fF.
- ``signoff run --release`` did not run, since the verdict is OPEN. ``make signoff`` exited 1, as every
  target ran and the floorplan check failed.
