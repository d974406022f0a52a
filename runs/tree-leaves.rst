Clock leaf drivers in the tree stage and at global route
========================================================

Sign-off judges every register clock pin at 150 ps of slew at the typical corner. The tree sizes its
buffers for 180 ps at the slow corner on the placement estimate, and most register leaves end up on an
``sg13g2_buf_2`` (1,411 of 1,529 leaf nets in the release 1.3 run). At that run's route gate 15 of them,
most in the bank channel strips, spanned 205 to 525 um, and until now only the ECO's clock leaf step sized
them up.
This record covers a leaf step in the tree stage and in the global route sessions, shown on a copy of the
release 1.3 run through its route gate.

Where the leaves get long
-------------------------

We counted the ``sg13g2_buf_2`` leaves whose placed pins span more than 200 um (half-perimeter) in each
database the release 1.3 run wrote (``/var/cache/ecr_r13r``, commit 88b434c, ``make signoff`` at eight
threads):

========================================  ===================
database                                  buf_2 leaves over
                                          200 um
========================================  ===================
``4_1_cts.odb``, tree built and balanced  2
``4_20_repair_mbist_all_slow.odb``        3
``4_cts.odb``, end of the tree stage      5
``5_1_grt.odb``, the flow's own repair    6
after the design session (step 1)         11
after the first hold session (step 12)    14
route gate                                15
========================================  ===================

The tree stage makes the drivers FIRM at its end, so the later legalizations move only their registers.
The design session added 1,312 cells, and its legalization pushed the registers of the crowded bank 5 and
bank 7 channels along their strips. Bank 7's ``bist_clk`` leaf spanned 209 um on the tree, 460 um
after the design session and 525 um at the gate. The first hold session took a ``read_clk`` leaf of bank
1 from 139 to 329 um. A step in the tree stage alone therefore cannot meet the bar, and a lower threshold
would not help either, because a ``bist_clk`` leaf of bank 5 went from 77 to 221 um in the design session.

At the gate, all 36 clock pins over 150 ps at the typical corner sit on 9 of those 15 leaves (four
registers each). The worst is bank 7's ``bist_clk`` leaf at 0.241 ns.

The step
--------

``flow/cts_leaves.tcl`` finds every net with a register clock pin (``all_registers -clock_pins``) whose
driver is an ``sg13g2_buf_2`` and whose pins span more than 200 um. Each such driver becomes an
``sg13g2_buf_4``, and an ``sg13g2_buf_8`` when its loads still see more than 180 ps at the slow corner on the
placement estimate. A FIRM driver is set to PLACED, legalized and made FIRM again. The step fails its session
when a long leaf is left on an ``sg13g2_buf_2``.

The step runs in two places:

- in the tree stage, as ``func:leaves:slow`` between the fanout and firm steps of ``REPAIR_STEPS``. That is
  after the last repair legalization that stretches leaves, and before the drivers are held. Placed right
  after the fence step, as first tried, it found only 2 leaves, and three more were stretched later in the
  stage.
- in every global route session that legalizes (design, setup and hold), after its legalization. The
  stepped drivers are routed with the session's other changed nets.

Runs
----

The copy is ``/var/cache/ecr_leaf``, a clone of this branch with the release run's build folder copied
after its place stamp (4_* and later left out). ``make -n place`` did nothing, and ``make cts`` and the
global route target ran at four threads with ``ROUTE_GATE_STOP=0``, next to the release run at eight. The
tree stage ran on commit 7506672, which ran the step in the design session only. The clone moved to 323de99
while the design session was running, before step 2 started, so steps 2 to 32 ran the step too. The design
session runs the same step in both commits. The grt stamp still holds 7506672's hash, so the next ``make``
will rebuild global route. A first start on 2307b4a, with the step after the fence step, was stopped in
global route.

The leaf step stepped 19 drivers in all, one of them to ``sg13g2_buf_8``. From the reports::

  4_30_repair_func_leaves_slow_leaves.rpt, 5 leaves (um, loads, slew before, master, slew after):
  clkbuf_4_9__f_u_core.u_sorter.g_bank\[5\].u_channel.read_clk               297     5   0.261  sg13g2_buf_4   0.147
  5_1_1_repair_func_design_slow_leaves.rpt, 10 leaves:
  clkbuf_4_7__f_u_core.u_sorter.g_bank\[1\].u_channel.access_clk             380     5   0.290  sg13g2_buf_4   0.166
  clkbuf_4_1__f_u_core.u_sorter.g_bank\[1\].u_channel.read_clk               439     5   0.360  sg13g2_buf_8   0.116
  5_1_12_repair_func_hold_slow_leaves.rpt, 2 leaves:
  clkbuf_2_2__f_u_core.u_bank7.bist_clk                                      242     5   0.208  sg13g2_buf_4   0.121

Sessions 25 and 28 stepped one leaf each (bank 4's ``bist_clk`` and a ``read_clk`` leaf of bank 4). A leaf
stepped in a hold session changes its registers' clock after that session's own hold repair, so only the
sessions after it time the change. The last such step came in session 28, and four fast-corner sessions
followed it.

Results
-------

Gate figures come from each run's ``5_1_grt_gate.rpt`` and ``5_1_grt_slew_*.txt``. The typical-corner
pin count and the clock power come from a session of our own on each final global route. It read the
segment file with sign-off's RC, as the gate does, in func mode with the default switching activity. The
same session gave the gate's slow and fast counts exactly on both runs.

==========================================  ===============================  ===============================
                                            the release 1.3 run's gate       the copy (323de99)
==========================================  ===============================  ===============================
func and mbist setup, slow (WNS / TNS)      -0.179 / -0.179                  0.443 / 0.000
capture setup, slow                         -0.179 / -0.301                  0.189 / 0.000
shift setup, slow                           4.147                            3.899
setup, fast (func and mbist, shift,         2.863, 8.502, 1.650              2.946, 8.585, 1.631
capture)
hold, slow (func and mbist, shift,          0.052, 0.051, 0.052              0.076, 0.115, 0.115
capture)
hold, fast, capture (WNS / TNS)             -0.005 / -0.005                  -0.099 / -0.138
hold, fast, other modes                     0.057                            0.057 (shift 0.065)
buf_2 leaves over 200 um                    15                               0
clock pins over 150 ps, typical             36 (worst 0.241 ns)              2 (worst 0.160 ns)
clock pins over 150 ps, slow                3,272 (worst 0.408 ns)           3,258 (worst 0.203 ns)
clock pins over 150 ps, fast                0 (worst 0.140 ns)               0 (worst 0.133 ns)
clock power, typical (estimate)             17.137 mW                        17.154 mW
core data pins over 1.0 ns, slow            18 (worst 3.2 ns)                23 (worst 3.22 ns)
cells added by the tree's repair steps      925                              925
cells added by the global route sessions    1,959                            1,898
instances at the gate                       49,445                           49,350
nets over the antenna ratio, overflow       18, 0                            18, 0
tree stage, global route (wall time)        713 s, 2,527 s (8 threads)       930 s, 2,790 s (4 threads)
==========================================  ===============================  ===============================

The step does what it was for. No long leaf is left on an ``sg13g2_buf_2``, and the typical-corner count
falls from 36 to 2. The two left are on ``clkbuf_3_4_0_u_core.clk_g2_regs``, an ``sg13g2_buf_16`` over 467
um, which the step does not look at. The worst slow-corner pin halves, while the slow count hardly moves,
since nearly half of all clock pins read over 150 ps at the slow corner. Clock power rises by 0.017 mW
(0.10%). The tree stage's latency table before the firm step is the same as the release run's to the
millisecond, except one fast-corner p95 that is 1 ps lower.

The gate is not met, on capture hold at the fast corner (three endpoints, worst -0.099 ns, against the
release run's -0.005 ns). The worst path runs from ``u_drain.clear_bucket[3]`` (scan_clk3) to
``b_read_addr_south[3]`` (scan_clk2). In the release run it carries a hold cell (``hold15511``, 0.275 ns),
which the copy's sessions did not put in. The capture clock also arrives 0.09 ns later, most of it on the
``spi_cs_n`` trunk (``u_pad_spi_cs_n_trunk_2``, 0.158 against 0.087 ns). None of the three failing paths
has a stepped leaf on its clock. We first took the miss and the setup gain (+0.62 ns in func) as the churn of a
different global route; the second sample below shows the miss again, to the picosecond.

Second sample: a whole run of main
----------------------------------

``make signoff NUM_CORES=8`` of main (65af0fb, which holds the step) in ``/var/cache/ecr_r13s`` on a later
machine read the same gate figure to the picosecond: capture hold -0.099 ns at the fast corner (TNS -0.138
ns), on the same path from ``u_drain.clear_bucket[3]`` through ``fanout10089`` to ``b_read_addr_south[3]``.
At eight threads against the copy's four, it is therefore no churn of one sample. Its cause is the hold
guard (``flow/hold_guard.tcl``). The setup tables give ``clear_bucket[3]/Q`` and ``fanout10089/X`` 0.596 ns of
setup slack in capture and 0.704 ns in func and mbist, less than the 0.75 ns that the guard charges for one
hold cell, so every hold session sets a hold false path through those outputs. The last capture session
(``5_1_32``) therefore read +0.05 ns after its repair while the gate read -0.099 ns on its database. In the
release run the same path had the setup slack to carry ``hold15511``. The miss is left to the ECO's hold step,
which times it on routed parasitics.


Not run
-------

Detailed routing, the ECO and sign-off were not run on the copy, so the typical-corner figures are
estimates on the global route, not extractions. ``make clock-report`` and the group balance were not
checked on the gate database. Each run has one sample, at different thread counts. The clock leaf check
(``CTS_LEAF_CHECK=1``) passes on the copy's ``4_cts.odb`` and fails on the release run's, which has 5 long
leaves. ``tests/cases/cts_leaves_weak_driver.sh`` swaps every leaf driver of the copy's ``4_cts.odb`` back
to ``sg13g2_buf_2``, and the check then fails on 67 leaves, as it must. The other ``checks-fail-cases``
were not run. The step itself took 20 s as a tree session (the fanout session beside it 17 s), and on a
copy of a global route database it took 2 s, a legalization included.
