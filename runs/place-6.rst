Placement 6: a buffer tree for the shift enable
===============================================

A global routing trial on placement 5 (``global_route -allow_congestion``
on ``3_place.odb``, no clock tree yet) routed every net with no overflow,
but it named one net that repair had never touched::

  [WARNING GRT-0281] Net scan_en_core has a large fanout of 6611 terminals.

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2         2581648        204210            7.91%             0 /  0 /  0
  Metal3         3085987        319569           10.36%             0 /  0 /  0
  Metal4         2595856         70956            2.73%             0 /  0 /  0
  Metal5         3078524        126528            4.11%             0 /  0 /  0

The shift enable drove every scan flop straight from its pad. The
functional SDC sets ``scan_en`` and ``test_mode`` to constants, and
``repair_design`` skips a constant net, so neither the fanout limit of 8
nor the slew limit was repaired on it. In the shift mode this net is live
and timed.

We checked the cause on a copy of placement 5. A buffer inserted after the
pad alone changed nothing (the net behind it still had 6,610 loads).
Lifting the case analysis of the three test pins before ``repair_design``
gave the net a tree, with or without that buffer, so the flow now does only
that (``flow/resize_pre.tcl``). The constants stay in force for timing
repair after detailed placement.

==================================  ==============  ==============
slow corner, func                   placement 5     placement 6
==================================  ==============  ==============
largest signal net (pins)           6,611           9
buffers from repair_design          5,226           6,430
placed cells (buffers)              37,660 (5,302)  38,862 (6,504)
utilization                         51.7%           51.9%
WNS, clk (ns)                       -0.286          -0.228
TNS, clk (ns)                       -0.98           -0.90
failing endpoints, clk              15              18
==================================  ==============  ==============

Both ran from the same synthesized netlist. The worst groups are unchanged
in kind: the directory pipeline's non-empty bitmap select inside
``u_sorter`` (-0.228 ns) and the MBIST compare (-0.222 ns). The global
routing trial was not repeated on placement 6, and the clock nets behind
the merge window gate (1,458 pins) and the bitmap gate (1,025 pins) are
left to the clock tree.

.. image:: place-6.png
