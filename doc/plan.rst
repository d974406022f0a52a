ECR fail-capture chip: design plan
==================================

The chip is one flat level, ``ecr_chip``, which holds the pad ring and the core ``ecr_core`` on IHP SG13G2
with ten of the kit's SRAM macros. We keep it flat because about 31,000 cells and ten macros route in a little
over an hour, and a hardened core would only add abstracts and a separate timing pass across the hierarchy.
What the chip does at its pins is given in the interface specification. This plan covers how it is built and
why it has the sizes it has.

Data path
---------

Records enter on ``ing_clk``, cross to the core clock through the FIFO macro and then move through the merge
window, the descrambler, the run-length compressor and the bucket sorter, all on ``clk``. The sorted runs
leave through the egress serializer on ``clk_div2``.

==================  ============  ====================================  ======================================
Unit                Clock         Rate                                  Storage
==================  ============  ====================================  ======================================
ingress write side  ``ing_clk``   one beat a cycle                      port A of the 256x32 FIFO macro, Gray
                                                                        write pointer
ingress read side   ``clk``       one record every two cycles           port B of the FIFO macro, two-record
                                                                        skid buffer
merge window        ``clk``       one record a cycle                    ``MERGE_ENTRIES`` entries (24) of
                                                                        address and mask
descrambler         ``clk``       one record a cycle                    24 five-bit selects and a 24-bit XOR
                                                                        word from SPI
compressor          ``clk``       one record a cycle                    one open run
sorter              ``clk``       one run a cycle                       512x16 directory macro, eight 512x64
                                                                        bank macros, non-empty and full
                                                                        bitmaps, spill queue of eight runs
egress              ``clk_div2``  one run every four ``eg_clk`` cycles  clock-domain buffer and four-beat
                                                                        serializer
==================  ============  ====================================  ======================================

Ingress
~~~~~~~

The write side pairs the beats of a record, decides at beat 0 whether the record fits, and writes the two
beats to consecutive FIFO addresses. Its Gray pointer moves once per record, after beat 1 is written, so the
read side cannot see half a record. Free space is counted against the read pointer synchronized into
``ing_clk``, which is why a freed slot shows up a few cycles late. The read side reads beat 0 and beat 1 on
two cycles of port B, assembles the 64-bit record and passes it through a two-record skid buffer to the merge
window.

Merge, descrambler and compressor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge window compares an incoming address with all entries in one stage and either ORs the mask in or
evicts the oldest entry. ``MERGE_ENTRIES`` is a parameter (8 to 24), and its value is the main lever on the
cell count. The eviction register is cycle 0 of the latency budget below. The descrambler has two register
stages and the compressor one. An end-of-pattern flush travels down the same path as a token behind the last
eviction, and the compressor closes its open run before the token reaches the sorter.

Sorter
~~~~~~

A run with bucket ``b`` (its row) and slot ``s`` (the bucket's fill before the write) is stored in bank ``(b +
s) mod 8`` at address ``b``. Runs to one bucket therefore land in consecutive banks, and a drain reads one
slot a cycle from the banks in turn. The directory macro keeps each bucket's fill in bits 3:0 of its word,
with bits 15:4 written 0. Since nothing initializes the macro after power-up, a core reset or MBIST, a 512-bit
non-empty bitmap in flip-flops, cleared by the core reset, qualifies each read. A bucket whose bit is clear
has fill 0 whatever the macro returns. A second 512-bit bitmap marks the full buckets waiting for the drain.

.. table:: Directory pipeline

   =======  =====  ===========================================================================================
   Stage    Cycle  Work
   =======  =====  ===========================================================================================
   R        4      read the directory at ``b`` on port B
   C        5      capture the macro output in the register along its pins
   U        6      take the fill from the youngest forwarding match, else from the capture qualified by the
                   non-empty bit, and choose spill or bank ``(b + f) mod 8``
   W        7      write ``f + 1`` to the directory on port A at the closing edge, set the non-empty bit, and
                   set the full bit at eight
   B        7      hold the decided write (per-bank strobe, bucket and word) in the east column, beside the W
                   stage
   Channel  8      the bank channel's access registers present the write, and the bank is written at the
                   closing edge
   =======  =====  ===========================================================================================

The directory loop is closed through these registers and not through the macro. Run n writes at the closing
edge of its W cycle, and runs n+1, n+2 and n+3 have read the macro before or on that edge. Run n+3 reads on
the very edge of the write, which the two-port macro does not resolve. At U each run is therefore compared
with the runs in W in the current cycle and the two cycles before, and the youngest match replaces the value
read. Take runs to buckets 5, 9 and 5 on consecutive cycles. The third run reads bucket 5 before the first
run's write lands, and without the three-deep comparison it would take the same slot and bank and overwrite
the first run. With it, runs to one bucket need no stall at any spacing.

A fill of eight at U sends the run to the spill queue with bit 63 set and writes neither the bank nor the
directory. The sorter's ready (``run_ready``) is a register, decided a cycle ahead against the spill queue
with room for all runs in flight, this one and one more. The directory pipeline itself never stalls.

Stage B and its copies at the two pair mouths (word, bucket, read address and strobes, one copy per strip
pair) run on the bank channels' clock group, and the pair copies drive the four channels of their pair. Paths
that cross the die get a register at each end of their wire, so that buffering alone repairs the wire delay.

Drain and read loop
~~~~~~~~~~~~~~~~~~~

The drain picks a full bucket and reads its slots in order from the banks. Commands to the banks start at
registers in the east column, because the channels lie up to 1.5 mm from the mouths. The drain registers its
read request per bank a cycle before stage B. A bank write has priority over a drain read to the same bank.
The arbitration compares U's decided write with the drain's registered request, B holds the winners, and a
losing read is asked again in the next cycle. The drain moves to the next slot only after a grant, and it
clears the bucket's bits only after the grant of its last slot, so no later run to that bucket can reach a
bank before the reads ahead of it. Runs that hit one bank back to back need no stall, because each bank takes
one access a cycle.

Each bank has a read register along its output pins, and the read word is registered once more at the pair's
mouth, in one 64-bit register per bank. Reads are issued only into a free read register, which the grant
reserves until the output takes the word from the mouth register. The read loop is six cycles with no added
credit:

=====  ====================================================
Cycle  Step
=====  ====================================================
g      grant
g+1    stage B
g+2    bank read
g+3    channel read register loaded at the end of the cycle
g+4    mouth register loaded at the end of the cycle
g+5    the output takes the word
g+6    next grant to that bank
=====  ====================================================

The link takes a word every eight core cycles, and a bank's next word is needed at the earliest eight cycles
after its last one was taken. The loop and the reads lost to writes on that bank must therefore fit in seven
cycles. One lost read fits, and a second would cost one idle beat, not a run. When the last slot is read, the
bucket's full and non-empty bits clear. The end-of-pattern sweep uses the same read path. The output
arbitration puts a waiting spilled run ahead of the next drained run at each word boundary.

The bitmap search, which finds the next full bucket, runs with both bitmaps. It takes the drain's pointer from
registers at its input, and the drain reads a registered pipeline-empty flag. Neither signal has to cross the
core in one cycle.

Egress
~~~~~~

Words cross from ``clk`` to ``clk_div2`` through a small synchronous buffer, since the two clocks come from
one source. The serializer sends the four beats from boundary registers on ``clk_div2``, and ``irq`` is
launched from a ``clk_div2`` register too. ``eg_clk`` is ``clk_div2`` with true polarity, taken from the leaf
net that clocks the ``eg_data`` registers nearest its pad and driven to the pad without a register, so the
host sees data that changed on one rising edge and samples it on the next. The divider register takes the
asynchronous reset of ``rst_n``, which makes ``clk_div2`` and everything behind it known from reset on.

Latency budget
~~~~~~~~~~~~~~

From the eviction that closes a run to its bank write the budget is nine core cycles without bank conflicts,
because the host's flush timeout assumes it. All nine are used.

======  ===============================================================================
Cycle   Stage
======  ===============================================================================
0       eviction register in the merge window
1, 2    descrambler
3       compressor
4 to 7  directory pipeline R, C, U and W, with the bank stage B beside W
8       the channel's access registers, the bank written at the closing edge of cycle 8
======  ===============================================================================

The compressor passes each run's age (cycles since the eviction that closed it) to the sorter as ``run_age``,
which only assertions read. For each bank write the sorter asserts that the age plus the cycles spent in the
sorter, up to the edge that writes the bank, is at most nine, unless the run waited with ``run_ready`` low.
The first bank write after reset prints ``FIGURE eviction_to_write_cycles`` with its count, which ``make
check-latency`` reads.

End of pattern to marker
~~~~~~~~~~~~~~~~~~~~~~~~

The interface bounds the time from beat 1 of an end-of-pattern record at the pins to the last beat of its
marker word by eight core cycles for each word sent after that record, which is what the link needs for it,
plus a fixed N. N adds up the steps that can leave the link idle, in core cycles with ``eg_ready`` high:

======  ===========================================================================================
Cycles  Step
======  ===========================================================================================
11      beat 1 captured, framed, written and published (three ``ing_clk`` cycles), then the pointer
        synchronizer, the pointer register and the two-cycle read into the skid buffer (seven)
254     up to 127 records ahead of it in the FIFO, at two cycles each, the read side's rate
26      the record enters the window, up to 24 entries are evicted one a cycle, and the flush token follows
24      one bank-conflict stall for each evicted run at most
10      the last run's nine cycles to its bank write, and the registered pipeline-empty flag
9       the sweep's first cycle, its first search (four), the fill read (three) and the read request
5       stage B, bank read, read register, mouth register and the output register (the read loop above)
4       the egress buffer, the serializer and the phase of ``eg_clk``
3       the last search, the finish state and the marker request, where the link has run dry
======  ===========================================================================================

That is 346, and the interface states 350. Ahead of the flush a bank conflict costs the window at most
one cycle a run, which the read side's second cycle per record absorbs. A longer stall comes from a full
spill queue, which empties only onto the link, so the link is then busy with words that the per-word term
already counts. The sweep needs k + 5 cycles for a bucket of k runs (search result, three fill
cycles, k reads and the clear), never more than the 8k cycles the link needs for its words, and the search
for the next non-empty bucket runs beside the reads and covers all 512 rows in four cycles, so the rows
between buckets cost nothing. On the bench's runs with ``eg_ready`` high, where the FIFO held few records
ahead of the end-of-pattern record, the marker's last beat came at most 59.2 core cycles after the per-word
term (bench of the RTL at commit e7004d9, with a monitor of the pins added for this count only).

Clocks and modes
----------------

All modes are written in one SDC source, ``constraints/ecr_chip.sdc``, which reads the mode's name from a
variable. The modes are ``func``, ``shift``, ``capture`` and ``mbist``. The clock and mode names are used by
the specification's limits and must not change.

==============================  ===========  ===========  ====================================================
SDC clock                       Modes        Period (ns)  Source
==============================  ===========  ===========  ====================================================
``clk``                         func, mbist  8.696        port ``clk``
``clk_div2``                    func, mbist  17.392       divide-by-two of ``clk``, on
                                                          ``u_core/u_clock_hub/u_mux_div2/u_cell/X``
``eg_clk``                      func, mbist  17.392       ``clk_div2`` forwarded to port ``eg_clk``
``ing_clk``                     func, mbist  10.000       port ``ing_clk``
``spi_sclk``                    func, mbist  40.000       port ``spi_sclk``
``scan_clk0`` to ``scan_clk3``  shift        20.000       ports ``clk``, ``spi_sclk``, ``spi_cs_n`` and
                                                          ``spi_mosi``, rising at 0, 5, 10 and 15 ns
``scan_clk0`` to ``scan_clk3``  capture      8.696        the same ports, all rising at 0
==============================  ===========  ===========  ====================================================

All clocks have 250 ps of setup and 50 ps of hold uncertainty in all modes, with 5% OCV derates on cells and
nets. ``ing_clk`` and ``spi_sclk`` are asynchronous to ``clk``, and each path between them is bounded by 8.0
ns (17.392 ns from ``ing_clk`` in MBIST, where nothing reads what the ingress registers take) with hold left
to the synchronizers. ``clk_div2`` is synchronous to ``clk``. The generated clock is created on the divider's
root mux rather than on the divider register, because the tree builder fails on a clock created on a register
output.

Test groups and root muxes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The core's flip-flops fall into four test groups, each clocked from one test clock pin. The clock hub
``ecr_clock_hub`` holds one root mux for each clock of a group (the wrapper ``ecr_clock_mux`` around
``sg13g2_mux2_2``). Its select is the decoded scan mode, which is static during a test, and shift and capture
use the same pins. The constraints disable the arc of each mux's unselected input, since the timer would
otherwise pass a clock through both.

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
     - directory pipeline, bank stage B with both pair copies, bank channels (access and read registers),
       MBIST pair stages
     - 1,805
     - ``spi_cs_n``
     - ``u_mux_g2`` (``clk``)
   * - 3
     - mouth read registers, drain, spill queue, output arbitration, egress
     - 1,550
     - ``spi_mosi``
     - ``u_mux_g3`` (``clk``), ``u_mux_div2`` (divider register ``div2_q``, ``clk_g3`` in scan)

The flip-flops are counted on the synthesized netlist, each traced through buffers and clock gates to its root
mux as the scan stitching does, with the divider register left out. The mean is 1,764, and the counts must
stay within 15% of it (group 3 is furthest, at 12.1% below). A placed netlist can hold one flop fewer in group
0 than synthesis counts.

The split follows the data paths as far as the counts allow. A path between two groups carries more in capture
than a path inside one group (see "Test timing" below), so units that exchange data in one cycle share a
group. The FIFO read side sits with the merge window because its read data feeds the window in the same cycle.
The write side sits in group 1, and its pointer reaches group 0 only through the read side's synchronizers.
``u_mux_ing`` takes ``clk_g1`` as its second input, so the ingress write side gets the group 1 test clock in
scan and the core clock in MBIST, where the FIFO's port A must run on the core clock. The search sits with the
bitmaps in group 1 and the drain stays in group 3. The search's inputs and result therefore cross the
boundary, and its two gate enables come from drain registers.

The divider register ``div2_q`` is clocked from the ``clk_g3`` tree and is the one register left out of the
scan chains. It is clocked early on purpose, by what the divider, its buffer, the mux and the small tree below
the mux add (about 1.2 ns at the slow corner), so that the egress registers land near the ``clk`` registers
that feed them. The tree stage looks for a tap on the group 3 tree within 400 um that does so. Such a register
cannot sit near its group's mean, and sign-off's bar for a register that a pad reaches is 0.6 ns from its test
clock's mean in shift. In scan mode the divider is therefore held in reset, and the scan stitching ties its
scan enable low. No pad path ends at it. Its output then reaches only the unselected input of ``u_mux_div2``,
and the divider and the functional leg of the mux are left to the functional netlist simulation. The divider
sits with ``u_mux_div2`` and a buffer that drives only the mux among the egress registers.

In scan the mux's second input takes ``clk_g3``, tapped at the point that lands the egress registers on the
group 3 mean through the mux and its tree alone, so the egress registers stay one branch of group 3 rather
than a second root on the ``spi_mosi`` pad. The ingress mux at the west edge takes its scan and MBIST input
from the group 1 tree in the same way, and the SPI mux sits at the hub with its scan input on the ``spi_sclk``
trunk and delay after it until its registers come within 0.1 ns of group 1. Taps leave through a buffer beside
the tapped net's driver. A bare tap wire of about 1 mm on the group 1 mux output once slowed that mux by 0.8
ns.

Clock gating
~~~~~~~~~~~~

Idle power decides the gating. Because the ingress is quiet for long stretches between patterns, gates sit
near the root where they stop the most registers. Each unit drives its datapath registers through
``ecr_clock_gate`` (``sg13g2_slgcp_1``), with its enable registered one cycle ahead from the unit's valid bits
and its test enable on ``scan_en``. The gated registers are the merge window, the descrambler and compressor,
the directory pipeline, each bank's write and read registers, the drain and spill queue, and the egress.
Valid-driven gates also cover the pointers, counters, state machines, the ingress capture registers (enabled
by ``ing_valid``) and the MBIST controller (enabled in MBIST mode only). The pipeline's valid bits, the FIFO
pointer synchronizers and other synchronizers, the egress boundary registers and the SPI stay on the free
group clock. The SPI's clock is stopped between transfers anyway.

Each strip pair has one pair gate on ``clk_g2`` at the clock hub. It drives the pair's SRAM clock pins and
both sides of its four channels, access and read. Its enable is a register on ``clk_g2`` that loads from stage
C's and U's valid bits, the drain's busy-soon flag and the pair's stage B strobes. A run in C in cycle 5
therefore opens the gate for the edges that end cycles 6, 7 and 8: the one that loads the channel gates'
enables, the one that loads the access registers and the bank write. A read strobe in stage B keeps the enable
up for one more cycle, which covers the edge that raises the read enable and the one that loads the read
register. The enable resets to open and stays open in MBIST mode (``test_mode`` = 10), so the banks' hold
synchronizers see each edge around ``BIST_EN``. The testbench asserts in all runs that no access, bank
request, channel gate enable or arriving read word falls in a cycle with its pair gate closed. An idle pair's
clock wire down the strip then stays still.

The pin monitor build of the testbench counts the output pulses of each gate cell. No gate may pulse while the
chip idles, and after the march only the MBIST controller's gate and the two pair gates may pulse, because
MBIST mode holds them open. For a single run that the sweep reads back, each channel's access registers take
one edge for the run in U, which may write any bank, and one for each read of their bank, and its read
register one for each read.

Resets
------

``rst_n`` is asserted asynchronously and released through two-flop synchronizers (``ecr_reset_sync``) in the
``clk`` and ``ing_clk`` domains. The ``clk_div2`` domain is released from the core's synchronizer. The SPI
domain cannot wait for ``spi_sclk`` edges, because a host toggles ``spi_sclk`` only during a transfer and the
first transfer must be whole. Its release is taken from the ``clk`` synchronizer, and its bit counter is held
in reset while ``spi_cs_n`` is high. In scan mode the synchronizers are bypassed and ``rst_n`` drives all
resets directly.

==================  ===================================================================================
Reset net           Logic
==================  ===================================================================================
``rst_core_n``      FIFO read control, merge window, descrambler, compressor, sorter, clock side of the
                    egress, MBIST
``rst_ing_n``       ingress framing, ``DROPPED``, ``HALF_DROPPED`` and the drop flag
``rst_div2_n``      egress serializer and ``irq`` register
``rst_spi_n``       SPI, registers, ``SPILLED``, ``PATTERNS``, the core snapshot and the read side of the
                    FIFO pointer handshake
``rst_ing_base_n``  drop flag clear, the ingress snapshot and the write side of the pointer handshake
==================  ===================================================================================

Only registers whose value the interface gives after a reset take the reset: valid bits, pointers, counters,
state machines, configuration and status. Data words (merge window entries, pipeline words, bank access and
read data, spill queue storage, the serializer word) take none, because a reset valid bit always says whether
they hold anything. The core reset leaves its synchronizer at the clock hub as a buffered tree of
``sg13g2_buf_8``, which the constraints time for recovery and removal like any other path from ``clk``.

The ``CTRL`` register's core and ingress bits are requests into the first stage of the ``clk`` and
``ing_clk`` synchronizers, so a CTRL reset is asserted as well as released on its domain's clock, two
edges after the SPI edge that writes the bit. Registers of that clock outside the reset (``SPILLED``,
``PATTERNS``, the snapshots, the drop and half-drop counting) then see the reset's nets change only just
after an edge, as timed paths, never at an arbitrary point of their cycle.

Either reset also resets both FIFO pointers. Each pointer is published in Gray code and read through the
other side's synchronizer, so it may only jump to 0 while the other side holds that synchronizer in reset.
The ingress unit orders this with a four-phase handshake:

#. The read side holds a grant on ``clk``. It drops the grant, and stops reading, while the core reset is
   asserted or the ingress reset bit is seen on ``clk``. The grant drops only after the write side has
   acknowledged the previous one.
#. The write side follows the grant on ``ing_clk``. Without it the write side stops framing, clears its
   pointer and drops its acknowledge. An ingress reset stops the framing at once, but the pointer waits
   for the grant to drop.
#. The read side clears its pointer once the acknowledge is gone, and raises the grant again when neither
   reset is wanted.
#. The read side runs again on the edge after the grant rises, and the write side follows when it sees the
   grant, so no record is taken while either side is in reset.

The handshake flops take the pad reset alone (``rst_spi_n`` on ``clk``, ``rst_ing_base_n`` on
``ing_clk``), because they carry the sequence through either domain reset. A pad reset clears both
pointers at once and raises the grant on the first ``clk`` edge after its release. In scan mode every
reset net of the FIFO is ``rst_n``. Without the pointer reset, a core reset alone in mid-traffic would
leave the read pointer at 0 with the write pointer at, say, 300, and replay 300 stale beats.

In func and mbist the constraints bound the path from the ``rst_n`` pin to each asynchronous reset pin by
8.0 ns, within one core period, so that the assertion reaches all registers within a cycle. The assertion
also reaches data pins through the reset-to-output arcs of the registers it clears. Those registers are in
reset at the time, so such a path is bounded by two core periods (17.392 ns), well inside the 100 ns that
the interface requires of a reset pulse. In shift and capture ``rst_n`` drives the reset pins directly,
and the tester changes it only in a cycle with no clock pulse, 2 to 3 ns into it, as ``scan_en``. The
constraints give it that input delay against ``scan_clk0``, check recovery against the next pulse of each
group and removal against the last pulse of each group before the quiet cycle. The scan shift simulation
asserts the same window on every change of ``rst_n``, and ``make check-scan-reset`` shows that every group's
clock times both checks.

The assertions in the RTL run only while their module's reset is released and after the reset's first falling
edge, which a flag in simulation records, because nothing defines the state before the first reset.

Memories
--------

==========================  ===================================  =============  ==============================
Instance                    Macro                                Size (um)      Use and clock
==========================  ===================================  =============  ==============================
``u_fifo``                  ``RM_IHPSG13_2P_256x32_c2_bm_bist``  702.8 x 137.0  ingress FIFO, port A written
                                                                                on ``ing_clk`` (``clk`` in
                                                                                MBIST), port B read on ``clk``
``u_dir``                   ``RM_IHPSG13_2P_512x16_c2_bm_bist``  402.6 x 219.8  bucket directory, port A
                                                                                writes and port B reads, both
                                                                                on ``clk``
``u_bank0`` to ``u_bank7``  ``RM_IHPSG13_1P_512x64_c2_bm_bist``  784.5 x 191.3  bucket store on ``clk``
==========================  ===================================  =============  ==============================

Each macro sits behind a wrapper in ``ecr_core`` that ties ``A_DLY`` and ``B_DLY`` to 1 and the bit masks to
all ones. Each port's ``CLK`` and ``BIST_CLK`` come from one net, because the Liberty times ``DOUT`` from
``CLK`` only. The datasheet forbids an access in the cycle on either side of a ``BIST_EN`` change, so the
wrapper holds the functional ``MEN`` low for two cycles around it, with the hold request synchronized into the
port's clock (one hold synchronizer per bank, kept through synthesis). Read data appears after the edge that
samples the address. Each SRAM output is captured in a register placed along the macro's output pins, with at
most one 2:1 mux in front of it (see "SRAM read paths" below for the reason).

MBIST
~~~~~

The MBIST controller ``ecr_mbist`` sits near the centre and runs March C- on each macro, one port after
another. Each memory has a BIST stage beside its pins, which registers the controller's enable, access and
data for its macro. The long wires from the controller thus get a whole cycle. A bank's output drives only its
read register in the channel, which also captures the BIST reads, and a compare beside it reads that register
a cycle later into a sticky fail bit of the port. A compare on the raw macro output would not fit in the 1.3
ns that the access leaves. The FIFO and the directory capture their outputs in their wrappers and compare them
there.

The controller's outputs leave registers, and each strip pair's four banks take them through one more register
stage at the pair's mouth (``u_mbist_north``, ``u_mbist_south``), whose fail bits return through a register
there as well. That stage's clock gate opens with ``bist_hold`` and closes one edge after it falls, which
stops the stage in functional mode. The FIFO and the directory, close to the controller, take its registers
directly and see each access a cycle before the banks. The controller counts the added cycles before it lowers
``BIST_EN``.

Test
----

Scan flops are swapped in after the floorplan and stitched by location after global placement
(``flow/scan_stitch.tcl``). There are eight chains, two for each group, and a chain never leaves its group.
Chain i runs from ``ing_data[i]`` to ``eg_data[i]`` in group i/2. Where a chain crosses between clock branches
of one group a lockup latch (``sg13g2_dllrq_1``) is placed beside the register that feeds it, because it takes
that register's clock, and no chain ends on the first stage of a synchronizer.

A chain is ordered region by region, so that no scan link crosses a strip. The south channel, the central band
and the north channel each continue into a stretch of the east column, and a group's chain visits them in turn
from south to north, in 60 um columns within each. A region is run out west along its lower half and back east
along its upper half. Regions then join only in the east column, and the turn at a region's west end stays
inside that region.

Test timing
~~~~~~~~~~~

In shift the tester staggers the four test clocks by a quarter of the 20 ns period to spread the shift
current. In capture it pulses them together at 115 MHz, and any difference between the four pins is hold skew
between groups. The four pads are therefore adjacent, and each drives a trunk of its own to its mux at the
hub, with the same number of buffers on each. The SPI logic takes ``spi_sclk``, ``spi_cs_n`` and ``spi_mosi``
through a separate buffer at the pad, which keeps data loads off the trunks. In scan mode neither ``spi_cs_n``
nor ``spi_mosi`` reaches a data input. The SPI's frame reset takes the chip reset alone and a constant 0
replaces ``spi_mosi`` at the shifter, the command and the write data. By case analysis no path runs from a
test clock pad to a data pin in shift or capture (``make check-test-clocks`` on the synthesized netlist).

The tester's skew between the test clock pins is at most 200 ps in capture. The capture constraints add it to
the uncertainty of each path between two groups (0.45 ns for setup and 0.25 ns for hold), while a path inside
one group keeps the plain 0.25 and 0.05 ns, because its launch and capture edges come from the same pin. After
the trunks the four groups share no clock path, and the 5% derates also act on the whole insertion delay at
both ends of a path between groups. At the 5.5 ns of insertion that the tree reaches at the slow corner this
is about 0.55 ns, and a path between two groups needs about 0.75 ns more slack in capture than the same path
inside one group. Capture also times at 8.696 ns the paths that are asynchronous or slower in func, such as
the ingress pointers, the SPI registers and the ``clk_div2`` logic. A group boundary is therefore judged by
the capture slack of each path on global route at sign-off's RC, which must reach the global route setup
margin (0.45 ns), and not by its func slack. ``make group-paths`` lists the paths between groups by start and
end unit with their capture setup and hold slack at both corners.

The tester drives each input 6 to 7 ns after the rising edge of the test clock of the group that takes it, in
shift and in capture alike. That is past the insertion delay of each group's tree. No input then needs hold
cells, which would also slow its functional path. ``scan_en`` changes only in a tester cycle with no shift
pulse, 2 to 3 ns after the start of that cycle, before the first capture pulse and after the last one. It then
has a whole shift period to reach its 7,000 or so scan enable pins before the next group 0 edge, and its hold
is against the last pulse before the quiet cycle. In shift the tester strobes each output 2 ns before the next
rising edge of its group's clock. It strobes no output in the capture cycle. After the capture pulse it
returns to shift and reads what the capture left in the chains. The capture mode therefore times no output
path, and ``eg_clk``, which only forwards ``scan_clk3`` in scan mode, is not strobed at all.

``scan_en`` is left free in shift with its input delay, so the shift-to-capture turn is timed, and the scan
shift simulation flags any change of ``scan_en`` within 5 ns after a pulse or 17 ns before one. Between two
groups a shift path is used only at that turn, and the tester leaves one idle shift period before the first
capture pulse. Such a path therefore gets two shift periods in shift, and its real limit is the capture
period, which the capture mode times.

Floorplan
---------

Die and pad ring
~~~~~~~~~~~~~~~~

The pads set the die. The ring holds 81 pads, inputs on ``sg13g2_IOPadIn`` and outputs on
``sg13g2_IOPadOut16mA``, with the supply pads spread evenly between the signal pads of each edge.

=====  ============  ====  ===================================================================================
Edge   Supply pads   Pads  Signal pads
=====  ============  ====  ===================================================================================
west   4             38    ``ing_data[31:0]``, with ``ing_clk`` and ``ing_valid`` in the middle of the bus
east   4             23    ``eg_data[15:0]``, with ``eg_clk``, ``eg_valid`` and ``eg_ready`` in the middle of
                           the bus
south  4, west half  14    east half: ``rst_n``, ``test_mode[1:0]``, ``scan_en``, ``clk``, ``spi_sclk``,
                           ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``
north  6             6     none
=====  ============  ====  ===================================================================================

An edge carries one pad of each supply kind (IOVDD, VDD, VSS, IOVSS), and the north edge a second VDD and VSS
pair. The four test clock pads (``clk``, ``spi_sclk``, ``spi_cs_n`` and ``spi_mosi``) sit side by side so that
their trunks to the hub can be matched. The west edge is the longest row. With 80 um pads, 180 um corners and
140 um from a corner to the die edge (the 70 um bond pad and 70 um to the seal ring), it needs 38 x 80 + 2 x
180 + 2 x 140 = 3,680 um. The die is 3,760 um square (``DIE_AREA``), the specification's outline of 14.14 mm2,
and the west row gets 80 um of I/O filler and its pads sit at an 82 um pitch.

Core box
~~~~~~~~

The core box is set by 53% utilization of cells and macros. The macros cover 1.386 mm2 (eight banks at 0.150
mm2, the FIFO at 0.096 mm2 and the directory at 0.088 mm2). The cells with scan were planned at 0.62 mm2 after
synthesis and 0.72 mm2 after the clock tree and repair. With the larger figure the core needs (1.386 + 0.72) /
0.53 = 3.97 mm2, about 2.0 mm square. ``CORE_AREA`` is 2,000.16 x 1,999.62 um at (880.32, 880.74), snapped to
the rows (4.00 mm2, inside the specification's 4,000,000 um2). The pad ring's inner edge lies 320 um from the
die edge, which leaves (3,760 - 640 - 2,000) / 2 = 560 um on each side between the pads and the core for I/O
and supply routing. Repair buffers on pad nets land in that gap, where there are no rows. The legalizer may
therefore move a cell up to 700 um (``DETAIL_PLACEMENT_ARGS``).

``make check-floorplan`` holds the utilization within 4 points of 53%, since the tree and repair add about 2.5
points to a placed design.

Bank strips
~~~~~~~~~~~

The banks form two strip pairs against the north and south core edges. Each pair is two rows of two banks
whose pin edges face one channel of 150 um between them. A pair is then 2 x 191.3 + 150 = 532.6 um tall. An
outer row is 2 x 784.5 + 10 = 1,579 um wide, and an inner row, with its 60 um slot, 1,629 um.

========================  =============  =====================================================================
Macros                    Orientation    Place
========================  =============  =====================================================================
``u_bank0``, ``u_bank1``  R0, pins down  against the north core edge
``u_bank2``, ``u_bank3``  MX, pins up    below them, across the north channel
``u_bank6``, ``u_bank7``  R0, pins down  above the south pair's channel
``u_bank4``, ``u_bank5``  MX, pins up    against the south core edge
``u_fifo``                R0             west end of the central band, against the backs of ``u_bank2`` and
                                         ``u_bank3``
``u_dir``                 R0             east end of the central band, level with the channel mouths
========================  =============  =====================================================================

The strips start at the west core edge and end 421 um short of the east edge at the outer rows and 371 um
short at the inner rows, and each channel opens into an east column. The central band between the pairs is
about 2,000 - 2 x 532.6 = 935 um tall and holds the logic in data-flow order from west to east: the FIFO
macro, the merge window, the descrambler and compressor, then the directory macro and its pipeline near the
channel mouths. The merge comparators sit here beside the strips, because Metal1 to Metal4 are blocked over
the macros. The east column holds bank stage B and the drain's read request registers, the drain, the spill
queue, the divider and the egress, facing the egress pads. The SPI and test logic sit at its south end, next
to the south pads, and the clock hub with the core reset synchronizer sits at the centre of the core.

The two inner rows (``u_bank2`` and ``u_bank3``, ``u_bank6`` and ``u_bank7``) leave a 60 um slot between their
banks, the only way between the central band and a channel other than the east mouths. The clock, reset,
scan-enable and MBIST nets of a channel cross there. The outer rows keep a 10 um gap, since nothing lies
beyond the core edge.

No macro is rotated. The macros have their signal pins on the bottom edge and their supply pins on Metal4
running north and south. R0 and MX keep those pins under the horizontal Metal5 straps. A macro turned by 90
degrees would put its supply pins parallel to the straps, and they would never connect. Each macro gets a hard
10 um keep-out, the rows are cut with the same halo, and the bank channels get soft blockages, which keep
global placement out but let repair buffers and legalization in.

Channel and mouth fences
~~~~~~~~~~~~~~~~~~~~~~~~

With about 1.3 ns left on a bank's read path after the access, its channel logic (access and read registers,
BIST stage and compare) must sit within reach of the macro pins. Global placement cannot be held there by
regions set before it. After global placement the flow therefore moves the channel cells into a strip along
the pin edge and fences them there for legalization (``flow/bank_channels.tcl``). Gates whose output drives
only one channel join it. Registers never do, because the per-bank request registers of the sorter and the
drain drive a single channel too and must stay in the east column.

=====  ================================  =====================================================================
Fence  Setting                           Contents and size
=====  ================================  =====================================================================
band   ``CHANNEL_BAND_DEPTH`` = 30       the first 8 rows (30.2 um) in front of a bank's pins, with only its
                                         64 read registers and their clock gate, on alternate rows straight in
                                         front of their ``DOUT`` pins
strip  ``CHANNEL_STRIP_DENSITY`` = 0.30  the rest of the channel logic, behind the band, deep enough for the
                                         cells at 30%
mouth  ``PAIR_MOUTH_DENSITY`` = 0.35     stage B's pair copies, the second read stage and the MBIST pair
                                         stage, at the channel's east end across the east column
=====  ================================  =====================================================================

A channel is 130 um between the keep-outs, and two facing strips get at most 65 um (17 rows) each. The
crossbar's pins take most Metal2 and Metal3 tracks in the band next to the keep-out, which is why the band is
kept near 30%. The legalizer treats a partial placement blockage as a full one and empties it. The band is
therefore a separate fence that the flow fills. Cells are dealt out over the strips and mouths in their placed
order, since a fence would clamp them onto its edges. The detailed placement improver's reach is one site and
one row (``DPO_MAX_DISPLACEMENT``), because at its default reach of five rows it pulled the fenced cells back
onto the pins. The FIFO and directory wrappers get the same treatment along their pin edges.

``make check-floorplan`` checks the band at most 35% in bins of 50 um along the pins and 10 um deep, and the
strips and mouths at most 50% in bins of 50 um.

Routing layers
~~~~~~~~~~~~~~

Signals route on Metal2 to TopMetal1. TopMetal1 runs north and south over the strips, where Metal1 to Metal4
are blocked. A net between a channel and the central band can then cross a strip between the grid stripes. The
bank crossbar uses the channels and Metal5 above the banks. TopMetal1 and TopMetal2 carry the core ring and
the grid.

Metal1 to Metal5 get tracks on the cells' grid (0.48 um in x and 0.42 um in y), since the kit's tracks miss
the site pitch on the vertical layers. The kit's TopMetal1 pitch of 2.28 um is below its width and spacing
(1.64 + 1.64 um). Its tracks are therefore 3.28 um apart, which leaves about nine between two grid stripes.
TopMetal2 tracks are 4.0 um apart.

Global routing keeps a reserve of 0.3 on Metal2, 0.15 on Metal3 and Metal4 and none on Metal5, whose
horizontal tracks carry the crossbar. The pair mouths and the channel fences get a further cut, sized to the
gcell fill at which detailed routing started to leave shorts there (about 0.7 of the tracks in the mouths, 0.8
on Metal2 and 0.9 on Metal3 in the channel fences):

===============================  ======  ======
Region                           Metal2  Metal3
===============================  ======  ======
pair mouths                      0.45    0.35
channel fences (band and strip)  0.3     0.12
===============================  ======  ======

Power grid
----------

The core ring runs on TopMetal1 and TopMetal2, 10 um wide with 5 um spacing and 12 um from the core, and each
core supply pad feeds it on TopMetal2. The spacing is the kit's rule TM2.bR: 5.0 um beside a TopMetal2 line
wider than 5.0 um over a run of more than 50 um. The kit's deck runs that rule as a separation between
TopMetal2 and its own wide part, which overlap, and flags nothing even for two 10 um lines 4 um apart, so
sign-off also runs the project's deck ``signoff/rules/topmetal2.drc`` for it. The grid has Metal1 rails
(0.44 um) along the rows and 4 um stripes on TopMetal1 and TopMetal2 at a 75.6 um pitch, joined by vias
from Metal1 to TopMetal1 and from TopMetal1 to TopMetal2. The SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!``
pins run north and south on Metal4, so horizontal Metal5 straps (2 um wide at a 30 um pitch) cross them
and reach up to TopMetal1. The strap pitch stays wide because the crossbar also uses Metal5 over the banks. The IR budget is derived under "Power" below.

Clock tree
----------

The clock hub sits at the centre of the core with the group muxes, the root gates (the two pair gates among
them) and the core reset synchronizer. From the centre each branch reaches its channel through a slot or the
band, and no branch has to run round the strips through the east mouths. The ingress root stays beside its
pads at the west edge, because its registers take data from the west pads against ``ing_clk`` at its pin. Each
test clock pad drives a trunk of ``sg13g2_buf_16`` of its own, north through the east column and west to the
hub, with the same number of buffers on each trunk so that the four groups see the same pad-to-mux delay in
capture.

The tree stage (``flow/cts_build.tcl``) runs ``clock_tree_synthesis`` with sink clusters of eight, the cells'
fanout limit, and a buffer every 200 um, which keeps the branches from the hub to about seven levels (100 um
gave up to 5.5 ns of insertion). The tree builder works with ``sg13g2_buf_16`` throughout. The stage then does
the following:

- splits clock nets over eight loads with ``sg13g2_buf_4`` (``flow/cts_fanout.tcl``),
- sizes each tree buffer to its loads, feeds the root gates from buffers at the hub and balances each
  branch so that its registers lie within 0.3 ns of the latest of their clock, with the balance delay high
  in the tree (``flow/cts_balance.tcl``), leaving the tree builder's dummy loads at their size because their
  slew reads as 0,
- makes each buffer of the core reset tree an ``sg13g2_buf_8``, because the resizer builds that tree from
  ``sg13g2_buf_1`` in up to nine levels,
- brings each clock buffer whose fenced registers lie in one bank or one mouth into that fence (the bank's
  strip for a band or a strip), at the middle of its registers and with the dummy loads on its net
  (``flow/cts_fences.tcl``).

The repair steps of ``REPAIR_STEPS`` in ``flow/backend.mk`` follow, one session each on placement estimates.
The divider, egress and ingress taps are placed first, in a session of the slow corner alone, because with
both corners loaded the timer read the divider's output slew as 0.85 ns where one corner gives 0.11 ns. The
group means are then brought together, in func by a chain of ``sg13g2_buf_2`` after the mux of each early
group until the means lie within 0.06 ns of the latest, and in capture, where each group takes its pad. Setup
is repaired at the slow corner in func, capture and shift (shift times the ``scan_en`` and scan-mode reset
trees, which func holds constant). Hold is repaired in each mode with both corners loaded, so that hold cells
keep off paths whose setup the slow corner needs. Those sessions leave out the divided clock's hold checks,
which a fast-corner session takes alone (``flow/divided_hold.tcl``), because with both corners loaded the
timer gives ``clk_div2`` the slow latency up to its divider at the fast corner too. Paths between a pad and a
register get delay cells where the repair leaves a hold miss (``flow/cts_port_hold.tcl``). After a last pass
in each mode the capture means are balanced a second time, chains of four or more rebuffer cells are taken out
(``flow/cts_unchain.tcl``), the cells are sized, nets over eight loads are split again, each
``sg13g2_buf_2`` that drives a long register clock leaf is stepped up (below), and the last step makes each
cell that drives a clock net FIRM (``flow/cts_hold_cells.tcl``). Later legalizations then work around the
tree. Without that step the global route sessions once moved a bank clock's leaf buffer 250 um, and the BIST
compare below it ended 1.24 ns behind its clock's mean once routed.

The leaf step (``flow/cts_leaves.tcl``) looks at each net with a register clock pin whose driver is an
``sg13g2_buf_2``. When the pins of the net span more than 200 um (half-perimeter of the placed pins), the
driver becomes an ``sg13g2_buf_4``, and an ``sg13g2_buf_8`` when its loads still see more than the tree's 180
ps at the slow corner on the placement estimate. The step runs after the last legalization of the
repair steps, since those stretch a few bank channel leaves, and the stage fails when a long leaf is left on
an ``sg13g2_buf_2``. The legalizations of the global route sessions stretch the leaves of the crowded
channels much further while the drivers stay FIRM. In the release 1.3 run, leaves of banks 5 and 7 that
spanned 68 to 209 um on the tree spanned 221 to 460 um after the design session, the first hold session took
a leaf of bank 1 from 139 to 329 um, and the route gate found 15 such leaves, whose pins made up all 36 clock
pins over 150 ps at the typical corner (worst 0.241 ns). Every global route session that legalizes therefore
runs the same step after its legalization, with each stepped driver freed for its own legalization and held
again.

Sign-off judges the tree on three bars: each register within 0.4 ns of its clock's mean at every corner, each
port register within 3% of the period of its clock's mean, and clock-pin slew at most 150 ps at the typical
corner. The insertion delay was planned at about 3 ns. The trunks alone take about 2 ns from the pads to the
hub, and the tree reaches 5.5 ns at the slow corner, which the derate figure under "Test timing" uses.

Back-end flow
-------------

The flow runs OpenROAD-flow-scripts with the project's settings and hooks under ``flow/``. The stages are make
targets, and each one writes its database. A stage is judged by the content of its inputs rather than by file
dates (``flow/stamps.tcl``), and a fresh checkout reuses what its build folder holds.

==============  ==================  ===================  =====================================================
Stage           Target              Database             Work
==============  ==================  ===================  =====================================================
synthesis       ``make synth``      ``1_synth``          Yosys with the slang front end
floorplan       ``make floorplan``  ``2_floorplan``      pad ring, tracks, macros, rows, grid, scan flops, ABC
                                                         buffers removed
placement       ``make place``      ``3_place``          global placement, fences, hub, chains, repair
clock tree      ``make cts``        ``4_cts``            tree and its repair steps
global route    ``make route``      ``5_1_grt``          repair sessions and the route gate
detailed route  ``make route``      ``5_route``          first pass, antenna rounds, fill cells
final report    ``make finish``     ``6_final``          extraction
ECO             ``make eco``        ``eco/6_final``      timing ECO in rounds
GDS             ``make gds``        ``eco/6_final.gds``  seal ring and fill
sign-off        ``make signoff``                         the whole flow, then ``signoff run`` beside the views
                                                         and checks, then the hand-off
==============  ==================  ===================  =====================================================

Synthesis and placement
~~~~~~~~~~~~~~~~~~~~~~~

ABC runs ORFS's area script without wire loads (``flow/abc.script``, put in place by ``flow/synth.tcl``). With
wire loads, ABC takes the Liberty's model from the mapped area, and a design near a step of that table
(190,512 um2, from "30k" to "50k") gains or loses thousands of buffers for a small change in the logic. The
floorplan removes every buffer ABC adds (``REMOVE_ABC_BUFFERS``), and the cell count after synthesis follows
the logic.

Global placement is routability-driven and not timing-driven, at a density of 0.45. The hook after it
(``flow/global_place_post.tcl``) places the pair mouths, the clock hub, the egress divider and the memory-side
logic in their fences and then stitches the chains by location. The repair at placement lifts the case
analysis of ``scan_en`` and ``test_mode``, because ``repair_design`` skips a constant net and would leave all
scan flops on one pad net. Setup is repaired once the cells are legal, since the fanout trees that
``repair_design`` builds at placement are strings of ``sg13g2_buf_1``.

Timing views
~~~~~~~~~~~~

The flow times the slow and fast corners (``CORNERS``). Sign-off extracts once at nominal RC and reads the
capacitance 12% higher at the slow corner and 12% lower at the fast one (``*C_UNIT`` of its SPEF files). Every
flow session that times or repairs takes the platform's nominal layer RC and scales it by corner the same way
(``flow/corner_rc.tcl``), so that setup and hold alike see the corner's wires. Two layers differ from the
platform's RC file:

- Metal5 capacitance is 2.6 times the platform's. Metal5 carries the bank crossbar at full pitch, so
  nearly every Metal5 wire has neighbours on both sides. A fit of the extracted capacitance on the routed
  length per layer over 12,974 routed nets gave 0.221 fF/um on Metal5 against the platform's 0.086, while
  Metal2 to Metal4 came within 20%. On release 1.2 the factor puts the median estimate of Metal5-heavy nets
  within 4% of the extraction.
- TopMetal1, which the platform's file leaves out, takes the tech LEF's values (0.0128 ohm and 0.111 fF
  per um over its 1.64 um width).

Global route
~~~~~~~~~~~~

Placement estimates run each net straight, while a net between the central band and a channel goes through a
slot or round the strips. Timing is therefore repaired again on the global route's parasitics in a chain of
sessions (``GRT_REPAIR_STEPS`` in ``flow/grt.mk``, one ``flow/grt_repair_mode.tcl`` session each). The flow's
own repair in the global route step works in func only, and hold is left to the sessions.

========  ==================================  ================================================================
Steps     Sessions                            Work
========  ==================================  ================================================================
1         design, slow                        slew and capacitance to the repair target (below)
2 to 6    setup in func, mbist, capture,      setup with ``GRT_SETUP_MARGIN``, each session routing the whole
          func and capture at the slow        design, the last one routing the clock nets for the last time
          corner
7         clock antenna                       diodes on the final clock routes (and on any signal net over the
                                              ratio)
8 to 19   four tables, then hold in each      hold with ``GRT_HOLD_MARGIN`` under the four-mode setup guard,
          mode at the slow corner and then    output hold at the pads, then the electrical repair again, so
          at the fast corner                  that no hold cell is left driving a long wire
20        antenna                             diodes on the signal nets that the hold cells changed
21 to 32  four tables and eight hold          hold on any endpoint that the diodes reopened
          sessions again
========  ==================================  ================================================================

Slew and capacitance go first, because buffers that ``repair_design`` put on the drain's search select after
the setup pass once cost that path 1.1 ns. From step 7 on, each session reads the route that the one before
wrote (``5_1_grt.segs``) and routes again only the nets it changes. The clock diodes and the hold paths thus
keep the clock routes they were repaired on, and a full route in each hold session would undo the antenna pass
(536 to 565 nets over the ratio after each hold session, against none). Hold comes after setup for the same
reason. A setup session after the hold sessions, with its full route, once took a repaired BIST compare back
to -0.197 ns. Each hold session loads one mode and one corner, as sign-off does, and the divided clock needs
no separate session here. The antenna repair cannot be kept off a net (a dont_touch net stops it). Step 7
therefore takes all nets, and step 20 finds a clock net over the ratio only where a hold session routed one
again, which it reports. Hold cells stay where ``repair_timing`` puts them unless ``HOLD_CELLS_TO_LOADS`` is
1, because a cell moved onto its loads drives less wire than it was timed with. Each session legalizes only
its own new and resized cells, with every other cell locked, as the ECO does (``flow/new_cells.tcl``). A new
cell whose loads all lie in one fence, and which repair placed within 30 um of it, joins that fence where it
is. With every cell free, the design session's legalizer pushed cells of the north and south channels out of
their crowded middle rows across banks 3 and 7. Their nets then came down into the channel through the bank's
pin band, where detailed routing stalled (``runs/release-1.5.rst``). The floorplan check's ``channel_cells``
item fails on such a cell. Each design, setup and hold
session runs the tree's clock leaf step after its legalization (under "Clock tree"), and a leaf driver it
steps up is routed with the session's other changed nets.

Electrical repair
~~~~~~~~~~~~~~~~~

With no maximum transition in the constraints, ``repair_design`` would work to Liberty's 2.507 ns. The repair
sessions at global route and in the ECO hold core data nets to 1.0 ns at their corner instead
(``ecr_slew_target`` in ``flow/repair_target.tcl``, derived under "Repair slew target" below), and no repair
inserts ``sg13g2_buf_1``. Pad nets keep Liberty's limits. They are dont_touch during the pass at the target
and repaired to Liberty's limits after it. The limit is set in the sessions and not in the SDC, so sign-off's
electrical bar stays Liberty's (2.507 ns at the slow corner). The session reports and the route gate count the
core data pins above the target.

Hold guard
~~~~~~~~~~

A hold session loads one mode's constraints, and ``repair_timing`` guards only that mode's setup, and a
session at the fast corner alone guards none that matters. A hold cell on ``clk_div2`` logic passes func's
17.392 ns and can still break capture, which times that logic at 8.696 ns, and the ingress pointers have no
func setup check at all. Each mode's setup is therefore timed at the slow corner and written as a table of
endpoints and cell outputs with less than 3 ns (``flow/setup_table.tcl``), and the guard
(``flow/hold_guard.tcl``) takes each pin's worst slack over the four tables. An endpoint is left out of the
session when that slack cannot pay for the hold cells its miss needs, and a cell output when it cannot pay for
the most cells that any endpoint behind it needs, since the repair may stack them anywhere on the path. The
cost of a cell is derived under "Hold margins" below. Left out means a ``set_false_path -hold`` in that
session only, a repair setting that no constraint file carries, so the gate and sign-off still time those
paths. Pins of the clock network stay out of the tables, because a hold false path through one moves the
latency of the forwarded ``eg_clk``. The tables are timed again after each hold session that added cells, so
that the next session's guard sees them. With tables from before the first session, an endpoint with 2.0 ns
could take one cell in func and two more in capture and end below zero.

``repair_timing`` puts no cell on a path that ends at an output port behind its pad. Each hold session then
gives each output port below the margin ``sg13g2_dlygate4sd3_1`` cells in front of the cell that drives the
pad's ``c2p`` pin, when the port's four-mode setup pays for them (``flow/output_hold.tcl``). Where that driver
is a buffer, the cells go in front of the buffer, which keeps driving the wire to the pad. A delay cell at the
pad's input would drive that wire itself (229 fF on ``eg_data[13]``, a 1.45 ns slew at the slow corner).

Route gate
~~~~~~~~~~

The route gate times each mode at each corner alone on the final global route, with sign-off's RC
(``flow/grt_gate.tcl``), and writes ``5_1_grt_gate.rpt`` with the overflow of the last full route. It is met
when there is no overflow, setup is at least -0.1 ns and hold at least 0 ns everywhere. A slack that reads
-0.000 in the table's three decimals is a miss. The report also counts the nets over the antenna ratio, the
core data pins above the repair slew target and the clock pins above 150 ps, none of which it gates. A miss
stops a working build before detailed routing (``ROUTE_GATE_STOP=1``). ``make signoff`` sets it to 0, so that
a release build runs to its end and its record tells whether detailed routing started clean.

Detailed route and antenna rounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first detailed route writes ``5_2_0_droute.odb`` before any antenna repair, and the antenna loop of ORFS
is off (``SKIP_ANTENNA_REPAIR_POST_DRT``). Up to ``ANTENNA_ROUNDS`` (3) rounds follow, each in a separate
session that reads the last good database and writes a new one (``flow/route_rounds.sh`` with
``flow/drt_antennas.tcl``). A router stop then costs the round and not the route. A round does the following:

#. checks the antennas and ends at once when no net is over the ratio,
#. locks every routed cell, runs ``repair_antennas`` and brings the diodes of fenced gates into the gate's
   fence (``flow/antenna_diodes.tcl``), because the fences are inclusive and the legalizer would otherwise
   keep each diode out of them, and then returns the routed cells to their previous status,
#. routes, and then looks for cut nets, signal nets with a pin that no wire or via on one of its layers
   reaches (``flow/open_nets.tcl``), whose wires it removes and routes once more,
#. writes the nets it repaired and the nets left over the ratio to the log and its line to the rounds
   report (``5_2_antenna_rounds.rpt``).

The routed cells are locked because a legalization that moves a routed cell leaves its old wires behind, and
the router can end a round at no violation without reaching the moved pins. A net still cut after its second
route counts as a violation. A round that stops with the router's connectivity error (``DRT-0206``) runs once
more from the same database with the wires of the nets it named removed. A round that stops again, or ends
with violations, is dropped, and the last good database stands. The fill cells and the flow's final report,
which extracts the layout into ``6_final.spef``, follow.

ECO
~~~

The timing ECO repairs the routed and extracted layout in rounds (``flow/eco.mk`` with ``flow/eco_*.tcl``).
Round 0 is the main flow's ``6_final``. Each round starts from the routed and extracted database of the round
before and writes a new one (``6_eco_round_N`` with its ``.odb``, ``.spef``, ``.v`` and ``.def``), and a round
that fails loses only itself. The sessions read the round's extraction scaled by corner as sign-off reads it
(``ECO_SPEF_SCALES``). There are up to ``ECO_ROUNDS`` (3) rounds, none of which starts after ``ECO_DEADLINE``,
and the rounds stop early once a re-time shows no setup, hold, slew or capacitance miss. The round below is
the form that release 1.3 ran, with the fence rule and the split antenna rounds added after it. Release 1.2 ran an earlier form with one route per round, described in
the release 1.2 run record.

A round runs in two halves, and each half ends on a route and an extraction. Each session then times its cells
on the wires they have, and no cell is resized after the round's last route. A resized cell has new pin
shapes, its old wires end where the old pins were, and a legalization around it shifts routed neighbours. A
resize after the last route would therefore leave cut nets or wires that nothing timed.

====  ===========================  ===========================================================================
Half  Step                         Work
====  ===========================  ===========================================================================
1     clock leaves (round 1)       size up each clock tree leaf driver whose register clock pins exceed 150 ps
                                   at the typical corner on the unscaled extraction, with the other cells
                                   locked while it is legalized
1     electrical repair            slew and capacitance to the repair target, with hold cells and their nets
                                   left alone
1     setup                        func, mbist and capture at the slow corner (``ECO_SETUP_STEPS``), the cells
                                   named by the previous round's 0.05 ns rule first
1     route                        global route of each changed net, detailed route, one antenna round
                                   (``ECO_FIRST_ANTENNA_ROUNDS``), the open-net check with one route again of
                                   any cut net, extraction
2     clock leaves                 the same step on the first half's extraction, for leaves whose nets the
                                   first half routed again
2     resize                       swap masters only, on the cells that the first half added or resized, hold
                                   cells left out
2     hold                         each mode at each corner alone (``ECO_HOLD_STEPS``) with the setup tables
                                   and the four-mode guard, to the hold margin of that corner
2     route                        the same route, open-net check and extraction for each net changed since
                                   the first half's route, with up to three antenna rounds
                                   (``ECO_ANTENNA_ROUNDS``) over every net of the design
2     re-time                      each mode at both corners on the new extraction (``flow/eco_slack.tcl``),
                                   with the slew and capacitance counts, and the clock pins over 150 ps at
                                   the typical corner
====  ===========================  ===========================================================================

The clock leaf step answers the clock-pin slew bar. Its clock nets are routed in the first half's route, and
the step reports the clock power at the typical corner before and after, because idle power has only 0.6
points of margin (14.4% of full load on release 1.2 against the 15% limit).

The first half's sessions time a net they add or change on an estimate from its pins' placement, and each
other net on the round's extraction. A net that a session changes would otherwise keep its old parasitics, or
only its pin loads when new, until the next extraction. That is how release 1.2's first ECO round sized a new
``sg13g2_buf_1`` on eight loads with no wire and lost 1.102 ns of capture setup once the net was routed (1.761
ns of slew at its output).

Every new cell of a session joins the fence of its driver before the legalization, or the fence of its loads
where they all lie in one, and is placed at the middle of those pins. The channel fences are inclusive, so
the legalizer would otherwise move it out to the nearest free rows. In release 1.3's round that put a
repair buffer in bank 5's channel 323 um from its driver, beyond bank 7's band, and the routed net cost
2.559 ns of setup that the sessions' half-perimeter estimate did not see.

The resize pass runs before hold, so that no resize after hold takes back the delay a hold cell was put in
for. Hold cells are exempt from it and from the electrical repair. A hold cell whose output net misses slew or
capacitance at the re-time goes back to the next round's hold step, which drives its net with an
``sg13g2_buf_4``, because each IHP delay cell has the drive of a 1x cell. The hold step keeps a margin at each
corner (``ECO_HOLD_MARGIN_SLOW`` and ``ECO_HOLD_MARGIN_FAST``), 0.05 ns at both, and the guard charges each
hold cell at its slow-corner delay. The 0.05 ns were set before any round had been measured. In release 1.3's
round the worst hold after the last route was +0.012 ns at the fast corner (capture) and +0.123 ns at the slow
one, so the route took at least 0.038 ns back from the fast corner's worst endpoint and the margin covered it. The margin at the slow corner matters as much as the
one at the fast corner, since the round's own route can reopen a slow-corner hold path that was repaired to
zero and no hold step follows that route.

The 0.05 ns rule catches setup lost to a round's new cells. At the re-time, an endpoint whose setup slack is
more than 0.05 ns worse than at the round's start, on a path through a cell other than a hold cell that the
round added, is written with that cell to a file. The next round's setup step reads that file and treats those
cells first.

A round that still has a cut net after that second route is dropped, and the last good database stands. The
round after a drop keeps new and resized cells out of a 30 um band in front of the cut nets' macro pins, with
the routed cells in that band fixed. Started from the same database with the same scripts, it would otherwise
add the same cells and cut the same net, as release 1.2's detailed routing did twice on bank 7's read enable.

The round that goes on is chosen by one ranking (``flow/eco_rounds.tcl``). The candidates are round 0 and each
round that was routed with no open net and timed in full. For each candidate the hold TNS is summed over all
modes and corners. The candidates within 0.005 ns of the least hold TNS (the sum closest to zero) are kept,
the best setup TNS among them wins, and the later round wins a tie. Take three rounds with hold TNS of -0.012,
-0.016 and -0.020 ns and setup TNS of -9, -6 and -3 ns. The first two are kept, and the second goes on with
its -6 ns. ``6_eco_rounds.rpt`` gives each round's timing, its open-net count per database, the time of each
half and the ranking, and lists the chosen round's new setup misses against round 0.

GDS and fill
~~~~~~~~~~~~

The GDS stage streams the ECO database (``do-gds``), adds the kit's seal ring and the kit's metal fill without
Activ, and then the project's Activ, GatPoly and metal fill of the standard-cell area
(``flow/density_fill.py``). The kit's Activ and GatPoly fill is left out, because on a die of this size it
runs for most of an hour.

Sign-off
--------

The configuration is ``signoff/ecr_chip.toml``. It reads the synthesized netlist of the flow variant ``base``
and the final layout of the variant ``eco``, in the modes func, shift, capture and mbist at the slow, typical
and fast corners. Since the chip is one flat level, the command runs once on its layout. ``make signoff``
builds everything from a clean checkout and runs ``signoff run --record -j 6`` beside the views and the
project's checks, which keeps the run to eight threads, and then the hand-off analyses, which read sign-off's
parasitics.

A release must close hold in all four modes at every corner, IR in the functional and shift modes and the idle
power target. Setup and the clock checks may stay pending with their figures and causes.

The targets that the command does not measure have project checks under ``make checks``:

========================================  ====================================================================
Check                                     Bar
========================================  ====================================================================
``check-scan-shift``                      each chain of the final netlist shifts, through the turn to capture
                                          with the idle shift period, with no change of ``scan_en`` or
                                          ``rst_n`` beside a pulse
``check-reset-xprop``                     no control output unknown after reset
``check-idle-power``, ``check-shift-ir``  the power and IR bars under "Power" below
``check-hold-buffers``                    hold cells under 8% of the cell area
``check-latency``                         eviction to bank write at most nine core cycles
``check-floorplan``                       utilization, keep-outs, pin sides, macro orientation, routing
                                          layers, fence densities, no bank channel's own cell beyond a
                                          bank, and chains
``check-open-nets``                       no signal net with a pin that its wires do not reach
``check-via-pairs``                       no two Via1 to Via4 cuts of different nets 0.22 um apart or closer
``check-test-clocks``                     no test clock pad reaches a data pin in shift or capture
``check-scan-reset``                      ``rst_n`` meets a recovery and a removal check against every test
                                          clock in shift and capture, and no bound without the clock
``mbist-netlist``, ``scan-table``         March C- passes on each SRAM port of the final netlist with the slow
                                          and the fast SDF, and the chain table matches the chain report
========================================  ====================================================================

The via pair check exists because the extraction's GDS reader merges two cuts that close into one contact,
which LVS then reports as a short, although 0.22 um is the legal minimum. The scan shift simulation runs
without delays. It checks the protocol that the multicycle paths between groups rest on, not their timing.
March C- runs at the fast corner as well as the slow one, and with the flops' negative hold times, because a
real hold race at the fast corner once showed only that way.

Sizes and margins
-----------------

SRAM read paths
~~~~~~~~~~~~~~~

The datasheets give a slow-corner clock-to-output of 6.48 ns for the banks, 6.42 ns for the directory and 5.32
ns for the FIFO. For a bank, 8.696 ns less 0.25 ns of uncertainty and 6.48 ns leaves 1.97 ns, and the derates
take about 0.67 ns of it (the 5% on the access alone is 0.32 ns). About 1.3 ns is left for the wire, the mux
and the setup of the capture register, which is why that register sits beside the macro pins in the channel
and not at the channel mouth up to 1.6 mm away. The directory has about 0.06 ns more and the FIFO about 1.2 ns
more.

Throughput
~~~~~~~~~~

The link sets the throughput. At 57.5 MHz and four beats a run it carries 14.375 M runs/s, while 50 M
records/s at 3.5 records a run needs 14.29 M runs/s. That is a margin of 0.6%. The egress must therefore not
insert an idle beat while the drain or the spill queue has a run, and no header words are sent. The FIFO read
side gives 57.5 M records/s, 15% above the 50 M ingress rate, and all stalls from bank conflicts, drain reads
on the single-port banks and directory clears have to fit in that 15%. The merge window, compressor and store
run at 115 M a second and keep up easily.

The workload run measures ``bench_ingress_mrecords_per_s`` over its continuous full-rate window (N records in
2N cycles of exactly 10 ns), because any idle beat would read 49.99 against a goal of at least 50.0. It also
reports ``bench_records_per_run``, which must lie between 3.5 and 3.6, and ``bench_records_lost``, which must
be 0.

Power
~~~~~

The static IR drop target is 2% per rail at 1.25 times the heavier of the functional and shift power. The drop
scales with the current, so at the functional workload's power it is 2% / 1.25 = 1.6%, which is the sign-off
limit. The shift case is checked by a project script at 1.25 times the shift power against 2%. Standard-cell
power with the ingress quiet and the clocks running must be at most 15% of full load.

Cell count
~~~~~~~~~~

We plan 32,000 cells, counted at synthesis and met by setting ``MERGE_ENTRIES``. The specification's ceiling
is 64,000, twice the estimate, because synthesis settings alone move the count by half. The first synthesis
counted 26,119 logic cells at 16 entries, without buffers and ties, and about 334 cells per entry. Since no
value in the accepted range reaches 32,000, the window has 24 entries, the nearest value.

Global route setup margin
~~~~~~~~~~~~~~~~~~~~~~~~~

The setup sessions at global route keep ``GRT_SETUP_MARGIN`` (0.45 ns) for what the estimate still misses at
sign-off's RC. In the route-6 run record's correlation table the local paths (the bitmap search and the drain
pointer) landed 0.22 to 0.42 ns below their estimate, and the margin is the largest of them, rounded up. Hold
sessions keep no setup margin, so that it does not hold back hold cells. Release 1.2's correlation shows
larger gaps, up to 1.466 ns between the global route and sign-off on the 20 worst func endpoints, but those
sit on buffers that the ECO added after global route and sized without wire (a buffer stage of 0.297 ns
estimated and 1.335 ns routed), which the ECO's first half now times on an estimate. The margin does not cover
that case.

Repair slew target
~~~~~~~~~~~~~~~~~~

A net's slew decides how much of the estimate's error turns into delay, and the 0.45 ns margin has to hold
that error over a whole path. We set the target from the slow-corner Liberty
(``sg13g2_stdcell_slow_1p08V_125C``) and the size of the estimate's error.

The error per net comes from the release 1.2 clock pins run record, which compares the global route estimate
with the extraction for 25,054 nets. The ratio of estimate to extraction has its 10th percentile between 0.84
and 0.90, depending on the net's share of Metal5. So for one net in ten the routed capacitance is at least 11%
to 19% above the estimate, and we take 19%.

The driver's slew and delay both grow with its load. For a 1x gate such as ``sg13g2_o21ai_1`` (A1 to Y,
rising, 1.263 ns at its input) the table gives:

=======================  ==========  ==========  ==========  ==========
load (fF)                39.0        64.8        108         180
=======================  ==========  ==========  ==========  ==========
output slew (ns)         0.758       1.095       1.676       2.684
delay (ns)               0.939       1.246       1.723       2.488
=======================  ==========  ==========  ==========  ==========

The driver adds about 11 ps of delay and 13 to 14 ps of slew per fF. Its output reaches 1.0 ns of slew at
about 58 fF and Liberty's 2.507 ns at about 167 fF. A 19% error then costs the driver 0.13 ns and 0.15 ns of
slew on a net at 1.0 ns, and 0.34 ns and 0.45 ns of slew on a net at 2.507 ns.

The load cell then sees a slower input. Its delay and its own output slew grow with the input slew as follows
(each cell into 23.4 fF, rising output for ``inv_1`` and ``o21ai_1``, falling for ``nand2_1``):

===========================  ==============================  ==============================
cell                         delay (ns) at an input slew     output slew (ns) at an input
                             of 0.641 / 1.263 / 2.507 ns     slew of 0.641 / 1.263 / 2.507 ns
===========================  ==============================  ==============================
``sg13g2_inv_1``             0.389 / 0.528 / 0.719           0.289 / 0.418 / 0.622
``sg13g2_nand2_1``           0.466 / 0.628 / 0.847           0.352 / 0.482 / 0.693
``sg13g2_o21ai_1`` (A1)      0.571 / 0.729 / 0.964           0.453 / 0.551 / 0.731
===========================  ==============================  ==============================

The load's delay grows by 0.15 to 0.26 ns per ns of input slew, and its output slew by 0.15 to 0.21 ns per ns.
An error in one net's slew therefore reaches the next net at a fifth of its size, and it dies out after one
stage. A flop's setup time behaves like a load cell. ``sg13g2_sdfrbpq_1`` needs 0.338, 0.470 and 0.611 ns at a
data slew of 0.516, 1.263 and 2.507 ns (falling data, 0.516 ns at its clock).

Adding up one stage with a net in the worse tenth:

============================  ================  ================
                              net at 1.0 ns     net at 2.507 ns
============================  ================  ================
capacitance missed (fF)       11                32
driver delay (ns)             0.13              0.34
slew missed (ns)              0.15              0.45
load delay (ns)               0.04              0.09
stage (ns)                    0.17              0.43
============================  ================  ================

At Liberty's limit one such stage takes nearly the whole 0.45 ns margin. At 1.0 ns it takes about 0.17 ns, so
a path can meet two such nets and keep some margin for the rest of its wire. A lower target would buy less
than it costs. The error it removes falls only in proportion to the slew, while each buffer it adds costs 0.4
to 0.5 ns (``sg13g2_buf_2`` into 46.8 fF takes 0.409 ns at an input slew of 0.641 ns and 0.521 ns at 1.263
ns). At 1.0 ns the release 1.2 global route already needed 1,138 buffers and 602 resizes (1.8% of the cell
area, measured at the placement estimate) to bring 3,429 core data pins above the target down to 149.

``sg13g2_buf_1`` is left out because a buffer is often placed on a net whose wire the session cannot yet see,
and the smallest buffer should have drive to spare. At 1.263 ns on its input it adds 4.3 ps per fF (rising),
against 2.2 ps per fF for ``sg13g2_buf_2``.

Hold margins
~~~~~~~~~~~~

One ``sg13g2_dlygate4sd3_1``, the cell that the hold repair inserts, gives 0.29 ns at the fast corner and
costs about 0.75 ns at the slow one (0.66 ns into 23.4 fF from a sharp input, with the 5% derate and some
wire). The guard charges each hold cell those 0.75 ns against the four-mode setup tables. An endpoint whose
miss needs n cells is left out when its setup slack is below n times 0.75 ns. The tables list pins under 3 ns,
four cells' worth, and a pin that no table lists is taken to have 3 ns.

The hold sessions at global route repair to ``GRT_HOLD_MARGIN`` (0.05 ns, also ``HOLD_SLACK_MARGIN`` in the
tree stage). From global route to the routed layout, the endpoints under 0.2 ns lost at most 0.205 ns of hold
at the fast corner on release 1.2, and 0.21 ns on route-9. A margin that size at global route put 4,794
endpoints under it in a trial session, against 7 at 0.05 ns, and the rest of the gap is closed in the ECO,
which repairs hold on the extraction with a margin at each corner.

Run time
~~~~~~~~

A release is one ``make signoff`` from a clean checkout at eight threads. The stage budgets, with the release
1.2 run's times:

=========================================  ============  ================
stage                                      budget        release 1.2
=========================================  ============  ================
synthesis, floorplan and placement         5 min         7 min 17 s
tree and its repair steps                  10 min        11 min 35 s
global route, sessions and the gate        20 min        25 min 1 s
detailed route, first pass                 25 min        43 min 15 s
antenna rounds                             15 min        27 min 49 s
ECO                                        45 min        28 min 25 s
GDS with seal ring and fill                15 min        11 min 22 s
sign-off with views and checks beside it   1 h           31 min 8 s
hand-off                                   20 min        10 min 29 s
whole run                                  3 h 35 min    3 h 20 min
=========================================  ============  ================

``ECO_DEADLINE`` is set so that no round starts after the time that still ends the GDS, sign-off and hand-off
30 minutes before the results must be in. A further ECO loop after sign-off starts only on a verdict that is
in by about four hours after the run started and whose misses include hold, or a miss that the flow's re-time
also shows. For any other verdict another round on the same parasitics would buy the same result, and the gap
is traced instead.

Model checking
--------------

The bucket protocol and the directory pipeline are model-checked in Murphi, with ``make model`` outside CI. A
message model of the bucket protocol treats any message that a state does not expect as an error. A cycle
model of the directory pipeline holds its tables and only the forwarding and stalls described here, and is run
with the sequences b,c,b and b,c,d,b and nine runs to one bucket. Both check ownership, data, order and
deadlock. ``make model`` also runs three faulty variants and passes only when each of them fails. The results
and the decisions they forced are in the README of the bucket store models.

RTL freeze
----------

The RTL is frozen at commit 094dd4f. Later changes need a reason from a report, a review or a failing test.
