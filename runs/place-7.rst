Placement 7: the same flow on newer RTL
=======================================

Nothing in the flow changed from placement 6. The RTL had meanwhile gained
clock gates in the ingress, merge window, MBIST and sorter, and ``make
place`` rebuilt everything from synthesis. The synthesized design had
28,314 logic cells and 6,569 flip-flops.

==================================  ==============  ==============
slow corner, func                   placement 6     placement 7
==================================  ==============  ==============
placed cells (buffers)              38,862 (6,504)  39,222 (6,661)
lockup latches                      41              52
utilization                         51.9%           52.1%
WNS, clk (ns)                       -0.228          -0.377
TNS, clk (ns)                       -0.90           -4.64
failing endpoints, clk              18              92
WNS, ing_clk (ns)                   0.329           0.133
==================================  ==============  ==============

::

  start                    end                        WNS (ns)     TNS (ns)    failing
  u_sorter                 u_sorter                     -0.377       -1.000         10
  u_merge                  u_merge                      -0.252       -0.274          3
  u_sorter                 u_merge                      -0.109       -3.329         76
  u_ingress                u_merge                      -0.013       -0.033          3

The worst path now runs from the drain's sweep state
(``u_drain.search_use_nonempty``) into the bucket search
(``u_search.bucket``). The 76 endpoints from the sorter into the merge
window are the run stream's ready chain again, now starting at the
directory pipeline's ``c_valid``. WNS is still inside the -0.43 ns target,
but these two groups carry most of the TNS and want a register stage in
the RTL. More gated branches put more lockup latches into the chains.
