Placement 4: bank channel logic along the pins
==============================================

After placement 3 the bank read paths had no margin (``u_bank4`` to
``u_sorter`` at 0.000 ns after sizing), because the global placer kept
each bank's channel logic (``g_bank[N].u_channel``, 276 cells with the
access and read registers) out of the soft-blocked channel and near the
mouths. The macro's 6.48 ns clock-to-output leaves about 1.3 ns for the
wire to the read register.

A first try fenced that logic into regions before global placement. The
placer then counted every fixed cell of the core into each region and
diverged::

  [INFO GPL-0019] Utilization:                    -0.529 %
  [WARNING GPL-0302] Target density 0.4500 is too low for the available free area.
  [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

So the regions are now made after global placement (``flow/bank_channels.tcl``).
Each bank gets a strip along its pin edge, as wide as the bank and deep
enough for its channel cells at half density (26.5 um), and its cells are
moved into the strip at their own x before scan stitching and legalization.
The second try failed the legality check on 12 cells left across the strip
edges (``DPL-0008 Region placement check failed``), which went away once the
strip edges were put on site and row boundaries.

Both runs started from the synthesized netlist of placement 3, so the
figures below differ only by the strips.

====================================  ==============  ==============
slow corner, func                     placement 3     placement 4
====================================  ==============  ==============
WNS, clk (ns)                         -0.391          -0.350
TNS, clk (ns)                         -0.88           -1.12
failing endpoints, clk                20              23
WNS, ing_clk (ns)                     0.091           -0.014
worst bank to sorter read (ns)        0.000           0.487
buffers                               5,321           4,858
utilization                           50.6%           50.5%
====================================  ==============  ==============

The worst groups are now::

  start                    end                        WNS (ns)     TNS (ns)    failing
  u_sorter                 u_sorter                     -0.350       -0.633          7
  u_mbist                  u_mbist                      -0.322       -0.322          1
  u_sorter                 u_merge                      -0.021       -0.144         14
  u_ingress                u_merge                      -0.017       -0.017          1
  u_mbist                  u_fifo                       -0.014       -0.014          1

The first is the output select (``u_read_order.read_pointer`` to
``u_output.out_word``), which gathers the eight banks' read registers
across the strips into the east column. The second is the MBIST compare
(``expect_capture_q`` to ``fail[6]``). The ready chain from the sorter
back through the compressor and descrambler into the merge window's load
enables is close to zero slack at 14 endpoints. All three are long paths in
the RTL, and a register stage would cure each: the spare stage at the
channel mouth for the output select, a registered compare in the MBIST,
and a skid register on ``run_ready``.

The WNS stays within the -0.43 ns target. Hold, routing and congestion
beyond the placer's own estimate (7.7% of tiles) were not judged. The CI
check passes on this placement.

.. image:: place-4.png
