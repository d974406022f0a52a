ECR fail-capture chip: design plan
==================================

The chip is one flat level, ``ecr_chip``, which holds the pad ring and the core ``ecr_core`` on IHP SG13G2
with the kit's SRAM macros. We keep it flat because about 32,000 cells and ten macros route in a few hours,
and a hardened core would only add abstracts and a separate flat timing pass. What the chip does at its
pins is given in the interface specification. This document covers how it is built: the data path, the
clocks and resets, the memories, the floorplan and the budgets behind them.

Data path
---------

Records enter on ``ing_clk``, cross to the core clock through the FIFO macro and then move through the
merge window, the descrambler, the run-length compressor and the bucket sorter, all on ``clk``. The sorted
runs leave through the egress serializer on ``clk_div2``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 36 28

   * - Unit
     - Clock
     - Storage
     - Rate
   * - ingress write side
     - ``ing_clk``
     - port A of the 256x32 FIFO macro, Gray write pointer
     - one beat a cycle
   * - ingress read side
     - ``clk``
     - port B of the FIFO macro, two-record skid buffer
     - one record every two cycles
   * - merge window
     - ``clk``
     - ``MERGE_ENTRIES`` entries (8 to 24) of address and mask
     - one record a cycle
   * - descrambler
     - ``clk``
     - 24 five-bit selects and a 24-bit XOR word from SPI
     - one record a cycle
   * - compressor
     - ``clk``
     - one open run
     - one record a cycle
   * - sorter
     - ``clk``
     - 512x16 directory macro, eight 512x64 bank macros, non-empty and full bitmaps, spill queue of eight runs
     - one run a cycle, one stall cycle when consecutive runs hit one bank
   * - egress
     - ``clk_div2``
     - clock-domain buffer and four-beat serializer
     - one run every four ``eg_clk`` cycles

Ingress
~~~~~~~

The write side pairs the beats of a record, decides at beat 0 whether the record fits, and writes the two
beats to consecutive FIFO addresses. Its Gray pointer moves once per record, after beat 1 is written, so
the read side never sees half a record. Free space is counted against the read pointer synchronized into
``ing_clk``, which is why a freed slot shows up a few cycles late. The read side reads beat 0 and beat 1 on
two cycles of port B, assembles the 64-bit record and passes it through a two-record skid buffer to the
merge window.

Merge, descrambler and compressor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge window compares an incoming address with every entry in one stage and either ORs the mask in or
evicts the oldest entry. ``MERGE_ENTRIES`` is a parameter, and its value is the main lever on the cell
count. The eviction register is cycle 0 of the latency budget below. The descrambler has two register
stages and the compressor one. An end-of-pattern flush travels down the same path as a token behind the
last eviction, so the compressor closes its open run before the token reaches the sorter.

Sorter
~~~~~~

A run with bucket ``b`` (its row) and slot ``s`` (the bucket's fill before the write) is stored in bank
``(b + s) mod 8`` at address ``b``. Runs to one bucket therefore land in consecutive banks, and a drain reads
one slot a cycle from the banks in turn. The directory macro keeps each bucket's fill in bits 3:0 of its
word, with bits 15:4 written 0. Nothing initializes the macro after power-up, a core reset or MBIST, so a
512-bit non-empty bitmap in flip-flops, cleared by the core reset, qualifies every read. A bucket whose bit
is clear has fill 0 whatever the macro returns. A second 512-bit bitmap marks the full buckets waiting for
the drain.

.. list-table:: Directory pipeline
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Cycle
     - Work
   * - R
     - 4
     - read the directory at ``b`` on port B
   * - C
     - 5
     - capture the macro output in the register along its pins
   * - U
     - 6
     - take the fill from the youngest forwarding match, else from the capture qualified by the non-empty bit, and choose spill or bank ``(b + f) mod 8``
   * - W
     - 7
     - write ``f + 1`` to the directory on port A at the closing edge, set the non-empty bit, and set the full bit at eight
   * - B
     - 7
     - hold the decided write in the east column (per-bank strobe, bucket and word), beside the W stage
   * - Channel
     - 8
     - the bank channel's access registers present the write, and the bank is written at the closing edge

The directory loop is closed through these registers and never through the macro. Run n writes at the
closing edge of its W cycle, and runs n+1, n+2 and n+3 have read the macro before or on that edge. Run n+3
reads on the very edge of the write, which the two-port macro does not resolve. At U each run is therefore
compared with the runs in W in the current cycle and the two cycles before, and the youngest match replaces
the value read. Take runs to buckets 5, 9 and 5 on consecutive cycles. The third run reads bucket 5 before
the first run's write lands, and without the three-deep comparison it would take the same slot and bank
and overwrite the first run. With it, runs to one bucket need no stall at any spacing.

A fill of eight at U sends the run to the spill queue with bit 63 set and writes neither the bank nor the
directory. The sorter accepts a run only when the spill queue has room for every run in flight and this
one, so the directory pipeline itself never stalls.

The drain picks a full bucket and reads its slots in order from the banks. Each bank has a read register
along its output pins, and a second register at the channel mouth can be added if the distance needs it,
because the drain is outside the latency budget. Commands to the banks start at registers in the east
column, because the channels lie up to 1.5 mm from the mouths. The drain registers its read request per
bank a cycle before the bank stage B. A bank write has priority over a drain read to the same bank: the
arbitration compares U's decided write with the drain's registered request, B holds the winners, and a
losing read is asked again in the next cycle. The drain moves to the next slot only after a grant, and it
clears the bucket's bits only after the grant of its last slot, so no later run to that bucket can reach
a bank before the reads ahead of it. Each bank takes one access a cycle, so runs that hit one bank back to
back need no stall, and the pipeline never stalls for them. Reads are issued only into a free read register, which the grant reserves.
The read data is registered once more at the pair's mouth before the output select, in one 64-bit register
per bank (four per pair), loaded when that bank's read word arrives. The read loop is then six cycles with
no added credit: the grant (g), stage B (g+1), the bank read (g+2), the channel's read register (end of
g+3), the mouth register (end of g+4), the output taking the word (g+5), and the next grant to that bank
(g+6). The bank's reservation ends when the output takes its word from the mouth register. The link takes
a word every eight core cycles, and a bank's next word is needed at the earliest eight cycles after its
last one was taken, so the loop and the reads lost to writes on that bank must fit in seven cycles. One
lost read fits, and a second would cost one idle beat, never a run. When the last slot is read, the
bucket's full and non-empty bits clear. The end-of-pattern sweep uses the same read path. The output
arbitration puts a waiting spilled run ahead of the next drained run at every word boundary.

Egress
~~~~~~

Words cross from ``clk`` to ``clk_div2`` through a small synchronous buffer, since the two clocks come from
one source. The serializer sends the four beats from boundary registers on ``clk_div2``, and ``irq`` is
launched from a ``clk_div2`` register too. ``eg_clk`` is ``clk_div2`` with true polarity, taken from the leaf net that clocks
the ``eg_data`` registers nearest its pad and driven to the pad without a register, so the host sees data
that changed on one rising edge and samples it on the next. The divider register has the asynchronous
reset of ``rst_n``, so ``clk_div2`` and everything behind it are known from reset on.

Latency budget
~~~~~~~~~~~~~~

From the eviction that closes a run to its bank write the budget is nine core cycles without bank
conflicts, because the host's flush timeout assumes it. We use all nine: the ninth is the register stage in
the east column that the routed timing called for.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - eviction register in the merge window
   * - 1, 2
     - descrambler
   * - 3
     - compressor
   * - 4 to 7
     - directory pipeline R, C, U and W, with the bank stage B beside W
   * - 8
     - the channel's access registers, the bank written at the closing edge of cycle 8

The compressor passes each run's age (cycles since the eviction that closed it) to the sorter as
``run_age``, which only assertions read. For every bank write the sorter asserts that the age plus the
cycles spent in the sorter, up to the edge that writes the bank, is at most nine, unless the run waited with
``run_ready`` low. The first bank
write after reset prints ``FIGURE eviction_to_write_cycles`` with its count.

Clocks and modes
----------------

Every mode is written in one SDC source, ``constraints/ecr_chip.sdc``, which reads the mode's name from a
variable. The modes are ``func``, ``shift``, ``capture`` and ``mbist``. The clock and mode names are used by
the specification's limits and must not change.

.. list-table::
   :header-rows: 1
   :widths: 18 44 20 18

   * - SDC clock
     - Source
     - Period (ns)
     - Modes
   * - ``clk``
     - port ``clk``
     - 8.696
     - func, mbist
   * - ``clk_div2``
     - divide-by-two of ``clk``, on ``u_core/u_clock_hub/u_mux_div2/u_cell/X``
     - 17.392
     - func, mbist
   * - ``eg_clk``
     - ``clk_div2`` forwarded to port ``eg_clk``
     - 17.392
     - func, mbist
   * - ``ing_clk``
     - port ``ing_clk``
     - 10.000
     - func, mbist
   * - ``spi_sclk``
     - port ``spi_sclk``
     - 40.000
     - func, mbist
   * - ``scan_clk0`` to ``scan_clk3``
     - ports ``clk``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - 20.000, rising at 0, 5, 10 and 15 ns
     - shift
   * - ``scan_clk0`` to ``scan_clk3``
     - the same ports
     - 8.696, all rising at 0
     - capture

Every clock has 250 ps of setup and 50 ps of hold uncertainty in every mode, with 5% OCV derates.
``ing_clk`` and ``spi_sclk`` are asynchronous to ``clk``. ``clk_div2`` is synchronous to ``clk``.

Groups and root muxes
~~~~~~~~~~~~~~~~~~~~~

The core's flip-flops fall into four test groups, each with its own test clock pin. The clock hub
``ecr_clock_hub`` holds one root mux for every clock of a group (the wrapper ``ecr_clock_mux`` around
``sg13g2_mux2_2``). Its select is the decoded scan mode, which is static during a test, so shift and
capture use the same pins.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 10 32

   * - Group
     - Units
     - Flip-flops
     - Test clock
     - Root muxes (functional source)
   * - 0
     - FIFO read side, merge window
     - 1,821
     - ``clk``
     - ``u_mux_g0`` (``clk``)
   * - 1
     - ingress write side, descrambler, compressor, full and non-empty bitmaps with their search, SPI and
       registers, MBIST controller, reset and test control
     - 1,879
     - ``spi_sclk``
     - ``u_mux_g1`` (``clk``), ``u_mux_ing`` (``ing_clk``, ``clk`` in MBIST), ``u_mux_spi`` (``spi_sclk``)
   * - 2
     - directory pipeline, bank stage B with both per-pair copies, bank channels (access and read
       registers), MBIST pair stages
     - 1,805
     - ``spi_cs_n``
     - ``u_mux_g2`` (``clk``)
   * - 3
     - mouth read registers, drain, spill queue, output arbitration, egress
     - 1,550
     - ``spi_mosi``
     - ``u_mux_g3`` (``clk``), ``u_mux_div2`` (divider register ``div2_q``, ``clk_g3`` in scan)

The flip-flops are counted on the synthesized netlist, each traced through buffers and clock gates to its
root mux as the scan stitching does, with the divider register left out. The mean is 1,764, and group 3 is
the furthest from it at 12.1% below. Before the bitmap search joined the bitmaps in group 1, the counts were
1,821, 1,818, 1,805 and 1,612 (commit a0d292a). The chains of a placed netlist can hold one flop fewer in
group 0 (route-9's chains held 1,820, and a synthesis of the same RTL counts 1,821).

The first split put the ingress in group 0 with the merge window. Counted on a placed netlist of the RTL
with the idle-power gates, just before the move, that gave 1,933, 1,193, 1,858 and 1,585 flip-flops, and
group 0 was 18% above the mean of 1,642. With both sides of the ingress moved to group 1, run place-8's scan
report gives 1,534, 1,592, 1,858 and 1,585, all within 15% of the mean, and no clock gate's registers are
split. ``u_mux_ing`` takes ``clk_g1`` as its second input, so the ingress write side gets the
group 1 test clock in scan and the core clock in MBIST, where the FIFO's port A must run on the core clock.
The FIFO read side later went back to group 0, because its read data feeds the merge window in the same
cycle and a path between two groups needs about 0.6 ns more slack in capture than inside one (see Changes
after route-8). The write side stays in group 1, and its pointer reaches group 0 only through the read
side's synchronizers.
The divider register ``div2_q`` is clocked from the ``clk_g3`` tree and is the one register left out of the scan chains. It is clocked early on purpose, so it can never sit near its group's mean. Sign-off holds every register that a pad reaches within 0.6 ns of its test clock's mean in shift, and the divider's scan enable made it such a register (1.361 ns from the ``scan_clk3`` mean on release 1.1). In scan mode the divider is therefore held in reset, and the scan stitching ties its scan enable low, so no pad path ends at it. Its output reaches only the unselected input of ``u_mux_div2`` there, and the divider and the functional leg of the mux are left to the functional netlist simulation. It sits with ``u_mux_div2`` and a buffer
that drives only the mux among the egress registers. Its clock pin must sit ahead of the ``clk`` leaves by
what the divider, the buffer, the mux and the small tree below it add (about 1.2 ns at the slow corner),
and the tree stage looks for a tap on the group 3 tree within 400 um that does so. In run cts-8 it found
none better than the tree builder's own, 0.9 ns ahead of the mean, and the egress registers reached
``clk_div2`` 0.28 ns after the ``clk`` mean at the slow corner (0.34 ns routed). In scan the mux's second input takes ``clk_g3``, tapped at the point that lands the
egress registers on the group 3 mean through the mux and its tree alone (the divider and its buffer are not
on that path), so the egress registers stay one branch of group 3 rather than a second root on the
``spi_mosi`` pad. The
ingress mux at the west edge takes its scan and MBIST input from the group 1 tree in the same way, and the
SPI mux gets delay after it until its registers match group 1. ``eg_clk`` leaves from the leaf net that
clocks the ``eg_data`` registers next to its pad.

Clock gating
~~~~~~~~~~~~

Idle power decides the gating. The ingress is quiet for long stretches between patterns, so gates sit near
the root where they stop the most registers. Each unit drives its datapath registers through
``ecr_clock_gate`` (``sg13g2_slgcp_1``), with its enable registered one cycle ahead from the unit's valid
bits and its test enable on ``scan_en``. The gated registers are the merge window, the descrambler and
compressor, the directory pipeline, each bank's write and read registers, the drain and spill queue, and
the egress. The first layout's idle power (28% of full load, run place-5) showed that the free-running
control state cost most of it, so valid-driven gates now also cover the pointers, counters, state machines,
the ingress capture registers (enabled by ``ing_valid``) and the MBIST controller (enabled in MBIST mode
only). What stays on the free group clock is the pipeline's valid bits, the FIFO pointer synchronizers and
other synchronizers, the egress boundary registers and the SPI, whose clock is stopped between transfers.
Each strip pair has one pair gate on ``clk_g2`` at the clock hub. It drives the pair's SRAM clock pins and
both sides of its four channels, access and read. Its enable is a register on ``clk_g2`` that loads from
stage C's and U's valid bits, the drain's busy-soon flag and the pair's stage B strobes. A run in C in
cycle 5 therefore opens the gate for the edges that end cycles 6, 7 and 8: the one that loads the channel
gates' enables, the one that loads the access registers and the bank write. A read strobe in stage B
keeps the enable up for one more cycle, which covers the edge that raises the read enable and the one that
loads the read register. The enable resets to open and stays open in MBIST mode (``test_mode`` = 10), so
the banks' hold synchronizers see every edge around ``BIST_EN``. The testbench asserts in every run that no
access, bank request, channel gate enable or arriving read word falls in a cycle with its pair gate
closed. An idle pair's clock wire down the strip then stays still.

The pin monitor build of the testbench counts the output pulses of every gate cell. No gate may pulse
while the chip idles, and after the march only the MBIST controller's gate and the two pair gates may
pulse, because MBIST mode holds them open. For a single run that the sweep reads back, each channel's
access registers take one edge for the run in U, which may write any bank, and one for each read of
their own bank, and its read register one for each read.

Resets
------

``rst_n`` is asserted asynchronously and released through two-flop synchronizers (``ecr_reset_sync``) in
the ``clk`` and ``ing_clk`` domains. The ``clk_div2`` domain is released from the core's synchronizer. The
SPI domain cannot wait for ``spi_sclk`` edges, because a host toggles ``spi_sclk`` only during a transfer
and the first transfer must be whole. Its release is taken from the ``clk`` synchronizer, and its bit
counter is held in reset while ``spi_cs_n`` is high. In scan mode the synchronizers are bypassed and
``rst_n`` drives every reset directly.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset net
     - Logic
   * - ``rst_core_n``
     - FIFO read side, merge window, descrambler, compressor, sorter, clock side of the egress
   * - ``rst_ing_n``
     - ingress write side
   * - ``rst_div2_n``
     - egress serializer and ``irq`` register
   * - ``rst_spi_n``
     - SPI and registers

Only registers whose value the interface gives after a reset take the reset: valid bits, pointers,
counters, state machines, configuration and status. Data words (merge window entries, pipeline words, bank
access and read data, spill queue storage, the serializer word) take none, because a reset valid bit always
says whether they hold anything. The core reset leaves its synchronizer at the clock hub as a buffered tree,
which the constraints time for recovery and removal like any other path from ``clk``.

The ``CTRL`` register adds its core and ingress bits to ``rst_core_n`` and ``rst_ing_n``. Either reset also
resets both FIFO pointers through a synchronized request and acknowledge in the ingress unit, and neither
side of the FIFO runs until both are out of reset. Without this, a core reset alone in mid-traffic would
leave the read pointer at 0 with the write pointer at, say, 300, and replay 300 stale beats.

The constraints bound the path from the ``rst_n`` pin to every asynchronous reset pin by one core period
(8 ns), so that the assertion reaches every register within a cycle. The assertion also reaches data pins
through the reset-to-output arcs of the registers it clears. Those registers are in reset at the time, so
such a path is bounded by two core periods (17.392 ns), well inside the 100 ns that the interface
requires of a reset pulse.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 34 16 32

   * - Instance
     - Macro
     - Size (um)
     - Use and clock
   * - ``u_fifo``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.8 x 137.0
     - ingress FIFO, port A written on ``ing_clk`` (``clk`` in MBIST), port B read on ``clk``
   * - ``u_dir``
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 402.6 x 219.8
     - bucket directory, port A writes and port B reads, both on ``clk``
   * - ``u_bank0`` to ``u_bank7``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.5 x 191.3
     - bucket store on ``clk``

Every macro sits behind a wrapper in ``ecr_core`` that ties ``A_DLY`` and ``B_DLY`` to 1 and the bit masks
to all ones. Each port's ``CLK`` and ``BIST_CLK`` come from one net, because the Liberty times ``DOUT`` from
``CLK`` only. The datasheet forbids an access in the cycle on either side of a ``BIST_EN`` change, so the
wrapper holds the functional ``MEN`` low for two cycles around it, with the hold request synchronized into
the port's clock. Read data appears after the edge that samples the address. Every SRAM output is captured
in a register placed along the macro's output pins, with at most one 2:1 mux in front of it.

The MBIST controller ``ecr_mbist`` sits near the centre and runs the March C- sequence for every macro, but
each memory has its own BIST stage beside its pins. The stage registers the controller's enable, access and
data for its macro, so the long wires from the controller get a whole cycle. A bank's output drives only its
read register in the channel, which also captures the BIST reads, and a compare beside it reads that
register a cycle later into a sticky fail bit of the port. The FIFO and the directory capture their outputs
in their wrappers and compare them there. A compare on the raw macro output would not fit, because the
6.48 ns access leaves about 1.3 ns of the period. The controller's outputs leave registers, and each strip
pair's four banks take them through one more register stage at the pair's mouth (``u_mbist_north``,
``u_mbist_south``), whose fail bits return through a register there as well. The stage's clock gate opens
only while ``bist_hold`` is up, so it is still in functional mode. The FIFO and the directory, close to the
controller, take its registers directly and see each access a cycle before the banks. The controller counts
the added cycles before it lowers ``BIST_EN``, and ``done`` rises 10,260 cycles after ``bist_hold``
(10,257 before the stages).

Floorplan
---------

The die is set by the pads. The west edge carries the 34 ingress pads and one pad of each supply kind, 38 in
all, and is the longest row. With 80 um pads, two 180 um corners and 140 um from each corner to the die
edge (bond pad and seal ring) the edge is 3,040 + 360 + 280 = 3,680 um, so the die is 3.68 mm square. The
east edge holds the 19 egress pads and the south edge the 10 clock, SPI and test pads on its east half,
with ``clk``, ``spi_sclk``, ``spi_cs_n`` and ``spi_mosi`` side by side. The north edge carries supply pads
only, among them the fifth VDD and VSS pair. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``.

The core box is set by 53% utilization of cells and macros over the core. The macros cover 1.386 mm2
(eight banks at 0.150 mm2, the FIFO at 0.096 mm2 and the directory at 0.088 mm2). The cells with scan are a
planned estimate of 0.62 mm2 after synthesis and 0.72 mm2 after the clock tree and repair. With the larger
figure the core needs (1.386 + 0.72) / 0.53 = 3.97 mm2, about 2.0 mm square. Centred inside the pad ring,
whose inner edge is 320 um from the die edge, it leaves (3,680 - 640 - 2,000) / 2 = 520 um on each side for
I/O and supply routing.

The banks form two strip pairs against the north and south core edges. Each pair is two rows of two banks
whose pin edges face one channel of about 150 um between them, so a pair is 2 x 191.3 + 150 = 533 um tall. An
outer row is 2 x 784.5 + 10 = 1,579 um wide, and an inner row, with its 60 um slot, 1,629 um.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Banks
     - Orientation
     - Place
   * - ``u_bank0``, ``u_bank1``
     - R0, pins down
     - against the north core edge
   * - ``u_bank2``, ``u_bank3``
     - MX, pins up
     - below them, across the north channel
   * - ``u_bank6``, ``u_bank7``
     - R0, pins down
     - above the south pair's channel
   * - ``u_bank4``, ``u_bank5``
     - MX, pins up
     - against the south core edge
   * - ``u_fifo``, ``u_dir``
     - R0
     - central band, the FIFO at its west end

The strips start at the west core edge and end 421 um short of the east edge at the outer rows and 371 um
short at the inner rows, so every channel opens into an east column. The central band between the pairs is about 2,000 - 2 x 533 = 934 um tall and holds
the logic in data-flow order from west to east: the FIFO macro, the merge window, the descrambler and
compressor, then the directory macro and its pipeline near the channel mouths. The merge comparators sit
here beside the strips, because Metal1 to Metal4 are blocked over the macros. The east column holds the
bank stage B and the drain's read request registers, any second read stage, the drain, the spill queue, the
divider and the egress, facing the egress pads. The SPI and test logic sit at its south end, next to the south pads, and
the clock hub with the core reset synchronizer sits at the centre of the core.

The two inner rows (``u_bank2`` and ``u_bank3``, ``u_bank6`` and ``u_bank7``) leave a 60 um slot between
their banks, the only way between the central band and a channel other than the east mouths. The clock,
reset, scan-enable and MBIST nets of a channel cross there. The outer rows keep a 10 um gap, since nothing
lies beyond the core edge.

No macro is rotated. The macros have their signal pins on the bottom edge and their supply pins on Metal4
running north and south, so R0 and MX keep those pins under the horizontal Metal5 straps. A macro turned by
90 degrees would put its supply pins parallel to the straps, and they would never connect. Signals route on
Metal2 to TopMetal1, and the bank crossbar uses the channels and Metal5 above the banks. TopMetal1, which
runs north and south, lets a net cross a strip between the grid stripes. TopMetal1 and TopMetal2 carry the
core ring and the grid, and each core supply pad feeds the ring through a wide TopMetal strap.

Sizes and margins
-----------------

SRAM read paths
~~~~~~~~~~~~~~~

The datasheets give a slow-corner clock-to-output of 6.48 ns for the banks, 6.42 ns for the directory and
5.32 ns for the FIFO. For a bank, 8.696 ns less 0.25 ns of uncertainty and 6.48 ns leaves 1.97 ns, and the
derates take about 0.67 ns of it (the 5% on the access alone is 0.32 ns). About 1.3 ns is left for the
wire, the mux and the setup of the capture register, which is why that register sits beside the macro
pins in the channel and not at the channel mouth up to 1.6 mm away. The directory has about 0.06 ns more
and the FIFO about 1.2 ns more. These are planned estimates until a placed run reports them.

Throughput
~~~~~~~~~~

The link sets the throughput. At 57.5 MHz and four beats a run it carries 14.375 M runs/s, while 50 M
records/s at 3.5 records a run needs 14.29 M runs/s. That is a margin of 0.6%, so the egress never inserts
an idle beat while the drain or the spill queue has a run, and no header words are sent. The FIFO read side
gives 57.5 M records/s, 15% above the 50 M ingress rate, and every stall from bank conflicts, drain reads
on the single-port banks and directory clears has to fit in that 15%. The merge window, compressor and
store run at 115 M a second and keep up easily.

The workload run measures ``bench_ingress_mrecords_per_s`` over its continuous full-rate window (N records
in 2N cycles of exactly 10 ns), because any idle beat would read 49.99 against a goal of at least 50.0. It
also reports ``bench_records_per_run``, which must lie between 3.5 and 3.6, and ``bench_records_lost``,
which must be 0.

Power
~~~~~

The static IR drop target is 2% per rail at 1.25 times the heavier of the functional and shift power. The
drop scales with the current, so at the functional workload's own power it is 2% / 1.25 = 1.6%, which is
the sign-off limit. The shift case is checked by a project script at 1.25 times the shift power against
2%. Standard-cell power with the ingress quiet and the clocks running must be at most 15% of full load,
and hold buffers must stay under 8% of the cell area.

Cell count
~~~~~~~~~~

We plan 32,000 cells, counted at the first synthesis and met by setting ``MERGE_ENTRIES``. The
specification's ceiling is 64,000, twice the estimate, because synthesis settings alone move the count by
half.

The first synthesis (run synth-1) counted 26,119 logic cells at 16 entries, without buffers and ties, and
about 334 cells per entry. No value in the accepted range reaches 32,000, so the window has 24 entries, the
nearest (28,477 logic cells in synth-1's trial, 28,135 in run place-5).

Test
----

Scan flops are swapped in after the floorplan and stitched by location after global placement. There are
eight chains, two for each group, and a chain never leaves its group. Where a chain crosses between clock
branches of one group a lockup latch (``sg13g2_dllrq_1``) is placed, and no chain ends on the first stage of
a synchronizer. The flow repairs hold in all four modes.

A chain is ordered region by region, so that no scan link crosses a strip. The south channel, the central
band and the north channel each continue into their own stretch of the east column, and a group's chain
visits them in turn from south to north, in 60 um columns within each. A region is run out west along its
lower half and back east along its upper half, so regions join only in the east column, and the turn at a
region's west end stays inside that region. A lockup latch is placed beside the register that feeds it, because it takes
that register's clock, and its output then carries the scan data to the next branch. On the synthesized
netlist the four test clock pads reach 1,827, 1,893, 1,879 and 1,573 clock pins (flops, latches, clock
gates and SRAM clock pins, counted by ``make check-test-clocks``), within 13% of their mean. Stage B and
its copies are clocked with the channels in group 2, the bitmap search with both bitmaps in group 1, and
the mouth read registers with the drain and the output select in group 3.

Test timing
~~~~~~~~~~~

In shift the tester staggers the four test clocks by a quarter of the 20 ns period to spread the shift
current. In capture it pulses them together at 115 MHz, so any difference between the four pins is hold
skew between groups. The four pads are therefore adjacent, and each drives a trunk of its own to its mux
at the hub, with the same number of buffers on each. The SPI logic takes ``spi_sclk``, ``spi_cs_n`` and
``spi_mosi`` through a separate buffer at the pad, so no data load hangs on a trunk. In scan mode neither
``spi_cs_n`` nor ``spi_mosi`` reaches a data input: the SPI's frame reset takes the chip reset alone and a
constant 0 replaces ``spi_mosi`` at the shifter, the command and the write data, so by case analysis no
path runs from a test clock pad to a data pin in shift or capture (``make check-test-clocks`` on the
synthesized netlist). After the trunks the
four groups share no clock path, so a path between two groups in capture carries about 0.43 ns of derate
(5% of 4.2 ns and of 4.4 ns of insertion) on
top of the tester's skew, and hold repair between groups has to cover both. The
tester's own skew between the test clock pins is at most 200 ps in capture. The capture constraints add it
to the uncertainty of every path between two groups (0.45 ns for setup and 0.25 ns for hold), while a path
inside one group keeps the plain 0.25 and 0.05 ns, because its launch and capture edges come from the same
pin.

The tester drives every input 6 to 7 ns after the rising edge of the test clock of the group that takes it,
in shift and in capture alike. That is past the insertion delay of every group's tree, so no input needs
hold cells, which would also slow its functional path (in run cts-5 the capture timing of 1 to 2 ns put
1.5 ns of hold cells on ``eg_ready`` and cost its functional budget 0.77 ns). ``scan_en`` changes only in a tester cycle
with no shift pulse, 2 to 3 ns after the start of that cycle, before the first capture pulse and after the
last one. It then has a whole shift period to reach the 7,149 scan enable pins (placement of run route-9) before the next group 0 edge,
and its hold is against the last pulse before the quiet cycle. In shift the tester strobes each output 2 ns before the
next rising edge of its group's clock. It strobes no output in the capture cycle: after the capture pulse
it returns to shift and reads what the capture left in the chains, so the capture mode times no output
path, and ``eg_clk``, which only forwards ``scan_clk3`` in scan mode, is not strobed at all.

``scan_en`` is left free in shift with its input delay, so the shift-to-capture turn is timed, and the scan
shift simulation flags any change of ``scan_en`` within 5 ns after a pulse or 17 ns before one. Between two
groups a shift path is used only at that turn, and the tester leaves one idle shift period before the first
capture pulse, so such a path gets two shift periods in shift and its real limit is the capture period,
which the capture mode times.

Model checking
--------------

The bucket protocol and the directory pipeline are model-checked in Murphi before their RTL, with
``make model`` outside CI. A message model of the bucket protocol treats any message that a state does not
expect as an error. A cycle model of the directory pipeline holds its tables and only the forwarding and
stalls described here, and is run with the sequences b,c,b and b,c,d,b and nine runs to one bucket. Both
check ownership, data, order and deadlock. Both pass, and their results and the decisions they forced are
in ``model/README.rst``.

Sign-off
--------

The chip is one flat level, ``ecr_chip``, so the sign-off command runs once on its layout and there is no
flat-timing pass across a hierarchy to add. The configuration is ``signoff/ecr_chip.toml``. It reads the
synthesized netlist of the flow variant ``base`` and the final layout of the variant ``eco``, which is the
routed database after the timing ECO of ``flow/eco_repair_mode.tcl`` and ``flow/eco_route.tcl``, which routes again only the nets it changed. The targets that the command
does not measure have project checks under ``make checks`` (scan shift, four-state reset, idle power, shift
IR, hold buffers, latency), and ``make ir-reports`` and ``make clock-report`` write the IR and clock
reports. The shift paths between groups get two shift periods only because the tester leaves an idle shift
period before the first capture pulse. The scan shift simulation of ``scripts/scan_shift.py`` runs the
final netlist through that turn with the idle period and checks what every chain shifts out. It simulates
without delays, so it checks the protocol that the multicycle paths rest on, not their timing.

RTL freeze
----------

The RTL is frozen at commit 094dd4f. No report since then has called for an RTL change, and later
changes need a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Outline
     - Box
     - Area
   * - Die
     - 3,760 x 3,760 um, set by the pad ring
     - 14,137,600 um2 (14.14 mm2)
   * - Core
     - 2,000.16 x 1,999.62 um at (880.32, 880.74)
     - 3,999,560 um2 (4.00 mm2)

The core box gives 52.0% utilization of cells and macros after placement (run place-10, 2,078,084 um2),
within a point of the specification's 53%, so it stays as it is. The die is 80 um wider than the 3,680 um
that the pad count gives above, which leaves I/O filler between the pads of the west row.

Changes after RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~

The first routed layout (run signoff-1 on the layout of run eco-1) showed five faults of the plan, and each
change below answers one of them. Each came from that run's reports, so the RTL changes among them are
allowed after freeze.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Change
     - Reason in signoff-1
     - Where
   * - Slots in the inner bank rows
     - Every net between the central band and a channel went round through the east mouths, which the
       placer never saw: setup was -0.61 ns before routing (run cts-2, estimated) and -4.97 ns extracted
       (run route-3).
     - ``flow/macro_place.tcl``
   * - Clock hub at the centre, one trunk per test clock pad
     - ``clk`` registers arrived between 2.66 and 5.51 ns at the slow corner, 4,485 balance buffers were
       added, the clock network drew 22.2 of 68.2 mW, and port registers lay up to 2.35 ns from their
       clock's mean.
     - ``flow/clock_hub.tcl``, ``flow/cts_balance.tcl``
   * - Reset only on control registers, the core reset as a tree from the hub
     - Recovery -4.04 ns on 674 of 3,755 reset pins, the worst on a merge window address bit.
     - RTL, ``flow/clock_hub.tcl``
   * - MBIST stage beside each memory
     - Setup -3.75 ns from the controller to the FIFO's ``BIST_REN`` (371 endpoints), and bank outputs
       loaded up to 521 fF against the macro's 64 fF by capture registers across the strips.
     - RTL
   * - ``scan_en`` changes only in a quiet tester cycle
     - Shift setup -0.87 ns and hold -0.74 ns on ``scan_en``, which had 2 ns to reach 6,569 pins.
     - ``constraints/ecr_chip.sdc``, ``doc/interface.rst``

Run signoff-2 on the layout of these changes (release 1.0) shows what they gained and what they did not.
Recovery on the core reset now passes (it was -4.04 ns), shift setup went from -0.87 to +6.53 ns, functional
setup from -3.75 to -2.03 ns, and port-register skew in shift from 2.35 to 1.40 ns, with 188 balance buffers
in place of 4,485. The clock's insertion delay came to 4.2 to 4.4 ns at the slow corner rather than the 3 ns
planned, because the trunks alone take about 2 ns from the pads to the hub, and the worst remaining setup
paths run between the drain, the directory pipeline and the bank channels.

Changes after release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Run signoff-2 on release 1.0 left setup, hold, clock skew and slew, the electrical limits and LVS open,
and March C- with SDF failed on bank 5. The changes below answer its reports, so the RTL changes among
them are allowed after freeze.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Change
     - Reason in signoff-2
     - Where
   * - Bank commands leave registers in the east column (stage B, registered drain request), eviction to
       bank write 9 of 9 cycles
     - Func and mbist setup -2.03 ns and capture -2.63 ns from the drain's bitmap search to bank 4's
       access enable, about 1.5 mm past the mouth; the write side had the same shape (-2.10 ns at
       global route on a channel address register, run route-4).
     - RTL (sorter, drain), the latency assertion, the Murphi pipeline model
   * - Divider and its mux beside the egress registers, the divider's clock tapped early, the mux's scan
       input from ``clk_g3``, ``eg_clk`` from the ``eg_data`` leaf net
     - ``clk_div2`` reached the egress registers 2.9 ns after ``clk`` reached the registers feeding them
       (7.2 against 4.3 ns at the slow corner): func hold -1.51 ns, mbist hold -1.19 ns, shift hold
       -0.61 ns from the egress into the sorter, output hold -0.18 ns on ``eg_data``.
     - RTL (clock hub), ``flow/egress_divider.tcl``, ``flow/cts_taps.tcl``
   * - The separate scan roots of group 1 balanced to the group, lockup latches beside their source
       register, clock nets over eight loads split
     - SPI registers 1.4 ns early in group 1, ingress registers late, port registers up to 1.40 ns
       (shift) and 1.26 ns (capture) from their clock's mean; lockup latch clock slew 993 ps with
       latches up to 1.3 mm from their clock buffer; four clock buffers at fanout 16.
     - ``flow/cts_balance.tcl``, ``flow/cts_taps.tcl``, ``flow/cts_hub.tcl``, ``flow/cts_fanout.tcl``
   * - A hold synchronizer per bank, kept through synthesis; chains ordered by region
     - The merged bank hold enable had 6.00 ns of slew across both strip pairs; scan links from bank 0's
       read registers ran round a strip (912 fF).
     - RTL (``ecr_sync``), ``flow/scan_stitch.tcl``
   * - Hold in every mode and setup in capture repaired on global route parasitics, with antenna diodes
     - Placement estimates missed the extracted figure by 1.4 ns (-0.66 ns against -2.03 ns), and hold
       was never repaired on wires the router had seen.
     - ``flow/grt_repair_mode.tcl``, ``flow/divided_hold.tcl``, ``flow/backend.mk``
   * - Channel cells on a macro pin placed straight in front of it
     - Global route needed 16 extra rounds to clear overflow in the north channel, where bank 0's read
       data ran along the channel beside the crossbar (capacity 30 against 31 to 32).
     - ``flow/bank_channels.tcl``

Run signoff-3 on the routed layout of these changes (run route-6) shows what they gained. The functional
mode's worst setup went from -2.03 to -1.14 ns and its total from -258 to -152 ns, hold from -1.51 to
-0.24 ns with MBIST hold met, clock-pin slew from 993 to 587 ps, and the slew misses from 866 to 391 pins,
while detailed routing took 46 minutes instead of 1 h 31 min. LVS is clean. The short that signoff-2
reported was not drawn by any script: two Via1 cuts of different nets sat exactly 0.22 um apart, the
legal minimum, and the extraction's GDS reader merges cuts that close. ``make check-via-pairs`` now looks
for such pairs on the final layout. The SDF failure of March C- on bank 5 was a real hold race at the fast
corner from the MBIST controller into bank 5's BIST stage, which the slow-corner simulation only showed
because it left out the flops' negative hold times. ``make mbist-netlist`` now models those and runs the
fast corner too. The remaining setup misses are wires that still carry logic or fan out to both strip
pairs in one cycle: the directory pipeline's admission into the merge window, the write word of stage B
into all eight channels, the drain's pointer into the bitmap search and the MBIST controller into the far
BIST stages.

Changes after route-6
~~~~~~~~~~~~~~~~~~~~~

Run signoff-3 on route-6 left setup in func, mbist and capture, a few hold endpoints in three modes, the
clock-pin slew and port skew, the electrical limits and one antenna net open, and idle power rose to 17.4%
of full load. The changes below answer its reports, so the RTL changes among them are allowed after
freeze.

Sign-off extracts the layout once and reads the capacitance 12% higher at the slow corner and 12% lower
at the fast one. On route-6 its slow-corner slack equals the flow's own extraction with that scaling on
all 40 endpoints compared, while the global route estimate at nominal RC read 1.2 to 3.1 ns better. The
scaling explains 0.4 to 0.6 ns of that. The rest comes from long nets, whose routed wires carry about 20%
more capacitance than the estimate and single nets up to 2.3 times as much (the correlation table in
``runs/route-6.rst``). Every flow session that times or repairs now scales its corner's capacitance as
sign-off does, and the setup sessions at global route keep a margin of 0.4 ns for what the estimate still
misses on local paths (0.33 to 0.42 ns on the bitmap search and the drain pointer). The table covers setup
at the slow corner only; hold at the fast corner rests on the same scaling and on the route gate. The paths that cross the die get a register at each end of their wire, so that their wire
delay is repaired by buffering alone.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Change
     - Reason in signoff-3
     - Where
   * - Each corner timed at sign-off's RC in every flow session, and a setup margin at global route
     - The estimate read -0.06 ns (func) and -0.47 ns (capture), sign-off -1.14 and -1.90 ns on the same
       layout; hold failed at the slow corner too (-0.24 ns on ``ing_data[3]``), which hold sessions
       timed at nominal RC did not see.
     - ``flow/corner_rc.tcl`` and the sessions that source it, ``make correlation``
   * - ``run_ready`` a register, decided a cycle ahead against one more reserved spill place
     - 689 endpoints in func (-0.43 ns) and 1,036 in capture (-0.67 ns) from the directory pipeline's
       valid bits and the spill count back through the compressor into about 700 merge window registers.
     - RTL (sorter), the Murphi pipeline model with a variant that drops the extra place
   * - Stage B's word, bucket, read address and strobes once per strip pair, at the pair's mouth
     - -0.64 ns (func) and -1.15 ns (capture) from one stage B register into all eight channels, and
       4.37 ns of slew on the bank write data.
     - RTL (sorter), ``flow/pair_mouths.tcl``
   * - The bitmap search takes the drain's pointer from registers at its input, and the drain reads a
       registered pipeline-empty flag
     - -0.99 ns from the drain pointer into the search and -0.67 ns from stage B into the drain.
     - RTL (drain, bitmap search, sorter)
   * - Read data registered again at the mouth, the read order's oldest bank kept in a register
     - -0.98 ns from the channels' read data into the output select and -0.35 ns from the read order
       into the output.
     - RTL (sorter, read order); the read loop is six cycles
   * - MBIST controller outputs from registers, one stage per strip pair at its mouth
     - -1.14 ns (func) and -1.90 ns (capture) from the controller's combinational outputs to the BIST
       stages of banks 4 to 7.
     - RTL (``ecr_mbist``, ``ecr_mbist_pair``), ``flow/pair_mouths.tcl``
   * - Two clock gates per strip pair at the clock hub in front of the bank and channel clocks (at the
       mouths, a trial tree reached 6.5 ns of insertion)
     - Idle power 17.4% of full load routed (13.6% on the tree database): routing added 1.89 mW of idle
       clock power, most of it free clock wire to the SRAM clock pins, the channel gates and their
       read-enable registers down each strip pair.
     - RTL (sorter, core), ``flow/pair_mouths.tcl``
   * - Tree buffers sized to their loads, root gates fed from buffers at the hub, the balance delay put
       high in the tree
     - Every tree buffer was ``sg13g2_buf_16`` and drew 2.36 of the tree database's 3.20 mW of idle
       clock power; the leaf delay chains on early free leaves drew 0.32 mW; the earliest register of
       ``scan_clk1`` lay 0.496 ns below the mean although the group spread 0.770 ns; clock-pin slew reached
       587 ps at the typical corner (47 pins over 150 ps).
     - ``flow/cts_balance.tcl``, ``flow/cts_taps.tcl``, ``flow/cts_fanout.tcl``, ``make clock-report``
   * - The divider register out of the scan chains
     - Clocked early on purpose, it stood 0.81 ns from the ``scan_clk3`` mean in shift (bar 0.6 ns). Its
       reset defines it in test, and the chain loses one bit.
     - ``flow/scan_stitch.tcl``
   * - Hold cells moved onto their loads and the design repair run after every hold session
     - 217 capacitance misses (worst 673 fF on a hold buffer driving a long net) and 391 slew misses:
       the hold repair puts a cell between the driver and its failing loads, beside the driver.
     - ``flow/hold_sinks.tcl``, ``flow/grt_repair_mode.tcl``, ``flow/eco_repair_mode.tcl``
   * - Ten antenna rounds after detailed routing in place of five
     - The rounds of route-6 found 99, 18, 9, 4 and 1 nets, and the flow's limit of five rounds ended the
       loop with ``net13501`` at a ratio of 383 against 200 after its repair, with no check of that repair.
     - ``flow/config_backend.mk``
   * - ECO routing in two sessions: nets left with neither guides nor wires after the incremental round
       are guided by a full global route, then detailed routing and the antenna rounds run alone
     - 77 of the 845 nets that the ECO changed were left without wires, because the repair sessions are
       separate processes and the incremental router's list of new nets is lost between them, and the
       antenna repair crashed with the router's callbacks still live.
     - ``flow/eco_route.tcl``, ``flow/eco_droute.tcl``, ``flow/routed_check.tcl``
   * - A route gate after global routing: every mode timed at each corner alone, with the overflow
     - Detailed routing of route-6 started with setup -0.06 ns (func) and -0.47 ns (capture) and hold
       misses of up to 0.2 ns on global route parasitics.
     - ``flow/grt_gate.tcl``, ``flow/route_gate.tcl`` (the verdict is printed, the build goes on)
   * - Taps through a buffer beside the tapped net's driver, and the group means brought together after
       the taps in functional mode and in capture
     - Found on this round's own global route (route-7): the ingress mux's scan input, tapped by a bare
       wire of about 1 mm on the group 1 mux output, slowed that mux by 0.8 ns, so group 1 launched
       1.09 ns after group 0 captured (func setup -1.09 ns on 56 endpoints from the FIFO read side into
       the merge window); in capture the group means lay up to 0.85 ns apart, since each group takes its
       own pad there and nothing balanced the trunks (capture setup -1.72 ns).
     - ``flow/cts_taps.tcl``, ``flow/cts_groups.tcl``

Changes after route-8
~~~~~~~~~~~~~~~~~~~~~

Run route-8 was the first layout of the RTL and back end above built by one ``make signoff`` of one
commit. Its global route at sign-off's RC was close to the gate (func and mbist setup -0.28 ns, capture
-0.76 ns, func hold -0.03 ns at the fast corner, no overflow), but capture hold missed by 0.60 ns from
``spi_mosi`` and detailed routing took 1 h 54 min for its first pass and more than two hours of antenna
rounds, so the run never reached the ECO or sign-off. The changes below answer its reports, so the RTL
changes among them are allowed after freeze.

A path between two test groups carries more in capture than in func: 0.45 ns of setup uncertainty
instead of 0.25 ns (the tester's 200 ps between pins) and about 0.43 ns of derate on trunks that share no
path, so it needs about 0.6 ns more slack than the same path inside one group. A group boundary is
therefore judged by each path's own capture slack on global route at sign-off's RC, which must reach the
global route setup margin (0.45 ns, the largest gap that route-6's correlation table left on a local
path), and not by its func slack. Capture times at 8.696 ns paths that are asynchronous or slower in func
too, such as the ingress pointers, the SPI registers and the ``clk_div2`` logic. ``make group-paths``
lists every path between groups by start and end unit with its capture setup and hold slack at both
corners.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Change
     - Reason in route-8
     - Where
   * - ``spi_mosi`` kept off every SPI data input in scan mode (a constant 0 in its place), as
       ``spi_cs_n`` already was
     - Capture hold -0.60 ns at the slow corner and -0.29 ns at the fast one on 44 endpoints from the
       ``spi_mosi`` pad, which carries ``scan_clk3``, into the SPI shifter, its command address and the
       register file's write data. The pad's own edge launched the path and group 1 captured it after
       about 5 ns of insertion, a window 0.1 ns shorter than setup and hold together, so a trial step of
       98 delay cells left -0.52 ns. What those registers captured was unknown to the pattern generator
       too.
     - RTL (SPI), ``make check-test-clocks`` (181 data pins reached from ``spi_mosi`` on route-8's
       netlist, none now)
   * - FIFO read side back in group 0 with the merge window
     - Capture setup -0.76 ns on 56 endpoints (func -0.28 ns) from the FIFO read side in group 1 into the
       merge window in group 0, a path with no slack to spare for the capture penalty.
     - RTL (core)
   * - Mouth read registers in group 3 with the output select, the bank read registers in group 2 with
       their SRAM behind one pair gate, and both bitmaps in group 1
     - The five capture setup endpoints inside the sorter (-0.33 ns) ran from the mouth read registers,
       placed in groups 1 and 2 only to even the counts, into the output select in group 3 (func
       -0.05 ns). The moves that even the counts again cross a boundary only on paths with at least 1.1 ns
       of func slack on route-8 (SRAM to read register 1.92 ns and read register to mouth 3.05 ns become
       one group and a crossing; the pipeline into the non-empty bitmap 1.12 ns, out of it 1.59 ns).
     - RTL (sorter), ``make group-paths``
   * - Global route setup margin 0.45 ns
     - 0.4 ns was below the 0.42 ns that route-6's drain pointer lost from its estimate to sign-off.
     - ``flow/backend.mk``
   * - The route gate stops a working build before detailed routing
     - Route-8 routed for four hours past -0.76 ns of setup and -0.60 ns of hold. ``make signoff``
       records the verdict and goes on, so that a release build runs to its end.
     - ``flow/route_gate.tcl`` (``ROUTE_GATE_STOP``)
   * - Bank strips sized for 30% (15 rows, 56.7 um), the first 8 rows (30.2 um) in front of the pins a
       fence of its own with only the 64 read registers and their clock gate, the rest spread behind it, mouths at 35%
       (350 x 208 um), and the detailed placement improver's reach cut to one site and one row
     - At round 5 of detailed routing 1,181 of 1,459 violations lay over the north bank channel and the
       rest over the south one, nearly all Metal2 and Metal3 shorts and spacing, with no overflow at global
       route. The strips (784 x 30 um) held about 540 cells at 56% and the north mouth 724 cells at 51%,
       and bins of 10 um in the band in front of the pins read 99.6 to 100%. The legalizer treats a
       partial placement blockage as a full one (a 30% blockage was emptied in a trial), so the band is a
       fence filled by the flow itself. The improver at its default reach pulled cells back onto the pins
       (band bins 35 to 39%).
     - ``flow/bank_channels.tcl``, ``flow/pair_mouths.tcl``, ``flow/config.mk``, ``make check-floorplan``
       (band bins 50 um along the pins and 10 um deep at most 35%, strip and mouth bins of 50 um at most
       50%)
   * - Global routing capacity cut over the pair mouths (Metal2 0.45, Metal3 0.35) and over the bank
       bands and strips (Metal2 0.3, Metal3 0.12)
     - Global routing showed no overflow where detailed routing then met its shorts. Route-8's router
       markers begin at a gcell fill of about 0.7 of the tracks in the mouths and 0.8 (Metal2) and 0.9
       (Metal3) in the channel fences, and the cut gives each region that capacity. On route-8's
       placement the mouths' Metal2 demand fell by a third, the overflow showed there first and was
       gone after 11 extra rounds instead of 7.
     - ``flow/route_layers.tcl``
   * - Diodes of gates inside a fence placed in the gate's fence, at most two antenna rounds after
       detailed routing, each logged with its restart count
     - Route-8's first antenna round found 145 nets, moved 104 cells, inserted 372 diodes and restarted
       at 16,782 violations. The fences are inclusive, so the legalizer had kept every diode out of
       them: diodes of mouth gates lay a median of 46 to 52 um from their gate, each with a wire of its
       own across the crowded mouth. That this caused the restart is inferred, since route-8 never wrote
       its routed database; route-9's first round restarted at 4,712.
     - ``flow/antenna_diodes.tcl``, ``flow/grt_repair_mode.tcl``, ``flow/drt_antennas.tcl``,
       ``flow/config_backend.mk``
   * - Dummy loads of the tree builder left out of the clock buffer sizing
     - The tree stage printed about a thousand STA-0101 warnings. Its sizing step took the 247 dummy
       buffers that ``clock_tree_synthesis`` leaves with open outputs for tree buffers, read their slew
       as 0 and set them all to ``sg13g2_buf_2``, which took 557 fF off the tree's balance.
     - ``flow/cts_balance.tcl``

The closing ``make signoff`` must end within about five hours at eight threads: synthesis to the route
gate about 1.5 hours as in route-8, detailed routing with its antenna rounds within 45 minutes, the ECO
within 45 minutes, GDS and fill about 15 minutes, sign-off about 35 minutes, and the views, checks and
hand-off analyses within an hour. It starts only from a commit whose own trial at eight threads passed the
route gate (no hold miss at any corner in any mode, setup within 0.1 ns or its misses named by cause and
left to the ECO) and the 45-minute routing bar. Setup and the clock class stay pending with their figures
if that run's ECO leaves them. Hold in every mode at every corner, IR in the functional and shift modes
and the idle target must close on it.

Trial route-9 of these changes meets setup in every mode on its global route at sign-off's RC (func,
mbist and capture +0.13 ns, against -0.28 and -0.76 ns on route-8) with no overflow, and no test clock
pad reaches a data pin. It misses the gate on hold: -0.20 ns at the slow corner on the channels' BIST
compare, which now runs behind the pair gate and lies 1.27 ns later in the tree than the bank's BIST
stage, and -0.15 ns at the fast corner in capture from stage B's copies into the channels. Detailed
routing fell from route-8's 1 h 54 min for the first pass to 1 h 2 min, and its first antenna round
restarted at 4,712 violations instead of 16,782, but with both antenna rounds it took 1 h 28 min against
the 45-minute bar, and two nets stay over the antenna ratio. Its first three rounds, 38 minutes with
violations over the whole die, are where the time goes now.

Changes after route-9
~~~~~~~~~~~~~~~~~~~~~

Trial route-9 met setup in every mode on its global route but missed the route gate on hold, and the
fast-corner miss in capture came from a path between two test groups. The changes below answer its reports,
so the RTL changes among them are allowed after freeze.

Bank stage B, its strobes and both per-pair copies of word, bucket and read address, now runs on ``clk_g2``
with the channels that it drives. On route-9's global route the south copy, then in group 3, missed capture
hold by 0.146 ns at the fast corner on 28 access registers of the channels in group 2. Hold repair stopped
with RSZ-0064 after a few buffers on these nets, each of which fans out to four channels. The same copies
took the U stage's outputs from group 2 with 0.547 ns of capture setup on 161 endpoints, just above the
0.45 ns bar. Both paths now lie inside one group, where capture adds neither the tester's 200 ps nor the
derate of separate trunks. The boundary moves to the drain's registered read request and read address, which
reach stage B's read strobes, the two read address copies and their clock gates from group 3 (28 endpoints,
each net loading one or two of them, so hold repair can buffer it). On route-9 the drain's request registers
already crossed into the channels' gate enables with 2.91 ns of capture setup and 0.068 ns of hold at the
fast corner. The new endpoints were inside group 3 there, so ``make group-paths`` on the next global route
must show their slack. Note that the copies now launch into registers behind the pair gate and the channel
gates of their own group. Route-9's BIST compare in the channels sat in the same place, 1.27 ns later in the
tree than its source, and missed hold by 0.197 ns at the slow corner.

No other unit moves between groups. Route-9's placement held 1,820, 1,818, 1,629 and 1,788 flip-flops in
groups 0 to 3. Stage B adds 176 flip-flops to group 2, and every group stays inside the 15% band (group
table above). Moving a further unit would add paths between groups in capture and bring the counts no closer
to a limit.

The assertions in the RTL are now qualified by their module's reset. Each check runs only while the reset is
released and after the reset's first falling edge, which a flag in simulation records, because nothing
defines the state before the first reset. The testbench keeps its own arming from the second reset release.
A build of the testbench with that arming removed passed all twelve runs with no failed assertion from a
start of zeros, of ones and from three random starts. With the arming removed and the previous RTL, each of
the three random starts failed at the first clock edge (5 ns), in the sorter's arbitration check or the
drain's request check. The change adds no logic to the synthesized netlist, which keeps its 7,057
flip-flops.

Neither change has been placed or routed yet. Synthesis, ``make check-test-clocks`` on its netlist (no test
clock pad reaches a data pin in shift or capture) and the sign-off command's design, bench, coverage and
mutant checks ran on them and passed. The mutant run left the same four survivors as on the previous RTL.

Synthesis of route-9 gave 37,656 cells, 8,296 of them buffers, against route-8's 32,232 and 3,004 from the
same 7,057 flops. None of the extra buffers came from the RTL. ORFS's ABC area script buffers and sizes
with wire loads, and ABC picks the wire-load model from the Liberty's table by the area of the mapped
logic. Route-8's RTL mapped to 189,404 um2 and route-9's to 190,983 um2, just past the step from "30k" to
"50k" at 190,512 um2, which puts 2.7 times the wire capacitance on a net with one load. ABC then put a
buffer behind most flops that drive two to four gates (752 buffers on flop outputs in route-8, 4,312 in
route-9, most of them in the sorter and the merge window).

The floorplan removes every ABC buffer (``REMOVE_ABC_BUFFERS``), so placement received the same netlist
either way, but the synthesis count stepped with the logic area. ABC now runs the same script without
wire loads (``flow/abc.script``, which ``flow/synth.tcl`` puts in place of ORFS's), and the count follows
the logic again. After the buffers are removed the netlist is route-9's apart from the drive of a few
dozen gates (109 um2 of 539,463 um2).

==================  ========  ========  ===================================
synthesis           cells     buffers   standard cells after remove_buffers
==================  ========  ========  ===================================
route-8 (c0c71c5)   32,232    3,004     29,137
route-9 (010e841)   37,656    8,296     29,268
commit 9f2d59f      31,347    1,988     29,268
==================  ========  ========  ===================================

The flow changes below answer route-9's hold misses and the channels' BIST compare, 1.24 ns behind its
clock's mean on the routed extraction. They were each judged on copies of route-9's databases in a build folder of their own at two threads. Where a figure
says "gate", it is the route gate's table (every mode at each corner alone, sign-off RC).

Hold repair at global route runs after the last setup and antenna sessions, so that no later full route
of the clock nets can undo it. A hold session loads one mode and, as sign-off does, one corner.
repair_timing's setup guard then sees only that mode, and in a fast session only the fast corner, so
each mode's setup is timed first at the slow corner and written as a table of endpoints and cell
outputs with less than 3 ns (``flow/setup_table.tcl``). Each hold session reads the four tables and takes
each pin's worst slack over the modes. One ``sg13g2_dlygate4sd3_1``, the only cell the repair inserts,
adds about 0.29 ns at the fast corner and costs about 0.75 ns at the slow one, so an endpoint whose hold
miss needs n cells is left out of the session when its four-mode setup slack is below n times 0.75 ns,
and a cell output is left out when its slack is below 0.75 ns times the most cells that an endpoint
behind it needs (``flow/hold_guard.tcl``). The tables are timed again after each hold session that added
cells (see "Hold guard across sessions" below). Left out means
a ``set_false_path -hold`` in that session only, a repair setting that no constraint file carries, so
sign-off and the gate still time those paths. For example, a hold cell on ``clk_div2`` logic passes the
functional mode's 17.392 ns of setup and, in a trial on route-9's global route, took capture's +0.134 ns
to about -0.37 ns. With the tables the functional session sees capture's slack on those pins. Pins of
the clock network stay out of the tables, because a hold false path through one moves the latency of
the forwarded ``eg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Change
     - Reason in route-9
     - Where
   * - Hold last at global route: setup tables of the four modes after the antenna session, then one
       hold session for each mode at each corner alone with the four-mode guard, then the gate
     - On route-9 the func hold session left the BIST compare at +0.05 ns and a later setup session's
       full route took it to -0.197 ns. Four hold sessions with both corners appended to route-9's
       global route (no guard, hold cells moved onto their loads) took setup to -0.338 ns.
     - ``flow/backend.mk``, ``flow/grt_repair_mode.tcl``, ``flow/setup_table.tcl``,
       ``flow/hold_guard.tcl``
   * - Hold cells left where the repair places them, and repair_design after every hold session
     - On route-9's global route one capture session ended at -0.34 ns of hold with the move onto the
       loads and -0.12 ns without it. A moved cell drives less wire than the repair timed it with, and
       the sessions that moved their hold cells also moved tree cells out of place (below).
     - ``flow/grt_repair_mode.tcl``, ``flow/eco_repair_mode.tcl`` (``HOLD_CELLS_TO_LOADS=1`` keeps the
       move)
   * - Every cell that drives a clock net made FIRM at the end of the tree stage
     - 605 of the 2,784 clock cells of ``4_cts.odb`` had moved by ``5_1_grt.odb``, 124 of them by more
       than 100 um (109 of those on the bank and channel clocks) and up to 299 um. Bank 7's compare sat
       0.09 ns from its launching stage on the tree and 0.68 ns behind it on the global route (placement
       estimates, ``make clock-report``), in line with the -0.197 ns hold miss and the 1.24 ns routed
       distance.
     - ``flow/cts_hold_cells.tcl``, ``flow/cts_repair.tcl`` (step ``firm``), ``flow/backend.mk``
   * - The ECO in the same order: setup, then hold for each mode at each corner with the four-mode
       guard, the route of every changed net, extraction and every mode timed at each corner, and up to
       two more rounds of hold, route and timing while hold misses remain
     - The ECO repaired hold before a last setup pass in func and capture, which can take hold cells'
       margin back, and it ended on its route without timing the result.
     - ``flow/eco.mk``, ``flow/eco_repair_mode.tcl``, ``flow/eco_slack.tcl``
   * - The column spreading of the channel strips and the pair mouths in one proc
     - The duplicate check found the same loop in both files. The hook after global placement, run on
       route-9's ``3_2_place_iop.odb`` before and after, gives the same place and fence for all 36,441
       instances.
     - ``flow/spread_columns.tcl``, ``flow/bank_channels.tcl``, ``flow/pair_mouths.tcl``

The hold sessions were judged on copies of route-9's final global route (``5_1_grt.odb``, after its
antenna session), followed by the gate. Route-9's own gate is the first column. The second is the hold
sessions with both corners loaded and the divided clock's two fast sessions, with the guard and without
the move onto the loads. The third is the order above, one corner a session:

=========================  ================  ================  ================
gate figure (ns)           route-9           both corners      one corner
=========================  ================  ================  ================
func setup, slow           +0.134            +0.262            +0.212
func hold, slow            -0.197            +0.026            +0.212
func hold, fast            -0.042            -0.007            -0.007
mbist setup, slow          +0.134            +0.262            +0.212
mbist hold, slow / fast    -0.197 / -0.042   +0.026 / -0.007   +0.212 / -0.007
shift hold, slow / fast    -0.197 / -0.042   +0.026 / +0.015   +0.212 / +0.064
capture setup, slow        +0.134            -0.212            -0.010
capture hold, slow         -0.197            -0.081            +0.212
capture hold, fast         -0.146            -0.221            -0.000
=========================  ================  ================  ================

With one corner a session, hold is met everywhere but on ``eg_data[13]`` at its output pad (-0.007 ns in
func and mbist at the fast corner, as on route-9, where repair_timing inserts no cell), and capture setup
ends at -0.010 ns, inside the gate's 0.1 ns, on the drain's clear of the full bitmap (group 3 into group
1), a path with no hold cell on it. Func setup ends at +0.212 ns against route-9's +0.134 ns.
With both corners loaded
the capture session ended at -0.127 ns in its own timing and the gate read -0.221 ns at the fast corner,
and a hold cell of 0.656 ns on ``u_pipeline.u_word[53]``, whose fanout also feeds the enable of
``u_output.u_gate_counter``, took capture setup to -0.212 ns. The guard then left out every cell
output under 0.75 ns in every mode, 3,359 of them on this route, so such a cell was kept off. A first
version of the tables kept pins of the clock network, and a hold false path through one moved the
latency of the forwarded ``eg_clk``, so the divided clock's session saw -1.93 ns on ``eg_data`` and put
7 ns of delay cells on the ``clk_div2`` path into the read order (func setup -5.26 ns).

A hold margin of 0.22 ns, what route-9's fast corner lost between the global route and the routed
extraction on the worst of 15 endpoints, was tried in the functional session with both corners. It found
4,794 endpoints under the margin against 7 at 0.05 ns, and the session was stopped before its end, so its
setup cost is not known. The sessions keep 0.05 ns until that cost is measured.

The BIST compare against its launching stage (compare less stage, worst of the eight banks, capture mode,
``make clock-report`` with placement estimates):

=============================================  ===========  ===========
database                                       slow (ns)    fast (ns)
=============================================  ===========  ===========
route-9 ``4_cts.odb``                          +0.090       +0.041
route-9 ``5_1_grt.odb``                        +0.675       +0.215
route-9 ``5_1_grt.odb``, tree cells put back
and held, then legalized                       +0.231       +0.100
=============================================  ===========  ===========

The last row is the global route with every tree cell returned to its ``4_cts.odb`` place and made FIRM
before legalization, which is what the tree's last step now keeps. Registers more than 0.4 ns from their
clock's mean at the slow corner fall from 98 to 58 on that copy. No new tree was built at two threads, so
the tree stage with the ``firm`` step has not run, and the routed distance is not measured.

Trial route-9 met setup on its global route at sign-off's RC, but the flow's extraction of its detailed route,
scaled as sign-off reads it, gave func setup -0.376 ns, 185 clock pins over 150 ps at the typical corner
(worst 302 ps), and two nets over the antenna ratio, and the first three rounds of detailed routing took 38
minutes at eight threads. The causes below were read from route-9's databases, and each change was tried on
copies of them (trial route-9-tm1), not in a flow run.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Change
     - Reason in route-9
     - Where
   * - Metal5 capacitance in every session's estimate 2.6 times the platform's
     - Bank 4's address register read +2.091 ns on the global route and -0.376 ns extracted, with every
       wire of its path routed as long and on the same layers as its guides. The extraction gives Metal5
       0.221 fF/um, the platform's RC file 0.086.
     - ``flow/corner_rc.tcl``
   * - Clock buffers whose registers lie in one bank's fences or one mouth join that fence
     - Every clock pin over 150 ps at the typical corner hung on a leaf of the odd banks' channel and BIST
       clocks whose buffer sat in the free rows between the two channels of a pair, a median of 245 um
       from its registers. Measured on the tree database only.
     - ``flow/cts_fences.tcl``, ``flow/cts_build.tcl``
   * - TopMetal1 tracks at 3.28 um, and TopMetal1's RC in the estimate
     - The kit's TopMetal1 pitch (2.28 um) is below its own width and spacing (1.64 + 1.64 um), and the
       platform's RC file has no TopMetal1 line, so a route on TopMetal1 would short on neighbouring
       tracks and its wires would be timed as free.
     - ``flow/make_tracks.tcl``, ``flow/corner_rc.tcl``
   * - Signals on Metal2 to TopMetal1
     - On route-9's netlist TopMetal1 took 43 mm of wire from nets that went round a strip, cut their
       estimated stage delay from 1.61 to 1.36 ns at the median, and left detailed routing's first three
       rounds within 4% of route-9's violations with 8 to 15% less processor time.
     - ``flow/config.mk``, ``make check-floorplan``

Long wires on weak gates
^^^^^^^^^^^^^^^^^^^^^^^^

The worst routed endpoint, bank 4's ``bank_addr[2]``, is fed by three 1x cells. Stage B's south read address
register (``sg13g2_sdfrbpq_1``) at the south mouth drives an ``sg13g2_inv_1`` in the central band, the
inverter reaches across the strip of banks 6 and 7 to one ``sg13g2_o21ai_1`` in each south channel, and bank
4's o21ai_1 drives the register 465 um west along that channel. Each wire follows its guide:

.. list-table:: The path into bank 4's ``bank_addr[2]`` on route-9 (slow corner, C x 1.12)
   :header-rows: 1

   * - Net
     - Guide (um)
     - Routed (um)
     - Wire capacitance, estimate / extracted (fF)
     - Stage delay, estimate / extracted (ns)
   * - ``b_read_addr_south[2]``
     - 1,433 (Metal4 511, Metal5 900)
     - 1,426 (Metal4 508, Metal5 898)
     - 188 / 332
     - +0.63 at the inverter's input
   * - ``_04691_`` (inverter output)
     - 1,475 (Metal2 259, Metal3 698, Metal4 302, Metal5 216)
     - 1,472 (Metal2 272, Metal3 736, Metal4 293, Metal5 171)
     - 273 / 297
     - 1.76 / 2.45
   * - ``_00132_`` (o21ai_1 output)
     - 483 (Metal5 461)
     - 488 (Metal5 459)
     - 50 / 117
     - 1.38 / 2.34

So there is no detour and no change of layer, and the fence and the channel's layer cut in
``flow/route_layers.tcl`` play no part. What differs is the capacitance of Metal5. A fit of the extracted wire
capacitance on the routed length per layer, over the 12,974 nets longer than 100 um, gives 0.145, 0.195, 0.143
and 0.221 fF/um on Metal2 to Metal5 at nominal RC, against the platform's 0.169, 0.183, 0.166 and 0.086.
Metal5 carries the bank crossbar at full pitch, so nearly every Metal5 wire has neighbours on both sides,
while the platform's figure comes from designs with little Metal5. Nets with at least 80% of their length on
Metal5 read 1.7 to 2.6 times their estimate (10th to 90th percentile, median 2.3).

The weak gates turn the missing capacitance into delay. At a 2 ns input slew the o21ai_1 adds about 14 ps per
fF, so the 67 fF that the estimate missed on ``_00132_`` cost 0.96 ns, and the inverter lost another 0.69 ns
on its net. The drive is not the cause, though, and a limit per driver would not have helped: repair saw 2.1
ns of slack on these endpoints and slews of 1.1 to 1.7 ns, inside Liberty's 2.5 ns, so nothing told it to act.
Every session therefore scales the platform's Metal5 capacitance by 2.6, the fit rounded down. On sparse
Metal5 wires the estimate becomes pessimistic by up to half, which costs some buffers and can show the route
gate a miss that the routed layout would not have, as on the ingress enable below.

On a copy of route-9's final global route (``5_1_grt.odb``, trial route-9-tm1), the func setup session of
``GRT_REPAIR_STEPS`` (step 11, slow corner, 0.45 ns margin) was run again with the new scale. Before repair it
reads -0.86 ns (route-9's own step 11: +0.03 ns). It inserted 86 buffers and resized 120 cells, and ended at
-0.36 ns. Timed alone at the slow corner on each global route, the endpoints read:

.. list-table:: Func setup slack (ns) at the slow corner, route-9's netlist
   :header-rows: 1

   * - Endpoint
     - Extracted (route-9 routed)
     - Estimate, platform RC (route-9)
     - Estimate, Metal5 x 2.6, before the session
     - Estimate, Metal5 x 2.6, after the session
   * - bank 4 ``bank_addr[2]``
     - -0.376
     - +2.091
     - -0.607
     - +1.300
   * - bank 4 ``bank_addr[1]``
     - -0.330
     - +2.105
     - -0.415
     - +2.136
   * - bank 6 ``bank_addr[2]``
     - +0.097
     - +2.422
     - -0.252
     - +1.560
   * - bank 7 ``A_MEN``
     - -0.232
     - +0.997
     - +0.158
     - +0.722
   * - ``out_word[37]``
     - -0.183
     - +0.134
     - -0.211
     - +0.354
   * - bank 5 ``bist_fail``
     - -0.166
     - +1.205
     - +0.260
     - +0.639

Over the 40 worst routed func endpoints the estimate was 0.45 ns optimistic at the median (from 0.10 ns
pessimistic to 2.47 ns optimistic), and with the scale it is 0.14 ns optimistic (from 1.37 ns pessimistic to
0.60 ns optimistic). The pessimistic end is the ingress read side's clock gate enable, a net of 1,039 um, 795
um of it on Metal5 on the west side away from the banks, where the estimate now reads 246 fF against 176 fF
extracted; it reads -0.80 ns against +0.57 ns routed and is the session's worst endpoint after repair. The
session also left 607 slew and 338 capacitance misses (route-9's step 11: 195 and 40), which the design
session at the head of ``GRT_REPAIR_STEPS`` repairs in a full run but did not in this one. Whether the routed
layout then meets func setup shows only in the next trial.

TopMetal1 for signals
^^^^^^^^^^^^^^^^^^^^^

TopMetal1 runs vertically over the SRAM strips, where Metal1 to Metal4 are blocked, so opening it to signals
could give the strip crossings and the long vertical nets a layer of their own. Trial route-9-tm1
(``runs/route-9-tm1.rst``) routed route-9's final netlist with the flow's global route step, once with
TopMetal1 open and once with Metal5 on top, and took the TopMetal1 route through four rounds of detailed
routing. Before TopMetal1 could carry a signal two things had to change. The kit's track pitch of 2.28 um
would put wires 0.64 um apart, below the layer's 1.64 um spacing, so the tracks are now 3.28 um apart, which
leaves about nine tracks between two grid stripes. And the platform's RC file stops at Metal5, so TopMetal1
takes the tech LEF's values, 0.0128 ohm and 0.111 fF per um, which lie between the kit's extraction rules for
an isolated TopMetal1 wire and one with neighbours at the minimum spacing.

.. list-table:: The first four rounds of detailed routing on route-9's netlist: route-9 at eight threads,
   trial route-9-tm1 with TopMetal1 open at three
   :header-rows: 1

   * - Round
     - Violations, route-9
     - Processor time, route-9
     - Violations, TopMetal1 open
     - Processor time, TopMetal1 open
   * - pin access
     -
     - 0:18:05
     -
     - 0:21:24
   * - 0
     - 37,950
     - 1:40:51
     - 39,427
     - 1:25:28
   * - 1
     - 17,250
     - 1:16:31
     - 17,159
     - 1:09:42
   * - 2
     - 16,008
     - 1:14:03
     - 15,919
     - 1:07:48
   * - 3
     - 891
     - 0:32:31
     - 1,039
     - 0:30:51

The router used TopMetal1 for 0.7% of the wire (43 mm on 208 nets), mostly on nets that went round a strip and
now cross it, and the estimate of those nets improved a great deal: their stage delay fell from 1.61 to 1.36
ns at the median, and by 0.8 ns or more on a tenth of them. Bank 4's address register, the worst routed
endpoint of route-9, goes from -0.61 to +0.98 ns in the estimate. But Metal2 to Metal4 kept 96 to 98% of their
demand, because the long nets that run along the channels and the east column (stage B's copies, the mouth
read words, the MBIST outputs) stayed where the lower layers have room. Detailed routing therefore met the
same Metal2 and Metal3 shorts as on route-9. Metal5 had twice route-9's shorts after round 0 (7,263 against
3,519), which were gone by round 1 and were not traced.

The TopMetal1 route is no harder to route than route-9's: its violations stay within 4% of route-9's in
rounds 0 to 2 and end round 3 at 1,039 against 891, each round takes 5 to 15% less processor time, and the antenna repair at global
route had as much to do (472 violations and 79 diodes, against 441 and 83 on the Metal5 route of the same
netlist). It will not by itself bring detailed routing under the 45-minute bar, since the time goes to Metal2
and Metal3 shorts that TopMetal1 leaves where they are. Its gain is the delay of the nets that cross a strip,
and that is worth having. Signals therefore route on Metal2 to TopMetal1 (``MAX_ROUTING_LAYER`` in
``flow/config.mk``), and ``make check-floorplan`` checks that top layer, with a fail case on settings that
stop at Metal5. The next trial shows what this trial could not: detailed routing from round 4 on, the antenna
rounds after it, and the kit's DRC and sign-off's extraction on TopMetal1 signal wires.

Clock-pin slew
^^^^^^^^^^^^^^

Sign-off judges clock-pin slew at the typical corner. On route-9's routed database with the flow's extraction
(func), 185 of the 7,383 clock pins are over 150 ps there (worst 302 ps), and 2,676 at the slow corner (worst
503 ps). Every one of the 185 hangs on one of 49 leaf nets in the channels of banks 1, 3, 5 and 7:

.. list-table:: Leaves with clock pins over 150 ps at the typical corner, route-9 routed (flow's
   extraction; slow corner at C x 1.12)
   :header-rows: 1

   * - Clock
     - Driver
     - Leaves
     - Pins over
     - Registers per leaf
     - Driver to its registers' middle (um)
     - Routed wire (um)
     - Worst slew, typical (ps)
     - Worst slew, slow (ps)
   * - channel ``access_clk``
     - ``sg13g2_buf_2``
     - 15
     - 69
     - 3 to 5
     - 213 (107 to 401)
     - 261 to 580
     - 152 to 302
     - 252 to 503
   * - channel ``read_clk``
     - ``sg13g2_buf_2``
     - 11
     - 44
     - 3 to 4
     - 238 (107 to 294)
     - 287 to 506
     - 157 to 249
     - 260 to 418
   * - bank ``bist_clk``
     - ``sg13g2_buf_2``
     - 10
     - 41
     - 3 to 5
     - 250 (183 to 313)
     - 267 to 546
     - 159 to 262
     - 263 to 439
   * - channel ``bist_clk``
     - ``sg13g2_buf_2``
     - 5
     - 15
     - 2 to 3
     - 253 (147 to 363)
     - 301 to 633
     - 176 to 285
     - 295 to 482
   * - channel ``control_clk``
     - ``sg13g2_buf_2``
     - 5
     - 10
     - 1 to 2
     - 190 (53 to 238)
     - 369 to 546
     - 191 to 268
     - 322 to 458
   * - ``bank_clk_north_regs``
     - ``sg13g2_buf_2``
     - 1
     - 4
     - 3
     - 203
     - 326
     - 182
     - 305
   * - ``bank_clk_north``, ``bank_clk_south`` (leaf 5)
     - ``sg13g2_buf_4``
     - 2
     - 2
     - 4
     - 355 and 469
     - 680 and 681
     - 235 and 246
     - 395 and 412

The registers of a leaf lie close together (71 um across at the median) in their bank's band or strip, but the
leaf buffer does not: the fences are inclusive, so the legalizer moved every tree buffer out of them, and the
buffers of a strip pair's channels ended up in the three free rows between the two channels, where they spread
out along the row. The tree builder's dummy loads on these nets went the same way, up to 470 um from their
buffer. The buffer sizing in ``flow/cts_balance.tcl`` ran before that legalization, with each buffer still at
its registers, so it kept them at ``sg13g2_buf_2``. The wire itself is not the cause, and a wider spacing rule
on these nets would only trim the symptom. Of the 425 clock buffers whose fenced registers lie in one bank or
one mouth, 357 sit outside the fence, a median of 71 um from their registers.

``flow/cts_fences.tcl`` now adds each such buffer, with the dummy loads on its net, to the fence of its
registers (the bank's strip for a band or a strip, the mouth for a mouth) at the middle of those registers,
just before the tree stage's legalization. The band keeps only the read registers and their gate. The tree
stage itself was not run again: it takes about 35 minutes at three threads on route-9's placement, and the
threads went to the TopMetal1 trial. Run on route-9's tree database (``4_cts.odb``) instead, the step brings
852 buffers into a fence, legalization places every one of them (largest move 128 um), and at the slow corner
with placement parasitics the 49 leaves' worst slew falls from 143 to 117 ps at the median (18 leaves over 150
ps before, 9 after), with 1,897 clock pins over 150 ps instead of 2,078. That database had not yet been
through the global route's repair sessions, whose legalization moved these buffers further (bank 5's
``access_clk`` leaf buffer sat 257 um further west on the routed database), so the gain on the routed layout
is expected to be larger. The next trial's ``make clock-report`` on its routed database shows whether the 49
leaves come under 150 ps at the typical corner, and ``make check-floorplan`` whether the strips stay under
their bin limit with the added buffers.

Antenna nets left by route-9
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Neither net carries a diode on route-9's final database (R73). Both were under the ratio when the second
antenna round started, since that round's 12 diodes went to six other nets, so each was pushed over it by the
second round's own rerouting, with no round left to repair it. This is inferred from the diodes on the final
netlist, because the rounds log counts, not names.

``net10179`` is stage B's south write data bit 2, driven by ``wire10180`` (``sg13g2_buf_8``) in the south
channel row at x = 1,998 um into the ``bank_wdata[2]`` registers of banks 4 to 7. Two of them lie at the west
end of the channels (x = 885 um), so the net runs 1,202 um (Metal3 507 um, Metal5 609 um, Metal2 and Metal4 86
um). The violation is at bank 5's register (x = 1,680 um, inside bank 5's strip fence), on Metal3 and Metal4
(cumulative ratio 368 and 377 against 200): about 410 um of Metal3 along the channel reaches that gate before
the route climbs to Metal5 to meet the driver, which is the first point where a diffusion protects it (the
required ratio there is 56,544). A diode beside bank 5's register, in its strip fence, joined on Metal2 below
the Metal3 run, would clear it. At route-9 ``flow/drt_antennas.tcl`` did not bring diodes into fences, which
only the antenna session at global route did (see "Fenced diodes after detailed routing" below).

``net11583`` is a fanout net of ``sg13g2_buf_1`` cells around the south mouth: ``fanout11584`` at (2,487,
1,145) drives four ``sg13g2_buf_1`` between y = 1,032 and 1,300 um, 952 um of wire (Metal2 135, Metal3 332,
Metal4 248, Metal5 237 um). The violation is at ``fanout11579/A`` (2,729, 1,032), on Metal4 (cumulative ratio
232 against 200): a vertical Metal4 leg of about 200 um reaches that input before Metal5 joins the driver.
That gate is outside every fence, so a diode beside it fits without a move.

TopMetal1 does not change either net. In the TopMetal1 trial's global route both keep their layers
(``net10179`` Metal3 763 um and Metal5 346 um of guide, ``net11583`` Metal2 108, Metal3 252 and Metal4 266
um), because the long runs of ``net10179`` are horizontal and TopMetal1 is vertical only, and ``net11583`` is
too short to climb. A long run on TopMetal1 would itself be safe, since the top layer is made last, when the
net already reaches its driver's diffusion, so only the short stacks below it count.

Hold guard across sessions
^^^^^^^^^^^^^^^^^^^^^^^^^^

The setup tables used to be written once, before the eight hold sessions, so every session read the same
slack. An endpoint with 2.0 ns could take one cell in func at the fast corner and two more in capture, each
session passing its own test, and end below zero. Cell outputs were guarded at a flat 0.75 ns however many
cells could stack behind them, and a pin above the tables' 3 ns cutoff was never looked at.

Now every hold session that adds cells leaves a marker, and ``flow/backend.mk`` times the four tables again
before the next session. ``flow/eco.mk`` does the same in the ECO, where the new nets have no extracted
parasitics until the ECO's route, so its tables see the hold cells without their wires. The guard starts
from the session's own hold misses instead of the table, so an endpoint that no table lists is guarded
too, with the bound written at the head of each table (3 ns) as its slack. A cell output is guarded by the
largest cell count of the misses behind it, found from each kept miss's fan-in cone. The re-timing costs
four table sessions of about 25 s each at two threads, and on the copy below it ran after seven of the
eight sessions.

We judged the change on a copy of route-9's ``5_1_grt.odb``, the database of the hold trial, in a build
folder of its own at two threads. The tables, the eight sessions and the gate ran with the commands of
``flow/backend.mk`` but with the trial's RC (the platform's Metal5) and routing layers (Metal2 to Metal5),
because with today's Metal5 factor that copy reads -0.877 ns of func setup before any hold session, its
setup sessions having run on the old estimate. The figures below are the worst slack over the four modes
at the slow corner, timed again on each final database.

=================================================================  ================  ================
four-mode setup after the eight sessions, slow corner              hold trial        re-timed tables
=================================================================  ================  ================
endpoints below zero                                               1 (-0.009 ns)     0
cell outputs below zero                                            11                0
worst endpoint (ns)                                                -0.009            +0.061
endpoints that lost more than 0.3 ns                               184               106
endpoints under 0.5 ns with a new hold cell on their worst path    6                 1
=================================================================  ================  ================

Neither run took an endpoint below zero through a hold cell. The trial's one endpoint below zero is the
drain's clear of the full bitmap (``u_bitmaps.full[349]``), whose worst path carries no hold cell. The hold
cells came closest on the clock gate enable of ``u_output.u_gate_counter``, which ``hold14109`` took from
+0.808 to +0.026 ns in the trial. In the new run that enable ends at +0.061 ns with no hold cell on its
path, and the only hold cell found on a path under 0.5 ns is ``hold14150``, which takes
``u_search.group_above[0]`` from +0.896 to +0.443 ns.

The tables timed between sessions show why a table from before the first session is not enough. Capture
setup read -0.034, -0.348, -0.549, -0.270, -0.422 and -0.365 ns after the first six sessions that added
cells, and +0.061 ns after the last one. The loss sits on the drain's clear (``clear_bucket[0]`` into the
nonempty and full bitmaps). The repair_design that follows each hold session split that net
(``fanout13985`` appears after the first session and lies on the worst path), and every session's full
global route moves it by a few hundred picoseconds. With the old tables the guard still saw +0.346 ns there. Now it sees the slack as
it stands, and it left out 3,359 to 3,771 cell outputs per session against a fixed 3,359. Note that the
guard only keeps hold cells off. The setup that repair_design and the routes take in the hold sessions is
not guarded (R89), and it is what the gate's capture figure swings with.

Output hold at the pads
^^^^^^^^^^^^^^^^^^^^^^^

repair_timing puts no cell on a path that ends at an output port behind its pad. ``eg_data[13]`` therefore
kept -0.007 ns of hold at the fast corner in func and mbist, against the forwarded ``eg_clk``, on route-9's
gate and the hold trial's. Its path runs from the egress register through the tree stage's ``holdport`` cell
and ``wire13129`` (``sg13g2_buf_8``) to the pad, with +8.2 ns of func setup at the fast corner.

After repair_timing, each hold session now looks at every output port below the hold margin and puts
``sg13g2_dlygate4sd3_1`` cells in front of its pad, beside the cell that drives the pad's ``c2p`` pin, as
many as the miss needs at 0.29 ns a cell (``flow/output_hold.tcl``). Where that driver is a buffer, the
cells go in front of the buffer, so the buffer keeps driving the wire to the pad. The port's setup is kept
with the guard's tables, taking an unlisted port at the 3 ns bound. In the copy above, the func fast
session put one cell on each of ``eg_data[9]``, ``[13]``, ``[14]`` and ``[15]`` (hold +0.012, -0.007,
+0.003 and +0.046 ns, all under the 0.05 ns margin), and the mbist fast session found nothing left.

That run placed the cell at the pad's input. There it drove the 229 fF wire to the pad, and at the slow
corner the pad input's slew reached 1.449 ns and the pad took 4.888 ns. The func fast session was then run
again from the same copy's database before it, with the cell in front of ``wire13129``:

============================================  ==================  ==================
``eg_data[13]``                               cell at the pad     cell before buffer
============================================  ==================  ==================
load of the delay cell (fF)                   229                 9
slew at ``c2p``, slow corner (ns)             1.449               0.101
func setup of the port, slow corner (ns)      +4.728              +6.336
func hold of the port, fast corner (ns)       not timed alone     +0.246
worst func hold after the session, fast (ns)  +0.06               +0.06
============================================  ==================  ==================

The gate below comes from the full run with the cell at the pad. The second placement ran for the func
fast session only, so its gate was not taken.

The route gate now reads a slack printed at its limit with a minus sign as a miss, so a hold of -0.000 ns
no longer passes. The fail case ``tests/cases/route_gate_negative_zero.sh`` gives the gate a table whose only
miss is such a line. The gate of the hold trial read as met on capture's -0.000 ns before and misses on it now.

=========================  ================  ================  ================
gate figure (ns)           route-9           hold trial        this change
=========================  ================  ================  ================
func setup, slow           +0.134            +0.212            +0.234
func hold, slow / fast     -0.197 / -0.042   +0.212 / -0.007   +0.171 / +0.060
mbist setup, slow          +0.134            +0.212            +0.234
mbist hold, slow / fast    -0.197 / -0.042   +0.212 / -0.007   +0.171 / +0.060
shift hold, slow / fast    -0.197 / -0.042   +0.212 / +0.064   +0.171 / +0.063
capture setup, slow        +0.134            -0.010            +0.061
capture hold, slow / fast  -0.197 / -0.146   +0.212 / -0.000   +0.171 / -0.010
=========================  ================  ================  ================

The gate is still not met, on capture hold at the fast corner (-0.010 ns). The capture fast session ended
at +0.03 ns in its own timing after 118 misses, and the gate, which estimates from the saved guides, reads
-0.010 ns, as the trial's session read -0.00 and its gate -0.000. That endpoint is
``u_spill_queue.g_entry[1].entry[51]``, fed from ``u_pipeline.u_word[51]`` in group 2 through two
``sg13g2_buf_1`` (``rebuffer12320``, ``fanout9858``), with no hold cell on it.

Fenced diodes after detailed routing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each antenna round after detailed routing now names the nets it repairs in the log (FLW-0086) and the nets
left at the end (FLW-0084). A diode whose nearest gate lies in a fence joins that fence's group
(``flow/antenna_diodes.tcl``). If it already lies inside the fence it stays where it is. Otherwise it moves
to its gate and the design is legalized, as at global route.

A round of detailed routing on the whole die was not run at two threads, since route-9's two rounds took
22 minutes at eight. We ran one round on a copy of route-9's ``5_2_route.odb`` with detailed_route left out.
The check names exactly route-9's two nets, and repair_antennas placed their diodes close to the gates:

=================  ======================================================  ============  =================
net                gate                                                    diode         from the gate
=================  ======================================================  ============  =================
``net11583``       ``fanout11579/A``, no fence                             ANTENNA_763   3.8 um
``net10179``       bank 5's ``bank_wdata[2]`` register, bank5_channel      ANTENNA_764   1.4 um, same row
``net10179``       same                                                    ANTENNA_765   3.8 um, row below
=================  ======================================================  ============  =================

Both diodes of ``net10179`` lie in bank5_channel's rows without belonging to its group, so any later
legalization, such as the ECO's, would push them out. The round adds them to the group and leaves them in
place, and no other cell moves. check_antennas then reads no net over the ratio, but the diodes have no
wire until the reroute, so that figure proves nothing yet. A first version moved each diode onto its gate
and legalized. On the routed database that moved 60 other cells by up to 93.5 um (49 with
``-incremental``), and until a reroute three other nets read over the ratio, which is why a diode already
inside its fence is no longer moved.

So the fence did not keep route-9's diodes away after detailed routing. As inferred above, the violation on
``net10179`` appeared in the second and last round's reroute, with no round left to repair it, and
MAX_REPAIR_ANTENNAS_ITER_DRT is therefore 3. A third round starts only while a net is over the ratio, and route-9's second round had
six nets. The reroute and the ratios after it have not been run.

The hold sessions at global route now count the nets over the ratio on their own route and write them to
their report (``grt_antennas_STAGE.log`` beside it). On the final global route of the hold copy above, an
mbist fast session found no hold miss and counted 488 nets over the ratio, where route-9's antenna session
had ended at none. The hold cells are not the cause. Every session clears the guides and routes the whole
design again, so the route that the diodes were placed for is gone by the first hold session. Route-9's
``5_1_grt.odb`` itself, routed again from scratch with no other change, reads 475 nets over the ratio. Detailed
routing therefore meets the antenna work of a fresh global route, and its rounds get longer. Putting the
antenna session after the hold sessions would route the clock nets again after hold repair, which the hold
order was made to avoid, so the order is unchanged until a hold session can keep its route.

Trial route-10
^^^^^^^^^^^^^^

Trial route-10 built these changes (commit 1bfb4ea, before the re-timed tables, the output hold cells and
the antenna rounds above) to the route gate at six threads. Slow-corner hold is met in every mode (+0.156
ns), each BIST compare lies within 0.15 ns of its launching stage, stage B crosses no boundary, and capture
hold at the fast corner went from -0.146 to -0.039 ns. The gate still fails on func, mbist and capture
setup (-0.513 ns) and on fast-corner hold (-0.050 ns at ``eg_data[13]``, -0.039 ns from the non-empty
bitmap into the search). The setup miss is two hold cells that the capture fast session put on the
search's ``group_above`` registers for the bitmap paths into them. The re-timed tables are meant to keep
such cells off, which no trial has shown yet. The bitmaps sat in group 1 and the search in group 3, so those
registers needed hold cells in capture that func setup could not pay for. Trial route-11 (commit 1be35b3,
with the re-timed tables) still missed its gate on the same registers (func, mbist and capture setup
-0.482 ns, capture hold -0.055 ns at the fast corner).

The search now runs in group 1 with both bitmaps. It has 61 flip-flops, so the counts stay inside the
15% band without a second move (group table above). Moving the bitmaps into group 3 instead would have
moved 1,025 flip-flops and left group 1 at 793. The drain stays in group 3, so the search's inputs and
its result cross the boundary. The search's two gate enables now come from drain registers, the input
copies on the drain's ``busy_soon`` and the steps on its search timer, because the drain's
``search_soon`` logic read -0.38 ns of capture setup into the input gate once it crossed. We estimated
the new boundaries on a copy of route-11's ``5_1_grt.odb`` with the search's gates moved to the group 1
root net beside the bitmap gate (capture, before any hold repair of the new crossings):

=====================================  ====================  ====================
capture slack (ns)                     search in group 3     search in group 1
=====================================  ====================  ====================
bitmaps into search, setup slow        1.235                 1.720 (one group)
bitmaps into search, hold fast         -0.055                +0.376 (one group)
search into drain, setup slow          1.982 (one group)     1.498
search into drain, hold fast           +0.087 (one group)    -0.342
drain into search copies, setup slow   6.385 (one group)     5.581
drain into search copies, hold fast    +0.258 (one group)    -0.071
=====================================  ====================  ====================

After the move 32 of the drain's 38 endpoints and 10 of the search's 13 read below zero in hold. The misses
at the drain need one or two delay cells each, and those endpoints keep 1.50 to 2.9 ns of
four-mode setup, where the guard wants 0.75 ns a cell. The drain's ``read_bank[2]`` is the tightest
(-0.241 ns of hold, 1.498 ns of setup). No global route of the change has been run.

ECO rounds in two halves
^^^^^^^^^^^^^^^^^^^^^^^^

In release 1.2's first ECO round, ``repair_design`` put ``fanout14377`` (a ``sg13g2_buf_1``) on eight loads
and sized it on its pin loads alone, because the session read the previous round's SPEF and a new net has
no entry there. That cell alone cost capture -1.102 ns of setup at sign-off. The sessions after it in the
same round also timed every changed net on the old extraction. An ECO round therefore now has two halves,
and each is routed and extracted before the next step reads it:

#. First half. In round 1 only, the clock leaf drivers are sized first (below). Then come electrical
   repair to the 1.0 ns slew target with the hold cells exempt, and the setup steps in func, mbist and
   capture at the slow corner. The changed nets are routed (global route, detailed route, antenna rounds,
   each with the open-net check and one reroute of cut nets) and extracted.
#. Second half, on the first half's extraction. A resize-only pass touches the cells that the first half
   added or resized and nothing else, with no new cells. Then come the hold steps with the four-mode setup
   guard, the route of every net changed since the first half's route, the extraction and the re-time of
   every mode at both corners. No cell is resized after that route.

The hold steps take their margin from ``ECO_HOLD_MARGIN_SLOW`` and ``ECO_HOLD_MARGIN_FAST`` (both 0.05 ns
for now).

Parasitics of new nets
~~~~~~~~~~~~~~~~~~~~~~

Every ECO session now runs ``estimate_parasitics -placement`` before ``read_spef``. The SPEF then replaces
the estimate on every extracted net, and the resizer keeps estimating from placement each net that it
creates or changes. Read the other way round, or without the estimate, the resizer warns EST-0027 and a
new net carries its pin loads alone. We checked this on a copy of release 1.2's ECO input with the design
session's own repair (func, slow corner, C x 1.12):

==============================================  ==================  ================================
design session on release 1.2's 6_final         SPEF only (before)  placement estimate, then SPEF
==============================================  ==================  ================================
cells added by ``repair_design``                799                 933
new cells whose output net has no wire cap      799                 0
wire cap of the new nets (min / median / max)   0                   5.7 / 66 / 467 fF
five untouched nets (``net7710``, ``_01208_``)  SPEF values         SPEF values, unchanged
func setup WNS / TNS after the repair (ns)      -0.615 / -0.985     -0.533 / -0.814
==============================================  ==================  ================================

With pin loads only, the long-wire repair laid chains of ``sg13g2_buf_2`` cells. With the estimate the
same chains are ``sg13g2_buf_8`` cells driving about 35 fF each. Both sessions start at -0.376 ns, the
round 0 re-time, so the SPEF is read in full either way.

The estimate lasts only within a session. ``read_spef`` drops the estimate of every net that the file
lacks, so the session after the design session saw its 933 new nets with pin loads again, and the nets
whose pins changed kept their old extracted values. Each session therefore estimates again, after
reading the SPEF, every net that an earlier session of the same half changed
(``est::estimate_parasitic_net``, 137 ms for 3,464 nets). Once the half is routed, its extraction
replaces all of these estimates.

Setup losses and the next round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The re-time keeps every endpoint's slow-corner setup slack. An endpoint that ends a round more than
0.05 ns worse than it began, on a path through a cell that the round added (hold cells aside), is written
with that cell to ``6_eco_round_N_flagged_MODE.txt``. The next round's setup step in that mode treats those
cells first, giving each the drive strength that leaves its endpoint the most slack, and then runs
``repair_timing`` as usual.

Clock leaf drivers
~~~~~~~~~~~~~~~~~~

Round 1 begins with the register clock pins over 150 ps at the typical corner, on the unscaled
extraction. Each leaf driver behind them steps up one drive strength at a time until its pins are under
150 ps, while every other cell is locked for the legalizer, and those clock nets are routed again in the
first half. Every second half begins with the same step on the first half's extraction, because a clock
net that the first half routed again can come out longer. On the copy of release 1.2's input, the leaves
of bank 7's ``bist_clk`` and ``access_clk`` were cut nets of the input, and after their reroute eight of
their pins read up to 266 ps. A check session counts the pins once more on the round's final
extraction. Release 1.2 had 16 such pins behind four ``sg13g2_buf_2`` leaves in bank 5's channel
(``access_clk`` and ``read_clk``). Idle power has only 0.6 points of margin, so the step reports the clock
group of ``report_power`` at the typical corner before and after.

Choosing the round
~~~~~~~~~~~~~~~~~~

A candidate is round 0 or any round that was routed with no open net and timed in full. Among the
candidates, every round within 0.005 ns of the least hold TNS (summed over the modes and corners) is
kept, and the best setup TNS among them goes on, the later round on a tie. ``6_eco_rounds.rpt`` shows the
ranking, the open-net count of every database the round wrote and the time of each half.

The global route of each half also takes every net of its input that has a pin off its wires, because
the detailed route's check stops on any cut net, touched or not, and release 1.2's ECO input held 20.
A detailed route that still leaves a cut net after its one reroute drops the round, while an antenna
round that stops leaves its half with the database before it. The next round starts
from the last good database and keeps new and resized cells out of a band 30 um deep in front of the cut
nets' macro pins, where the routed cells are held in place. ``make gds`` runs the open-net check on the
ECO's final layout first and stops if it finds one.
