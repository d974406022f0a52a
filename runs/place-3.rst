Placement 3: first placed timing, and repair at placement
=========================================================

Placement 3 ran the full RTL with the project SDC in the functional mode,
through global placement, scan stitching, ``repair_design`` and detailed
placement. Its setup timing at the slow corner with the SDC's 5% derates
and 250 ps uncertainty was far from the target of -0.43 ns (5% of the
8.696 ns period)::

  clock          WNS (ns)     TNS (ns)    failing
  clk              -4.140    -4229.539       1569

  start                    end                        WNS (ns)     TNS (ns)    failing
  u_sorter                 u_merge                      -4.140    -3458.536       1050
  u_sorter                 u_sorter                     -3.825     -519.546        283
  u_ingress                u_merge                      -3.495      -36.709         11

The worst path starts at the sorter's drain state, runs through the run
stream's ready (``run_ready`` to ``ph_ready`` to ``ev_ready``) into the
merge window's 16-entry load enables, and ends on ``entry_mask``. Of its
12.2 ns, 6.9 ns were strings of ``sg13g2_buf_1`` that ``repair_design``
had built as fanout trees, each stage 0.3 to 0.9 ns. The logic itself
took about 4.7 ns, so most of the miss came from the flow rather than
from the RTL.

Fix: the flow now runs ``repair_timing -setup`` once the cells are legal
(``flow/place_repair.tcl`` after detailed placement), legalizes again, and
reconnects the supplies of the new cells. The stock flow repairs setup
only after the clock tree.

==================  ===============  ===============
                    before repair    after repair
==================  ===============  ===============
WNS, clk (ns)       -4.140           -0.391
TNS, clk (ns)       -4229.5          -0.88
failing endpoints   1569             20
WNS, ing_clk (ns)   0.110            0.091
cell area (mm2)     0.637            0.639
==================  ===============  ===============

Now the worst group is inside the sorter: ``u_read_order.read_pointer``
to ``u_output.out_word``, -0.39 ns, where the output select reaches back
to the bank read registers across the strips. Two cells there drive long
wires (an ``a22oi_1`` taking 1.55 ns and a ``nor3_1`` 1.14 ns). The bank
read paths have no margin either (``u_bank4`` to ``u_sorter`` at 0.000 ns
after sizing), because the read registers sit at the channel mouths, not
along the output pins. Both point at the same cure: a region per bank that
holds its read register in the channel, or the spare register stage at the
mouth that the latency budget allows.

The rest of the placed design:

==================================  =====================================
cells                               35,207 (5,321 buffers)
scan                                eight chains, 6,094 flops, 41 lockup
                                    latches
utilization (cells and macros)      50.6% of the core
global placement overflow           0.098, and 7.7% of the routing tiles
                                    over capacity by the placer's estimate
CI checks (``flow/check_placed.tcl``)  pass on ``3_3_place_gp.odb`` and
                                    ``3_place.odb``
==================================  =====================================

The group flop counts are 1,460, 1,186, 1,858 and 1,590, so the test
groups are not yet balanced within 15%. Hold was not judged (ideal clocks
before the tree), nor was routing.

.. image:: place-3.png

The picture shows placement density. The logic fills the central band and
the middle of the east column, and the bank channels hold only repair
buffers along their edges. The corners of the east column beside the
channel mouths are still empty.

The CI check was also run once on a faulty copy of the global placement
(bank 0 turned R90, the directory moved onto the FIFO, one cell's ``VDD``
opened) with an SDC that names a missing port and lacks output delays. It
failed on every kind of fault::

  CHECK FAILED: 1 constraints match nothing
  CHECK FAILED: 6251 unconstrained endpoints: eg_clk {eg_data[0]} ...
  CHECK FAILED: u_core.u_bank0.u_sram is turned (R90)
  CHECK FAILED: u_core.u_dir.u_sram overlaps u_core.u_fifo.u_sram
  CHECK FAILED: 1 supply pins open

On the real placement the first run of the check on ``3_place.odb`` found
10,504 open supply pins on repair buffers, which is why the placement hook
now ends with ``global_connect``.
