Placement 12 and clock tree 5: the second pass on its own RTL
=============================================================

Placement 12 is the first on the RTL of the second pass: the reset taken off the data registers (3,752
asynchronous reset bits down to 1,811), an MBIST stage beside every memory, and the full bitmap moved to
group 1, which gives the groups 1,534, 1,573, 1,522 and 1,625 flops (within 4% of their mean). It ran with
``make place NUM_CORES=8`` at commit f026c91, and the tree and repair chain with ``make cts`` at commit
f026c91 plus the chain edit of the next commit.

Placement
---------

The first placement of this RTL left the MBIST compare trees in the central band, beyond the inner banks,
because the flattened gates keep no module name and the fences took only the channel's named cells. The
fence script now takes, a level a round, every gate whose output drives one channel's cells alone (804
gates over eight rounds, about 100 a bank). The slow-corner estimate after setup repair::

  clock          WNS (ns)     TNS (ns)    failing
  clk              -0.572       -8.902         84

The worst path is the directory pipeline's non-empty lookup, a 512-to-1 selection behind fanout trees of
``sg13g2_buf_1`` from the bucket number.

Tree
----

With gate buffers, group balance and early-leaf chains (``4_2_balance.rpt``)::

  clock      registers | slow min      p5    mean     p95     max | fast min     p95     max
  clk          5791 |   3.467   4.252   4.570   5.020   5.226 |   1.491   2.321   2.465

That is 188 added buffers (71 beside gates, 23 of group balance, 94 on 24 early leaf nets), against the
4,485 of the leaf balance in run cts-2, and a spread from p5 to p95 of 0.77 ns (cts-2: 2.66 to 5.51 ns
overall).

Repair
------

Worst slack in ns, estimated parasitics, before and after each step:

====  ========  =====  =========  ============  ============  ============  ============  =====
step  mode      kind   corners    setup before  setup after   hold before   hold after    cells
====  ========  =====  =========  ============  ============  ============  ============  =====
3     func      setup  slow       -2.37         -0.11         -1.69         -1.69         54
4     capture   setup  slow       -2.13         0.00          -3.70         -3.70         10
5     shift     setup  slow       5.81          5.81          -1.51         -1.51         0
6     func      hold   fast       1.76          1.50          -0.89         -0.24         416
7     shift     hold   slow, fast 5.81          5.81          -1.51         0.05          176
8     capture   hold   slow, fast -1.98         -1.98         -1.73         -0.17         394
13    capture   all    slow       -1.97         0.00          -0.17         -0.59         29
15    func      all    slow       -2.31         -2.26         -0.11         0.07          40
21    func      size   slow       -2.25         -2.25         0.07          0.07          0
====  ========  =====  =========  ============  ============  ============  ============  =====

Setup was met in every mode after the first three steps. The 416 hold cells of the functional mode,
repaired with the fast corner alone, then broke setup at the slow corner in the capture mode (-1.98 ns,
seen at step 8) and in the functional one (-2.26 ns at the end). Two causes were read from the paths:

- ``eg_ready`` carries 1.5 ns of hold cells and misses its 8.7 ns functional budget by 0.77 ns. The cells
  were put there for the capture mode, in which the tester drove inputs 1 to 2 ns after a clock edge that
  reaches the egress registers about 6 ns later. The tester now drives every input 6 to 7 ns after the edge
  in capture too, as in shift.
- ``ing_data[5]`` misses the 8 ns crossing bound by 0.30 ns into the scan input of chain 5's first flop, in
  bank 3's channel, through a 1.3 ns hold cell. That path is used only in shift, where ``scan_en`` is
  high, and is now false in the functional modes.

Hold is now repaired with both corners loaded, so that a hold cell is not placed where the slow corner's
setup needs the time, and the core reset's fanout tree, whose recovery met by 5 ps through nine levels of
``sg13g2_buf_1``, is sized to ``sg13g2_buf_8`` after the tree.
