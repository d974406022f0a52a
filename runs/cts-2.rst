Clock tree 2: one corner a session, port hold cells and rebuffer chains
========================================================================

The tree was built on placement 10 (the current RTL, 24 merge entries) with ``make cts NUM_CORES=8`` at
commit cb907ea, in the flow variant ``base``. The tree itself is built as in run cts-1: root muxes at the
hub, leaf clusters of 8, a buffer every 200 um and the leaf balance of ``flow/cts_balance.tcl``, which put
4,485 ``sg13g2_buf_2`` ahead of the early leaves of ``clk``.

What the first chain showed
---------------------------

The chain of cts-1 repaired each mode with both corners loaded. Run here with one corner a session, the
first pass over the new placement still failed in ways that were not the tree's:

- ``max_delay -from rst_n`` reached data pins through the reset-to-output arcs of the registers it clears,
  so the whole scan-mode reset tree counted as one 10 ns path (-2.51 ns). The 8 ns bound now ends at the
  asynchronous reset pins, and the data pins get two core periods.
- The chain heads' scan inputs were timed from ``ing_data[7:0]`` in the functional mode, where hold buffers
  for shift pushed them past the 8 ns crossing bound (-0.52 ns). ``scan_en`` is low there, so those paths
  are now false outside shift.
- The tester drove the scan inputs 1 to 2 ns after the edge, against up to 3.0 ns of insertion delay at the
  fast corner, and ``repair_timing -hold`` gave up on the pad nets (-1.14 ns). Shift inputs now come 6 to
  7 ns after the edge, and ``scan_en`` 2 to 3 ns after the group 3 edge.
- Outputs in capture were due at the next capture edge (-2.85 ns on ``eg_data[0]``). The tester reads the
  chains in shift after the capture pulse, so capture times no output.
- The tester's 200 ps skew as source latency on every scan clock cost the paths inside one group 0.2 ns
  too. It is now inter-clock uncertainty between groups only.
- Later setup passes took out hold buffers of the modes not loaded (``cells added: -23``), so buffer
  removal is off.

What remained
-------------

``repair_timing -hold`` left misses of 0.19 ns on ``eg_data[11:8]`` and ``eg_valid`` against the forwarded
``eg_clk``. ``flow/cts_port_hold.tcl`` puts a delay cell ahead of the pad a round, and 14 cells cleared
them. The last functional setup pass then strung 28 single-fanout ``rebuffer`` cells on one side path::

  2    0.013    0.109    0.693    9.213 v hold16538/X (sg13g2_dlygate4sd3_1)
  1    0.004    0.045    0.171    9.612 ^ rebuffer16626/X (sg13g2_buf_1)
  ...
  1    0.007    0.061    0.130   13.057 ^ rebuffer16599/X (sg13g2_buf_1)
                                          -1.91 slack (VIOLATED) at dir_wr_req

``flow/cts_unchain.tcl`` takes out chains of four or more (112 cells), and a resize-only pass follows.

Repair, step by step
--------------------

Worst slack in ns at the corner of the step, estimated parasitics, before and after.

====  ========  =====  ======  ============  ============  ==========  ==========  =====
step  mode      kind   corner  setup before  setup after   hold before hold after  cells
====  ========  =====  ======  ============  ============  ==========  ==========  =====
3     func      setup  slow    -0.81         0.00          -1.85       -1.85       35
4     shift     setup  slow    -1.92         0.03          -0.98       -0.98       0
5     func      hold   fast    2.75          2.75          -1.00       -0.19       357
6     shift     hold   fast    1.30          1.30          -0.47       0.05        151
7     capture   hold   fast    1.02          1.02          -0.75       0.05        361
8     mbist     hold   fast    2.75          2.75          -0.19       -0.19       2
9     func      ports  fast    2.75          2.75          -0.19       0.05        14
11    shift     all    slow    0.03          0.06          -0.66       0.12        5
12    capture   all    slow    -2.81         -0.50         -0.33       -0.13       115
13    mbist     all    slow    -0.77         -0.33         0.03        0.12        10
14    func      all    slow    -1.41         -0.35         0.12        0.12        20
15    capture   hold   fast    1.92          1.92          -0.26       0.05        198
18    func      all    slow    -1.53         -1.91         0.12        0.12        59
19    func      unchain slow   -1.91         -0.74         0.12        0.12        -112
20    func      size   slow    -0.74         -0.61         0.12        0.12        0
====  ========  =====  ======  ============  ============  ==========  ==========  =====

Steps 10, 16 and 17 changed nothing. The end of the chain, read mode by mode in sessions of their own:

=========  =================  ==================  ===========================================
mode       setup, slow (ns)   hold, fast (ns)     worst paths
=========  =================  ==================  ===========================================
func       -0.61 (TNS -10.2)  0.04                sorter control: ``output_enable``, ``bank_addr``
shift      0.06               0.05                hold -0.47 ns at the slow corner on ``SCE``
capture    -0.64 (TNS -419)   -0.09               drain (group 3) to merge (group 0)
mbist      -0.61              0.04                as func
=========  =================  ==================  ===========================================

Cause left open
---------------

The tree spreads the registers of ``clk`` from 2.66 to 5.51 ns at the slow corner (5th to 95th
percentile 3.98 to 4.99 ns), and the drain's registers sit at 5.9 ns against 3.9 ns in the merge window.
Paths from late to early leaves lose setup, paths the other way need hold cells, and a hold cell on a path
that another mode times for setup is what the last passes fought over. In capture the four pads share no
clock path, so the 2 ns between groups 3 and 0 comes back without pessimism removal. The figures above
rest on parasitics estimated from placement, and routing was started on this database.

A trial that was not kept
-------------------------

A copy of this run (flow variant ``bal``, same commit with an uncommitted change to the hub and balance
scripts) gave each hub mux input a trunk buffer of its own fed straight from its pad, and brought the four
groups' mean register latency to within 0.1 ns of the latest with 17 buffers after the root muxes. In
capture the group means had differed by 1.5 ns, largely because the group 3 clock passed a hold cell on
the ``spi_mosi`` data net. With the trunks, capture hold came out at +0.06 ns at the slow corner and the
capture setup TNS fell from -419 to -86 ns, but the worst capture setup read -1.69 ns against -0.64, and
functional setup -1.03 ns (TNS -9.2) against -0.61 ns. It was not a clear gain at the end of the repair
chain, so it was left out of the flow and routing went on from this run's database. The trunk is still
the right structure for the matched test clock pads, and it returns with the next tree.
