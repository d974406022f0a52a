Release 1.1: the fourth closure round, routed, through its ECO and sign-off
==========================================================================

Release 1.1 is one ``make signoff`` of the fourth closure round's RTL and back end, run from a clean clone in
a folder of its own under ``/var/cache`` with ``NUM_CORES=8`` and left to its end. It started at 00:15:39
UTC on commit 94b65f9. A first start on commit 74217d5 at 00:09:35 was stopped four minutes later, still in
synthesis, because ``make signoff`` then ran sign-off, the views and the checks one after another, which
would have ended the run near 5 h 40 min. Commit 94b65f9 runs sign-off on six threads beside the views and
the checks, and the hand-off analyses after it. The clone was then moved twice, to a34b44a (the clock
report at the typical corner too) and to 935f3fb (sign-off with the release bars beside the correlation
and the group paths, and rows R78 to R82 of the design review). Both commits change only files that no
stage's stamp reads (``mk/checks.mk``, ``mk/handoff.mk``, ``doc/design_review.rst``), and the moves came
while the run was in its placement and global route stages. Everything below ran on 935f3fb.

The run was taken up in a second session. Its first session ended at 05:49 UTC with sign-off about 30
minutes in, and every process of the run stopped there. In the second session the folder was still in
place with its databases, so the run went on in the same clone on the same commit. ``make signoff`` was
not run again, because ``make -n`` and the stamps showed that it would have rebuilt the ECO and the GDS:
the ECO stage's stamp had never been recorded, since the ECO's list of outputs in ``flow/stamps.tcl``
held the routed stages' copies, which the ECO writes only when it changes nothing (fixed on main in
86fc51b). The steps of the sign-off recipe after the GDS were run by hand in the clone instead, from
06:21 UTC: ``signoff run`` on six threads, beside it ``make -k checks ir-reports clock-report`` (the
views had finished in the first session), then ``make correlation`` and ``make group-paths`` on sign-off's
parasitics. Idle power and both IR reports were run again on sign-off's typical-corner parasitics after
sign-off, and the correlation of the mbist and shift modes was added. ``signoff run --release`` was not
run, because sign-off's verdict is not a pass and any open item fails the release bars.

The design is the RTL and back end of trial route-9 (``runs/route-9.rst``). The synthesized netlist is
byte for byte route-9's, and the tree, the global route and its gate report came out the same, so the
release's global route is route-9's and missed the route gate on hold in the same places. ``make
signoff`` records the gate and goes on.

Stage times
-----------

=========================================  ================  ================  ==========================================
stage                                      wall time         plan              result
=========================================  ================  ================  ==========================================
synthesis, floorplan and placement         12 min 8 s                          netlist identical to route-9's
tree and 27 repair steps                   24 min 47 s                         as route-9 (func -0.23 ns)
global route, 13 sessions and the gate     53 min 6 s                          gate not met on hold, as route-9
detailed route and two antenna rounds      1 h 24 min 30 s   1 h 30 min        0 violations, 2 nets over the ratio
extraction and final report                4 min 52 s
to the routed database                     2 h 59 min 29 s   3 h
ECO, 12 sessions, route and extraction     1 h 30 min 5 s    45 min            3 nets over the antenna ratio
GDS, seal ring and fill                    33 min 8 s        15 min
views (first session)                      7 min 41 s
sign-off, six threads (second session)     54 min 58 s       1 h               SIGNOFF FAIL, see below
checks and clock report beside sign-off    39 min 33 s                         idle power failed, see below
correlation and group paths                13 min 22 s       20 min
=========================================  ================  ================  ==========================================

Global route and detailed routing
---------------------------------

The route gate (``5_1_grt_gate.rpt``) equals route-9's line for line: setup met in every mode (func, mbist
and capture +0.134 ns, shift +5.008 ns), hold -0.197 ns at the slow corner in every mode (the channels'
BIST compare), -0.042 ns at the fast corner in func and mbist and -0.146 ns in capture (stage B's south
copy into the channels), no overflow, 6.31 m of wire. The build printed ``ROUTE GATE NOT MET`` and went
on, as ``make signoff`` should.

Detailed routing repeated route-9's rounds exactly (37,950, 17,250, 16,008, 891, 187, 89 violations in
rounds 0 to 5, 13 min 6 s, 10 min 0 s and 10 min 38 s for the first three) and ended its first pass at no
violation. Antenna round 1 found 86 nets, put in 135 diodes and restarted at 4,712 violations; round 2
found 6 nets, put in 12 diodes and restarted at 173. Two nets stay over the ratio after the two rounds
(FLW-0084), as in route-9. In all 1 h 24 min 30 s against route-9's 1 h 27 min 34 s and the plan's 1.5 h,
above the 45-minute bar of the closure rounds. The flow's extraction and final report took 4 min 52 s.

ECO
---

The ECO ran main's order of release 1.1: every mode timed at each corner alone on the flow's extraction
(scaled as sign-off reads it), then twelve repair sessions, the global route of the 2,017 nets they changed,
a detailed route with antenna rounds, and the flow's extraction. It took 1 h 30 min 5 s against the plan's
45 minutes: timing 5 min, the sessions 12 min, the global route 1 min, and the detailed route with its
antenna rounds 1 h 8 min, most of it in stubborn-tile iterations at 42 violations of the first antenna
round's reroute.

Before the ECO (``6_eco_before.rpt``, worst slack and TNS in ns)::

  mode     corner     setup   setup TNS      hold    hold TNS
  func     slow      -0.375      -1.293    -0.863      -3.033
  func     fast       2.915       0.000    -0.255      -1.108
  mbist    slow      -0.375      -1.293    -0.863      -3.033
  mbist    fast       2.915       0.000    -0.255      -1.092
  shift    slow       6.336       0.000    -0.863      -3.033
  shift    fast       8.558       0.000    -0.255      -0.884
  capture  slow      -0.797      -2.820    -0.863      -3.049
  capture  fast       1.408       0.000    -0.255      -1.702

Routed, the channels' BIST compare misses hold by 0.863 ns at the slow corner in every mode (route gate:
-0.197 ns), and func setup is route-9's -0.375 ns on bank 4's address registers.

Each session's own view before and after it (worst setup, worst hold; sessions with both corners loaded
show the two corners mixed, so their setup and hold figures are not sign-off's):

=====  ==========================  ==================  ==================
step   session                     before              after
=====  ==========================  ==================  ==================
2      func setup, slow            -0.38 / -0.86       +0.01 / -0.86
3      mbist setup, slow           +0.01 / -0.86       +0.01 / -0.86
4      capture setup, slow         -0.22 / -0.86       +0.01 / -0.86
5      func hold, slow and fast    -1.65 / -5.38       -1.65 / +0.05
6      mbist hold, slow and fast   -1.49 / -5.38       -1.49 / +0.05
7      shift hold, slow and fast   +6.34 / -0.01       +6.34 / +0.05
8      capture hold, both          +0.01 / -0.18       +0.01 / +0.05
9      func div2hold, fast         +2.92 / -0.07       +2.92 / -0.07
10     mbist div2hold, fast        +2.92 / -0.07       +2.92 / -0.07
11     func setup, slow            +0.01 / +0.13       +0.01 / +0.13
12     capture setup, slow         +0.01 / +0.13       +0.01 / +0.13
=====  ==========================  ==================  ==================

The hold sessions with both corners loaded read func hold at -5.38 ns, a figure that no single-corner
view gives (the divided clock's latency mixed across corners), and put in 66, 24 and 1 hold cells. After
the ECO's route, 370 of the changed nets had no guide or wire after the incremental route and none after
the full one (``6_eco_route.rpt``), and the flow's antenna check leaves 3 nets over the ratio after the
ECO's rounds (``drt_antennas.log``: net10636, net10162, net9821).

Main's ECO order differs from the plan's, and the differences stand in this run. Its hold sessions load
both corners and guard setup in their own mode only, two setup sessions follow the hold sessions, and
nothing times every mode again after the ECO's route or repeats hold where it reopened. Commit 2af0c95
and the later ones on main change that order (hold in every mode at each corner with the four-mode guard,
re-timed after each session, then the route, a re-time of every mode at both corners and at most two more
rounds), which has not run on a routed database.

Sign-off
--------

The GDS with seal ring and fill took 33 min 8 s (the project's density fill alone about 23 minutes). The
sign-off of the first session was stopped at the session's end. The whole sign-off ran again in the
second session on six threads in 54 min 58 s, and ended::

  SIGNOFF FAIL ecr_chip (not signed off): 24 passed; failed: record; open: antenna, slack, clocks,
  electrical; not applicable: lock, frozen, rebuilt, levels, faults

==============  ========  ====================================================================
check           verdict   figure
==============  ========  ====================================================================
design          PASS      14 of 14 items
size            PASS      29,266 cells
structure       PASS      7 of 7
equiv           PASS      6 of 6 (scan_en = 0, test_mode[0] = 0)
placement       PASS      3 of 3
antenna         OPEN      3 nets on Metal3 over the ratio (232.63, 265.36, 455.72 against 200)
bench           PASS      17 of 17
grid            PASS      11 of 11
coverage        PASS      3 of 3
parasitics      PASS      3 of 3
electrical      OPEN      13 of 37 items, see below
slack           OPEN      55 of 72 items, see below
corners         PASS      18 of 18
power           PASS      5 of 5 (54.3 mW)
routing         PASS      5 of 5 (5.56 m of wire)
macros          PASS      15 of 15
gatesim         PASS      24 of 24
clocks          OPEN      39 of 47 items, see below
constrained     PASS      33 of 33
exceptions      PASS      3 of 3
sdc             PASS      40 of 40
ir              PASS      2 of 2
crossings       PASS      26 of 26
mutants         PASS      2 of 2
rtl             PASS      6 of 6
drc             PASS      3 of 3 (with seal ring and fill)
lvs             PASS      27 of 27
goals           PASS      6 of 6
record          FAIL      16 of 24 figures within 2% of ``runs/signoff.csv``
==============  ========  ====================================================================

The record check compares the run's figures with ``runs/signoff.csv``, which still held route-6's
(signoff-3). Eight figures moved by more than 2%: synthesized cells 37,628 against 32,204, timed
endpoints 78,654 against 70,075, wire 5.56 m against 4.69 m, power 54.3 mW against 63.7 mW, worst setup
-1.675 ns against -1.901 ns, excepted endpoints, and the bench's start times of the idle and workload
windows (400 ns later). ``make signoff`` ran sign-off without ``--record``, so no run wrote the file
since route-6. Main runs it with ``--record`` since 83055e5, so that a release run writes its own
figures for its commit.

Worst slack by mode and corner (ns, endpoints that miss in parentheses):

=========  ================  ===============  ===============  ===============  ===============  ===============
mode       setup slow        setup typical    setup fast       hold slow        hold typical     hold fast
=========  ================  ===============  ===============  ===============  ===============  ===============
func       -1.455 (112)      +2.363           +2.989           -0.083 (2)       -0.032 (3)       -0.010 (2)
mbist      -1.455 (112)      +2.363           +2.989           -0.083 (2)       -0.032 (3)       -0.010 (2)
shift      +6.695            +7.984           +8.632           -0.083 (2)       -0.032 (3)       -0.010 (2)
capture    -1.675 (234)      +1.453           +1.407           -0.197 (4)       -0.149 (6)       -0.119 (8)
=========  ================  ===============  ===============  ===============  ===============  ===============

Output hold misses at the fast corner in func and mbist (-0.071 ns, ``eg_data[14]`` and five more of the
19 egress pins), and output setup, recovery, removal and pulse width pass everywhere. The worst paths:

- Setup, func and mbist: the bitmap search, ``use_nonempty_q`` into ``bucket[0]``.
- Setup, capture: the drain's ``clear_bucket[3]`` into ``nonempty[217]`` of the bitmap, across groups 3
  and 1.
- Hold, func, mbist and shift: bank 1's channel ``bank_addr[2]`` into the lockup latch ``scan_lockup_5_52``.
- Hold, capture: stage B's ``b_word_north[32]`` into bank 1's channel ``bank_wdata[32]``, across groups 3 and
  2 (stage B moved into group 2 on main since).

Electrical misses 129 slew pins at the slow corner (worst 4.226 ns against 2.507 ns on stage B's south
word register ``b_word_south[27]``, at an antenna diode), 19 at the typical corner and 10 at the fast one
(bank 3's ``A_BIST_DIN[63]``), and 109 capacitance pins at the slow corner (worst ``fanout13971`` at
668.7 fF against 300 fF). Fanout passes. Clocks misses clock-pin slew at the typical corner in every mode
(312 ps against 150 ps, 244 of 7,371 pins, worst bank 1's channel ``bank_wdata[35]``) and port-register
skew in shift: 1.361 ns at the slow corner and 0.859 ns typical on the divider register ``div2_q`` in
``scan_clk3``, and 1.285 ns slow and 0.735 ns typical in ``scan_clk2`` (bank 7's channel
``access_enable`` and ``bist_check``, 63 of 1,629 registers at the slow corner). Every capture and func
port-register item passes.

Correlation with sign-off
-------------------------

``make correlation`` on sign-off's SPEF (func and capture in the hand-off, mbist and shift added by hand)
times the same endpoints under the global route estimate, the flow's extraction and sign-off's extraction.
On this layout the flow's extraction with sign-off's corner scaling reads exactly what sign-off reads on
every listed endpoint, in setup at the slow corner and in hold at the fast one::

  Mode func, slow corner, the 20 worst setup endpoints of sign-off
  endpoint                         global route   global route   flow extraction   flow, C x 1.12   sign-off
                                   nominal RC     sign-off RC    nominal
  u_search.bucket[0]/D              1.301          0.917          -0.821            -1.455           -1.455
  u_bitmaps.nonempty[217]/D         1.680          1.243          -0.637            -1.319           -1.319
  Mode capture, fast corner, the 20 worst hold endpoints of sign-off
  g_bank[1].u_channel.bank_wdata[32]/D   0.067     0.048          -0.118            -0.119           -0.119

So the gap between the ECO's figures and sign-off is not an extraction gap. Before the ECO the flow's
extraction read -0.375 ns as the worst func setup (bank 4's address registers), so the search's
``bucket[0]`` had at least that, and after the ECO it reads -1.455 ns. The ECO's sessions ended at
+0.01 ns on their own views, and that ECO had no re-time after its route, so the layout that sign-off read
was never timed by the flow. On the routed layout the worst search and bitmap paths lose most of their
slack on single weak gates driving long nets (``_16938_``, an ``o21ai_1`` on 222 um, 0.81 ns under the
global route estimate and 2.32 ns routed, and ``_16490_``, an ``a21oi_1`` on 283 um, 0.78 against 2.05 ns).

Paths between groups
--------------------

``make group-paths`` on the final layout with sign-off's parasitics (57 start and end unit pairs). The
boundaries under the 0.45 ns setup bar or under zero hold:

==========  ========================  ======================  =================  ===============  ===============
groups      start unit                end unit                setup, slow (ns)   hold, slow (ns)  hold, fast (ns)
==========  ========================  ======================  =================  ===============  ===============
3 to 1      ``u_sorter.u_drain``      ``u_sorter.u_bitmaps``  -1.675 (217)       1.105            0.265
3 to 2      ``u_sorter``              ``g_bank[*]``           -0.573 (4)         -0.197 (2)       -0.119 (4)
1 to 3      ``u_sorter.u_bitmaps``    ``u_sorter.u_search``   -0.274 (1)         0.538            0.060
2 to 1      ``u_sorter.u_pipeline``   ``u_sorter.u_bitmaps``  0.211              0.679            0.118
2 to 1      ``u_mbist_north``         ``u_mbist``             5.368              0.317            -0.070 (1)
3 to 2      ``u_sorter.u_drain``      ``g_bank[*]``           3.252              0.306            -0.020 (1)
==========  ========================  ======================  =================  ===============  ===============

Clock report
------------

``make clock-report`` on the final layout with the views' extraction, by mode and corner: the worst
distance of a register from its clock's mean, the registers over 0.4 ns, and clock-pin slew. The egress
divider, clocked early on purpose, is left out of the distances (-1.345 ns at the slow corner).

=========  ======  ===============  ==============  =================  ==================
mode       corner  worst distance   over 0.4 ns     worst pin slew     pins over 150 ps
=========  ======  ===============  ==============  =================  ==================
capture    slow    1.328 ns         229             523 ps             2,809 of 7,383
capture    typ     0.759 ns         49              312 ps             246
capture    fast    0.435 ns         8               186 ps             14
shift      slow    1.328 ns         229             523 ps             2,809
shift      typ     0.759 ns         49              312 ps             246
shift      fast    0.435 ns         8               186 ps             14
func       slow    1.411 ns         294             523 ps             2,809
func       typ     0.824 ns         82              312 ps             246
func       fast    0.480 ns         22              186 ps             14
mbist      slow    1.412 ns         298             523 ps             2,809
mbist      typ     0.826 ns         84              312 ps             246
mbist      fast    0.482 ns         22              186 ps             14
=========  ======  ===============  ==============  =================  ==================

In capture at the slow corner the spread by group is 0.473 ns (``scan_clk0``), 0.638 ns (``scan_clk1``),
1.799 ns (``scan_clk2``) and 2.031 ns (``scan_clk3``, divider included). Group 2's latest registers are
bank 7's channel control registers (+1.328 ns from the mean, 170 over 0.4 ns) and group 3's the stage B
south read address (+0.686 ns, 59 over). The worst slew is on bank 1's channel write-data leaves.

Project checks
--------------

Beside sign-off, on the final layout (the flow's extraction where a check reads parasitics)::

  CHECK reset_xprop PASS 0 unknown samples of 5052
  CHECK scan_shift PASS 0 mismatching bits in shift, 0 after capture, 700 bits captured, 0 scan_en changes beside a pulse (8 chains, 7055 flops, ecr_chip_scan.v)
  CHECK hold_buffers PASS 2.48% of cell area (limit 8.0%)
  CHECK idle_power FAIL no figure
  CHECK shift_ir_drop PASS 0.825% worst rail at 1.25 times power (VDD 0.562%, VSS 0.825%, limit 2%, fed at the pad ring (VDD 121, VSS 132 links))
  CHECK latency PASS eviction_to_write_cycles 9 (bound 9, 11 of 12 runs print it, 0 assertion failures)
  FLOORPLAN PASS on 6_final.odb
  CHECK via_pairs PASS 0 pairs of different nets within 0.22 um (Via1 0, Via2 0, Via3 0, Via4 0), 1007283 cuts
  check-test-clocks shift: PASS, no test clock pad reaches a data pin
  check-test-clocks capture: PASS, no test clock pad reaches a data pin
  CHECK mbist_netlist PASS 12 of 12 ports pass (10267 clk cycles, slow corner's delays)
  CHECK mbist_netlist PASS 12 of 12 ports pass (10266 clk cycles, fast corner's delays)
  CHECK scan_table PASS 8 chains, 7055 flops, 315 lockup latches, 0 differences from the chain report

March C- on the final netlist passes on each of the twelve SRAM ports at both corners (FIFO ports A and
B, directory ports A and B, banks 0 to 7, one line each in the log). The idle power check ran while
sign-off had emptied its bench folder, so it found no bench log to take its windows from and failed with
no figure. Run again after sign-off on sign-off's typical-corner parasitics, with the IR reports::

  CHECK idle_power PASS 13.4% (idle 3.49 mW, workload 26.08 mW, limit 15%)
  CHECK shift_ir_drop PASS 0.825% worst rail at 1.25 times power (VDD 0.562%, VSS 0.825%, limit 2%)
  CHECK func_ir_drop PASS 0.875% worst rail at 1.25 times power (VDD 0.338%, VSS 0.875%, limit 2%)

Latency, idle power and both IR reports now run in the hand-off, after sign-off (7f6cc64). The views
(``make views``) passed in the first session: 14 of 14 files, 168 of 168 port arcs.

What failed, was skipped or was not run
---------------------------------------

- Sign-off: SIGNOFF FAIL. Record failed (figures moved since route-6's record, no ``--record`` in the
  run), and slack, clocks, electrical and antenna are open with the figures above.
- ``signoff run --release`` was not run: the verdict is not a pass, and any open item fails the release
  bars.
- ``make signoff`` was not run again in the second session, because its stamps would have rebuilt the ECO
  and the GDS. The sign-off recipe's steps were run by hand in the same clone on 935f3fb.
- The ECO took twice its budget, had no re-time after its route, and left three nets over the antenna
  ratio. The GDS stage took 33 min against 15.
- Idle power failed beside sign-off for want of the bench logs, and passed when run after it.
- The kit's extra DRC rules are left out of sign-off, as before, and ``make drc-extra`` was not run.
