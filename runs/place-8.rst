Placement 8: idle-power gates and the rebalanced test groups
=============================================================

Placement 8 ran ``make place`` from synthesis on commit 094dd4f, with no
change to the flow since placement 7. The RTL had gained the remaining
idle-power clock gates (sorter, registers, ingress, merge control, MBIST)
and both sides of the ingress had moved to test group 1. Synthesis gave
28,229 logic cells without buffers and ties, and 6,569 flip-flops.

==================================  ==============  ==============
slow corner, func                   placement 7     placement 8
==================================  ==============  ==============
placed cells (buffers)              39,222 (6,661)  39,062 (6,572)
lockup latches                      52              59
utilization                         52.1%           52%
WNS, clk (ns)                       -0.377          -0.115
TNS, clk (ns)                       -4.64           -0.285
failing endpoints, clk              92              12
WNS, ing_clk (ns)                   0.133           0.401
==================================  ==============  ==============

::

  start                    end                        WNS (ns)     TNS (ns)    failing
  u_sorter                 u_sorter                     -0.115       -0.196          7
  u_ingress                u_merge                      -0.047       -0.089          5
  u_merge                  u_merge                       0.031        0.000          0

The run stream's ready chain into the merge window, 76 failing endpoints
in placement 7, now passes, because the merge window's load enables no
longer wait on it. The scan report gives the four groups 1,534, 1,592,
1,858 and 1,585 flops (chains of 767, 796, 929 and 793), all within 15% of
the mean of 1,642, against 18% over for group 0 before the move.

.. image:: place-8.png

Hold, the clock tree, routing and IR drop were not judged in this run.
