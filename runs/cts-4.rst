Placement 11 and clock tree 4: the hub at the centre, a trial on the frozen RTL
===============================================================================

Before the RTL changes of the second pass were ready, the new floorplan and clock structure were tried on
the RTL of commit 8036ec2 (the frozen RTL) in a separate checkout, with the flow of commit fbf6264 as it
stood before its last edits: 60 um slots in the inner bank rows, the group muxes, 53 root gates, the divider
and the core reset synchronizer moved to the core centre after global placement, and a trunk of seven
``sg13g2_buf_16`` from each test clock pad to its mux. The tree was built with level balancing and the
group balance of ``flow/cts_balance.tcl``, without the leaf balance of run cts-2.

Placement 11 met the slots without trouble: slow-corner WNS -0.105 ns, TNS -0.33 ns, 15 failing endpoints
after setup repair (placement 10: -0.374 ns).

What the tree showed
--------------------

Insertion delay of ``clk`` at the slow corner, estimated parasitics (``4_1_clock_tree.rpt``)::

  clock      registers | slow min      p5    mean     p95     max
  clk          6106 |   3.095   3.631   4.441   5.320   5.709      before the group balance
  clk          6106 |   3.090   4.507   5.087   5.576   5.936      after it (31 buffers)

The latest register, a bank 1 read register, shows where the time goes::

  0.524  u_pad_clk/p2c (sg13g2_IOPadIn)
  1.745  u_pad_clk_trunk_6/X (sg13g2_buf_16)             seven trunk stages, 0.14 ns each
  2.151  u_core.u_clock_hub.u_mux_g3.u_cell/X
  3.019  groupdelay_g3_7/X (sg13g2_buf_8)                 group balance, 0.87 ns
  3.753  clkbuf_leaf_5_u_core.clk_g3/X
  4.511  ...g_bank[1].u_channel.u_gate_read.u_cell/GCLK   slew 0.917 ns on 146 fF
  5.936  ...g_bank[1].u_channel.read_data[61]/CLK         six levels below the gate

Group 0 came out within 0.05 ns (4.83 to 4.88 ns in shift). The other groups had three kinds of outliers:
the SPI registers 1.6 ns early (their mux sat beside the SPI logic and took the test clock from the pad
buffer), the ingress write side late (its mux at the west edge takes the group 1 clock after the group
delay), and the gated bank channel branches 1 ns late, because the tree builder put the first buffer of a
gated branch at the middle of its registers, up to 400 um from the fenced gate, which then drove that wire
alone. A few free branches near the hub (the directory pipeline) were up to 1 ns early.

The fixes went into ``flow/cts_hub.tcl`` and ``flow/cts_balance.tcl``: the SPI clock mux moves to the hub
with its scan input on the spi_sclk trunk, the ingress mux keeps the group 1 clock from before the group
delay, every gate whose loads lie more than 40 um off gets an ``sg13g2_buf_8`` beside it, and leaves more
than 0.45 ns ahead of their clock's mean get a short delay chain. Run on this tree, the gate buffers (53)
and the early-leaf chains (152 buffers on 49 of 1,200 leaf nets) gave::

  clk          6106 |   3.757   4.360   4.755   5.299   5.492

Repair
------

The mode-by-mode repair chain ran to its fifteenth step and was then stopped, since the RTL of the second
pass was ready. Worst slack in ns, estimated parasitics, before and after each step:

====  ========  =====  ======  ============  ============  ============  ============  =====
step  mode      kind   corner  setup before  setup after   hold before   hold after    cells
====  ========  =====  ======  ============  ============  ============  ============  =====
3     func      setup  slow    -1.92         -0.10         -1.79         -1.79         40
4     shift     setup  slow    5.66          5.66          -1.65         -1.65         0
6     shift     hold   fast    7.79          7.79          -0.96         0.05          176
7     capture   hold   fast    1.57          1.57          -0.58         -0.09         204
12    capture   all    slow    -3.12         -1.09         -0.68         -0.73         149
14    func      all    slow    -1.77         -1.76         -0.01         0.07          66
====  ========  =====  ======  ============  ============  ============  ============  =====

Shift setup went from -0.87 ns (run signoff-1) to +5.66 ns with ``scan_en`` timed to the quiet tester
cycle. Capture setup was the worst mode: its worst path runs from the early directory pipeline register
``c_valid`` (clock at 2.88 ns) through three hold cells, which hold repair had put on its shared output net
for a short path into a later group, into the merge window enables. The early-leaf chains above take that
register to its group's mean, which removes the cause of those hold cells.
