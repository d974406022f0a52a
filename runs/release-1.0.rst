Release 1.0: the second pass, routed and signed off as far as it goes (runs cts-7, route-5, signoff-2)
=====================================================================================================

The release layout was built by ``make signoff`` in a clean clone of the repository, with its own empty
build folder and the flow's default of eight threads. The clone started at commit 96eff07 (17:44 UTC) and
reached global routing in 22 minutes, where a repair in the post-route hook stopped with EST-0104 (run
route-4). It was moved to commit 31d010e and then to 854c518, which changed only the route and ECO stages'
scripts, and ``make signoff`` was started again at 18:30. The content stamps kept synthesis, placement and
the clock tree (placement 12's RTL, constraints and scripts; the tree was built again once, for
31d010e's settings file). What follows ran on commit 854c518.

======================================  ==============  ==========================================
stage                                   wall time       result
======================================  ==============  ==========================================
clock tree and 20 repair steps (cts-7)  about 12 min    func -0.66 ns, capture -0.34 ns estimated
global route with repair (route-5)      9 min 42 s      no overflow; -2.54 ns on its parasitics
detailed route with antenna rounds      1 h 31 min      0 violations after its antenna rounds
extraction and final report             2 min 21 s
GDS, seal ring, metal fill, own fill    13 min          density met (signoff-2)
sign-off (signoff-2, 12 threads)        28 min 27 s     SIGNOFF FAIL, see below
======================================  ==============  ==========================================

The tree came out as in run cts-6 (``4_2_balance.rpt``, slow corner, placement parasitics)::

  clk          5791 |   3.467   4.252   4.570   5.020   5.226 |   1.491   2.321   2.465

Global routing took the slots as planned: no overflow, with Metal2 to Metal5 at 9.8, 10.9, 4.7 and 3.7% of
their resources. Its repair took the functional mode from -3.74 to -2.54 ns in a session with both corners
loaded (TNS -567 to -85 ns); the rest of that figure is the mixed ``clk_div2`` latency of run route-4.
Extracted, signoff-2 reads -2.03 ns for the functional mode, 0.5 ns better than global routing estimated.

The ECO stage, which repairs the functional mode on the extracted parasitics, changed cells (before it:
-2.66 ns setup, TNS -114 ns, both corners loaded) and so began a full new route. It was stopped there,
because that route with its antenna rounds takes about 1.5 hours and the sign-off another half hour. The
GDS, sign-off, checks and views were then made from the main flow's routed database by the same commands
as the ``gds`` and ``signoff`` targets, with ``-D results=build/flow/results/ihp-sg13g2/ecr_chip/base``.
Sign-off read the constraints and configuration of commit 54b820f, which give the scan-input paths a
two-period bound in place of the false path the layout was built with (CI's early run had failed on it).

Sign-off (signoff-2)
--------------------

::

  SIGNOFF FAIL ecr_chip (not signed off): 23 passed; failed: crossings, lvs; open: slack, clocks, electrical

Passed: design, size, structure, bench (17 of 17), equiv, placement, coverage (99.8% of lines, 98.2% of
branches), antenna, grid, parasitics, gatesim (24 of 24), corners, power (64.1 mW at the workload), macros,
constrained, sdc, exceptions, mutants (26 of 30, 15 of 20 in control), ir (0.42% at 64.1 mW), routing,
rtl, drc (no counted marker, density met, extra rules not run) and goals (outline, workload).

======================  ==================  ==================  ==================
slack (ns)              func                capture             shift
======================  ==================  ==================  ==================
setup, slow             -2.027              -2.627              +6.529
hold, slow              -1.514              -0.610              -0.610
hold, typical           -0.741              -0.567              -0.414
hold, fast              -0.478              -0.631              -0.312
======================  ==================  ==================  ==================

MBIST mode reads as func for setup and -1.19 ns for hold at the slow corner. Against run signoff-1 on the
first layout, functional timing went from -4.04 ns (recovery) and -3.75 ns (setup) to -2.03 ns, recovery on the core
reset now passes, capture setup from -3.75 to -2.63 ns, and the slew misses from 1,015 to 866. The worst
setup path runs from the drain's bitmap search to bank 4's access enable through the east mouth. The hold
misses are new paths that changed with the route and were not repaired, because the ECO stage that would
do so was stopped.

Clocks: registers on port paths lie up to 1.40 ns from their clock's mean in shift (limit 0.6 ns) and
1.26 ns in capture (limit 0.5 ns), against 2.35 and 2.25 ns in signoff-1; the lockup latches see up to
993 ps of clock slew at the typical corner (1.29 ns in signoff-1). The SPI set-up registers are early in
group 1 and bank 5's write registers late in group 2.

crossings failed on eight pins: the bound on ``ing_data[7:0]``'s scan-input paths makes them count as
asynchronous inputs to the ingress capture registers. The configuration now lists them as scheme other,
and ``signoff run --only crossings`` on the same layout then passed (26 of 26 items).

lvs failed on one short between nets ``_04538_`` (``_25989_/Y``) and ``net12317`` (``_26031_/C``) at
(2435.28, 1702.89) um, 2.88 um apart on one row. Neither the router nor the DRC deck reports a fault
there. It was not traced in this pass.

Release bars
------------

``signoff run signoff/ecr_chip.toml --release`` on commit daa4e2c, on the same layout with
``-D results=build/flow/results/ihp-sg13g2/ecr_chip/base`` and twelve threads, took 28 min 11 s::

  SIGNOFF FAIL ecr_chip (not signed off): 25 passed; failed: lvs, slack, clocks, electrical

Every item that ``signoff/pending`` holds open fails under the release bars. Crossings (26 of 26) and the
record of ``runs/signoff.csv`` (24 of 24) pass.

Project checks on the release layout
------------------------------------

=========================  ==================================================================
check                      result
=========================  ==================================================================
scan shift                 PASS, 8 chains, 6,254 flops, 0 bad bits, 921 bits captured, no
                           change of scan_en beside a pulse
scan chain table           PASS, 8 chains, 6,254 flops, 76 lockup latches
four-state reset           PASS, 0 unknown of 5,052 samples
hold buffers               PASS, 2.44% of cell area (limit 8%)
idle power                 PASS, 14.0% (idle 4.86 mW, workload 34.80 mW, limit 15%)
shift IR                   PASS, 0.81% worst rail at 1.25 x 119 mW (VDD 0.64%, VSS 0.81%)
latency                    PASS, 8 cycles (bound 9)
floorplan                  PASS, utilization 55.1%, every chain end found
views                      PASS, 14 files, 168 of 168 port arcs
MBIST on the final netlist FAIL, 11 of 12 ports, bank 5 fails at 8.696 ns and at 20 ns with the
                           slow corner's SDF
=========================  ==================================================================

Idle power split (mW, ``make check-idle-power``)::

  part                                        idle  workload
  clock network                               4.26     19.42
  gated registers (5961 of 6330)              0.00     10.78
  other registers and logic                   0.63      4.52
  memories, not in the ratio                  0.51      9.40

On the clock-tree database (cts-7, placement parasitics) the ratio was 11.4% (idle 3.38 mW, workload
29.70 mW). Removing the balance buffers took the clock network from 22.2 mW (signoff-1) to 18.9 mW at full
load, and the idle ratio rose from 12.5% to 14.0%, still under the limit.

Clock insertion delay at the slow corner in capture (``make clock-report``), against about 3 ns planned::

  clock            flops      min     mean      max     skew  source
  scan_clk0         1534    4.305    4.332    4.361    0.056  clk
  scan_clk1         1573    2.765    4.179    5.284    2.519  spi_sclk
  scan_clk2         1522    3.637    4.397    5.832    2.196  spi_cs_n
  scan_clk3         1625    2.968    4.200    5.214    2.246  spi_mosi

DRC beyond the release set
--------------------------

``make drc-extra`` ran the kit's decks with the extra rules on the GDS of the previous layout (eco-1), from
16:46 UTC, two decks at a time on one thread each. 40 of the 41 decks finished. They found 8,204 offgrid
markers, all at Metal1 pin boxes that the kit's own cells draw 1 nm off the 5 nm grid (the VDD pin of
``RM_IHPSG13_1P_BLDRV``, 256 times in each bank, and three boxes in the I/O clamp cells), which the
SRAM's GDS alone shows too, and 936 markers where the bond pads meet their I/O cells; the other decks found
nothing. The extra rules deck had not finished after 4 h 17 min and was stopped at 21:03. It was not run on
the release GDS. The stricter antenna deck for nets into the SRAMs, on the same GDS, gave 30 markers on
three nets, the worst ratio 205.8 at the FIFO's ``B_ADDR[0]``, within the 220 that may stand.

Hand-off excerpts
-----------------

March C- on the final netlist, ``make mbist-netlist`` (slow corner's SDF, Icarus)::

  MBIST FIFO port A       PASS
  MBIST FIFO port B       PASS
  MBIST directory port A  PASS
  MBIST directory port B  PASS
  MBIST bank 0            PASS
  MBIST bank 1            PASS
  MBIST bank 2            PASS
  MBIST bank 3            PASS
  MBIST bank 4            PASS
  MBIST bank 5            FAIL
  MBIST bank 6            PASS
  MBIST bank 7            PASS
  after 10263 clk cycles: pins done 1 fail 1, MBIST done 1 fail bits 001000000000 (port 11 to 0), STATUS done 1 fail 1
  CHECK mbist_netlist FAIL 11 of 12 ports pass (10263 clk cycles, sdf delays)

The same target at a 20 ns clock gives the same result, so bank 5's failure is not a setup miss at the
core period. The sign-off command's gate-level simulation of this netlist (unit delays, four starts)
passes March C- on every port.

Shift-mode IR drop, ``make check-shift-ir``::

  Static IR drop, shift mode, 119.00 mW simulated, judged at 1.25 times that
  Supply fed at the pad ring (VDD 121, VSS 132 links), the pad ring's own bus taken as ideal
  rail   worst mV  worst %  average mV  scaled %  worst point
  VDD        6.09    0.510        2.85     0.637  clkbuf_4_6__f_u_core.u_dir.bist_clk on Metal1 at (2254.8, 1731.7) um
  VSS        7.78    0.650        1.90     0.812  FILLER_283_2533 on Metal1 at (2096.4, 1954.3) um

Functional IR drop, ``make ir-reports`` (the workload's activity)::

  Static IR drop, func mode, 65.60 mW simulated, judged at 1.25 times that
  Supply fed at the pad ring (VDD 121, VSS 132 links), the pad ring's own bus taken as ideal
  rail   worst mV  worst %  average mV  scaled %  worst point
  VDD        5.64    0.470        1.38     0.587  FILLER_159_1909 on Metal1 at (1796.9, 1481.8) um
  VSS        5.82    0.490        0.92     0.613  FILLER_364_1788 on Metal1 at (1738.8, 2256.7) um

Worst path of each mode at the slow and fast corners (signoff-2's setup.rpt and hold.rpt, slack in ns)::

  func     slow  setup    -2.027  u_core.u_sorter.u_search.group_above[14]$_DFF_P_ -> u_core.u_sorter.g_bank[4].u_channel.access_enable$_DFF_PN0_
  func     slow  hold     -1.514  u_core.u_egress.buffer_q[3][15]$_DFFE_PP_ -> u_core.u_egress.eg_data[15]$_SDFFE_PP0P_
  func     fast  setup     2.442  u_core.scan_lockup_4_5 -> u_core.u_bank0.bist_addr_q[6]$_DFF_P_
  func     fast  hold     -0.478  ing_data[2] -> u_core.u_ingress.u_write.capture_data[9]$_DFF_P_
  mbist    slow  setup    -2.027  u_core.u_sorter.u_search.group_above[14]$_DFF_P_ -> u_core.u_sorter.g_bank[4].u_channel.access_enable$_DFF_PN0_
  mbist    slow  hold     -1.193  u_core.u_egress.write_pointer_q[2]$_DFFE_PN0P_ -> u_core.u_egress.read_pointer_q[2]$_DFFE_PN0P_
  mbist    fast  setup     2.442  u_core.scan_lockup_4_5 -> u_core.u_bank0.bist_addr_q[6]$_DFF_P_
  mbist    fast  hold     -0.421  u_core.u_sorter.u_drain.clear_bucket[5]$_DFFE_PN0P_ -> u_core.u_sorter.g_bank[5].u_channel.bank_addr[5]$_DFF_P_
  shift    slow  setup     6.529  u_core.scan_lockup_4_5 -> u_core.u_bank0.bist_addr_q[6]$_DFF_P_
  shift    slow  hold     -0.610  u_core.u_egress.read_pointer_q[1]$_DFFE_PN0P_ -> u_core.u_sorter.u_output.out_valid$_DFFE_PN0P_
  shift    fast  setup     8.101  u_core.scan_lockup_4_5 -> u_core.u_bank0.bist_addr_q[6]$_DFF_P_
  shift    fast  hold     -0.312  u_core.u_egress.read_pointer_q[1]$_DFFE_PN0P_ -> u_core.u_sorter.u_output.out_valid$_DFFE_PN0P_
  capture  slow  setup    -2.627  u_core.u_sorter.u_search.group_above[14]$_DFF_P_ -> u_core.u_sorter.g_bank[4].u_channel.access_enable$_DFF_PN0_
  capture  slow  hold     -0.610  u_core.u_egress.read_pointer_q[1]$_DFFE_PN0P_ -> u_core.u_sorter.u_output.out_valid$_DFFE_PN0P_
  capture  fast  setup     1.200  eg_ready -> u_core.u_egress.eg_data[10]$_SDFFE_PP0P_
  capture  fast  hold     -0.631  u_core.u_sorter.u_drain.clear_bucket[5]$_DFFE_PN0P_ -> u_core.u_sorter.g_bank[5].u_channel.bank_addr[5]$_DFF_P_

The worst functional hold paths at the slow corner run from ``clk`` registers into the ``clk_div2``
egress registers. The divided clock reaches them about 3 ns after ``clk`` reaches its registers
(7.2 against 4.3 ns at the slow corner), much of it in the divider register's own output, which drives
the root mux, its feedback and a scan link (1.76 ns of slew on global route parasitics, run route-4); the
hold cells placed at the tree stage no longer cover that after routing. A buffer right after ``div2_q`` for the mux alone, and hold repair on
the extracted parasitics one corner at a time, are the next steps for it.
