Sign-off 1: the whole command on the ECO layout
===============================================

``signoff run signoff/ecr_chip.toml -j 12 --record`` ran on the layout of run eco-1 (variant ``eco``),
with the synthesized netlist of the variant ``base``, at the content of commit 1481a63, in all four modes
at the slow, typical and fast corners. It took 33 minutes. ``runs/signoff.csv`` holds its figures.

::

  SIGNOFF FAIL ecr_chip (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings,
  placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained,
  exceptions, record; open: mutants, slack, clocks, electrical

Every check listed as failed passed all its own items, and failed only on the pending row that still named
it (``nothing fails under the pending row ...: remove the row``). Those rows were removed after the run, so
the four open checks are what is left. A run of the timing group and the mutants alone on the same layout
after that (``--only timing,mutants``) passed sdc, constrained, exceptions, corners and parasitics with no
row, and left slack, clocks, electrical and mutants open, as listed.

=============  =========================================================================================
check          result
=============  =========================================================================================
bench          12 runs pass; 50.0 M records/s, 3.5504 records per run, 0 lost
gatesim        every run passes on the synthesized and the final netlist, from three random starts and
               from all ones, MBIST on every SRAM included
equiv, rtl     the final netlist equals the synthesized one and the RTL, with scan_en and test_mode[0] low
crossings      26 items pass
drc            no marker; 936 markers where the kit's bond pads meet their I/O cells are not counted; the
               kit's extra rules were left out (``extra_rules = false``)
lvs            clean, with the SRAMs and pads as black boxes
routing        no router violation, no open or short
antenna        no violation
ir             0.49% on VDD and 0.41% on VSS at 68.2 mW (limit 1.6%), fed at the pads
power          68.2 mW on the workload at the typical corner, 22.2 mW of it in the clock network
slack          open: recovery -4.04 ns and setup -3.75 ns in func, mbist and capture; hold down to -0.74 ns
clocks         open: port-register skew up to 2.35 ns, lockup-latch clock slew 1.29 ns
electrical     open: 1,015 slew and 613 capacitance misses at the slow corner
mutants        open: 25 of 30 (bar 26)
=============  =========================================================================================

The kit's extra DRC rules had run for over an hour on the layout of run route-3 (in a whole run on the
variant ``base`` that was stopped for this one) without finishing, and had found no marker in the parts
that had ended. This run leaves them out, as a release of over 10,000 cells does.

The project's own checks on the same layout all pass: scan shift through the eight chains with the turn
to capture (0 bad bits of 6,569 flops), four-state reset (0 unknown samples), idle power 12.5% of full
load, IR at 1.25 times shift power 1.00%, hold buffers 3.12% of cell area, latency 8 cycles.
