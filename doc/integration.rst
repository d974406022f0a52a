ECR fail-capture chip: integration notes
========================================

The ECR chip sits beside one DUT site of a memory tester. It takes the site's fail records on a 32-bit
ingress port clocked by the tester, merges and compresses them into runs, sorts the runs by row and sends
them to the host on a 16-bit egress port with a forwarded clock. The host sets the chip up and reads its
status over SPI. The die is 3,760 x 3,760 um in IHP SG13G2 with a ring of 81 pads, and the core runs at
115 MHz. Without bank conflicts a run reaches its bank 9 core cycles after the eviction that closes it,
which is the budget that the host's flush timeout assumes (bench assertion in CI, commit 6d3490a). These
notes give what a board and a tester need to know about the chip. What it does at its pins is specified in
the interface specification, and how it is built is described in the design plan.

Release 1.1 has not been cut yet. These notes describe the current RTL and the design plan, and the
layout figures come from the runs named beside them, mostly route-6 and release 1.0. Run route-6 is the
latest layout with a whole sign-off and the project's checks on it. It was routed on commit b10ed00 from
the RTL before the last closure round, and its sign-off (run signoff-3) ended in SIGNOFF FAIL. It passed
24 items, failed antenna, LVS (only because the pending list still held an old LVS row, the layout being
clean) and the record, and left slack, clocks and electrical open. Where route-6
has no figure, the figure is release 1.0's (run release-1.0, commit daa4e2c, signed off as far as it goes
in run signoff-2). No layout of the current RTL has been completed yet, and each section says where a
change since route-6 bears on its figures. The last section lists what signoff-3 leaves open. Figures of
the RTL come from the bench in CI on commit 6d3490a, and the RTL has not changed since.

Pads
----

Every pad cell has a 70 x 70 um bond pad (``bondpad_70x70``) on its outer edge. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``, except ``eg_clk``, which has the stronger
``sg13g2_IOPadOut30mA``. We number the pads anticlockwise, starting at the north end of the west edge: the
west edge from north to south, the south edge from west to east, the east edge from south to north and the
north edge from east to west. The order below is the one the pad ring script places. It was read back
from the layout of run eco-1, and the script has not changed since. It has not been read back from a later
layout. The bond openings with their coordinates are the pins of the LEF view.

.. list-table::
   :header-rows: 1
   :widths: 10 12 38 40

   * - Pad
     - Edge
     - Signal or supply
     - Cell
   * - 1 to 4
     - west
     - ``ing_data[31]`` to ``ing_data[28]``
     - ``sg13g2_IOPadIn``
   * - 5
     - west
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
   * - 6 to 13
     - west
     - ``ing_data[27]`` to ``ing_data[20]``
     - ``sg13g2_IOPadIn``
   * - 14
     - west
     - VDD
     - ``sg13g2_IOPadVdd``
   * - 15 to 18
     - west
     - ``ing_data[19]`` to ``ing_data[16]``
     - ``sg13g2_IOPadIn``
   * - 19, 20
     - west
     - ``ing_clk``, ``ing_valid``
     - ``sg13g2_IOPadIn``
   * - 21 to 23
     - west
     - ``ing_data[15]`` to ``ing_data[13]``
     - ``sg13g2_IOPadIn``
   * - 24
     - west
     - VSS
     - ``sg13g2_IOPadVss``
   * - 25 to 32
     - west
     - ``ing_data[12]`` to ``ing_data[5]``
     - ``sg13g2_IOPadIn``
   * - 33
     - west
     - IOVSS
     - ``sg13g2_IOPadIOVss``
   * - 34 to 38
     - west
     - ``ing_data[4]`` to ``ing_data[0]``
     - ``sg13g2_IOPadIn``
   * - 39 to 42
     - south
     - IOVDD, VDD, VSS, IOVSS
     - supply pads
   * - 43 to 46
     - south
     - ``rst_n``, ``test_mode[1]``, ``test_mode[0]``, ``scan_en``
     - ``sg13g2_IOPadIn``
   * - 47 to 50
     - south
     - ``clk``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - ``sg13g2_IOPadIn``
   * - 51, 52
     - south
     - ``spi_miso``, ``irq``
     - ``sg13g2_IOPadOut16mA``
   * - 53 to 55
     - east
     - ``eg_data[0]`` to ``eg_data[2]``
     - ``sg13g2_IOPadOut16mA``
   * - 56
     - east
     - IOVSS
     - ``sg13g2_IOPadIOVss``
   * - 57 to 61
     - east
     - ``eg_data[3]`` to ``eg_data[7]``
     - ``sg13g2_IOPadOut16mA``
   * - 62
     - east
     - VSS
     - ``sg13g2_IOPadVss``
   * - 63
     - east
     - ``eg_ready``
     - ``sg13g2_IOPadIn``
   * - 64
     - east
     - ``eg_valid``
     - ``sg13g2_IOPadOut16mA``
   * - 65
     - east
     - ``eg_clk``
     - ``sg13g2_IOPadOut30mA``
   * - 66
     - east
     - ``eg_data[8]``
     - ``sg13g2_IOPadOut16mA``
   * - 67
     - east
     - VDD
     - ``sg13g2_IOPadVdd``
   * - 68 to 72
     - east
     - ``eg_data[9]`` to ``eg_data[13]``
     - ``sg13g2_IOPadOut16mA``
   * - 73
     - east
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
   * - 74, 75
     - east
     - ``eg_data[14]``, ``eg_data[15]``
     - ``sg13g2_IOPadOut16mA``
   * - 76 to 81
     - north
     - VSS, VDD, IOVSS, VSS, VDD, IOVDD
     - supply pads

The four test clock pads (47 to 50) sit side by side, because each feeds a matched trunk to the clock
hub. They should be routed on the board and in the tester fixture with equal lengths too, since the
capture pulse reaches all four at once.

Supplies
--------

The core and the pad ring have separate supplies. Each core supply pad feeds the core ring through a wide
TopMetal strap, and the pad ring carries IOVDD and IOVSS by abutment.

.. list-table::
   :header-rows: 1
   :widths: 12 38 30 20

   * - Net
     - Feeds
     - Pads
     - Count
   * - VDD
     - core, SRAMs, pad logic
     - 14, 40, 67, 77, 80
     - 5
   * - VSS
     - core, SRAMs, pad logic
     - 24, 41, 62, 76, 79
     - 5
   * - IOVDD
     - pad drivers and receivers
     - 5, 39, 73, 81
     - 4
   * - IOVSS
     - pad drivers and receivers
     - 33, 42, 56, 78
     - 4

The hand-off views are timed at the three corners below, so the board supplies must stay within the slow
and fast corners' voltages.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Corner
     - VDD
     - IOVDD
     - Temperature
   * - slow
     - 1.08 V
     - 3.0 V
     - 125 C
   * - typical
     - 1.20 V
     - 3.3 V
     - 25 C
   * - fast
     - 1.32 V
     - 3.6 V
     - -40 C (the SRAMs' fast view is at -55 C)

Power
-----

The workload test sends records at the full 50 M records/s, and the idle test keeps the ingress quiet
with every clock running. All figures are at the typical corner with the extracted parasitics of the
layout named.

Most registers sit behind clock gates near the root of their tree, each opened a cycle ahead from its
unit's valid bits. The bank clocks run a long way down each strip pair, so each pair also has two pair
gates at the clock hub, one for the SRAM clock pins and the channels' access side and one for the
channels' read side. They open only around an access to that pair, and the clock wire down an idle pair's
strip stays still.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Condition
     - Figure
     - Run
   * - whole chip, full load
     - 63.7 mW
     - signoff-3 on route-6
   * - clock network and SRAMs within the whole chip
     - 18.9 mW and 9.4 mW of 64.1 mW
     - signoff-2 on release 1.0
   * - standard cells, full load
     - 34.40 mW
     - ``make check-idle-power`` on route-6
   * - standard cells, idle
     - 5.97 mW, 17.4% of full load (limit 15%, fails)
     - ``make check-idle-power`` on route-6
   * - static IR drop at full load
     - 0.45% on VDD, the worse rail, and 0.37% on VSS at 63.7 mW (limit 1.6%)
     - signoff-3 on route-6
   * - IR drop at 1.25 times the functional power
     - 1.25 x 65.2 mW, 0.51% on VDD and 0.60% on VSS (limit 2%)
     - ``make ir-reports`` on route-6
   * - IR drop at 1.25 times the shift power
     - 1.25 x 118 mW, 0.55% on VDD and 0.69% on VSS (limit 2%)
     - ``make check-shift-ir`` on route-6

Route-6 has neither the pair clock gates nor the current clock tree, and the power of the current design
has not been measured on a routed layout yet.

``make check-idle-power`` also splits both standard-cell figures by where the power goes, and gives the
SRAMs beside them. A register counts as gated when its clock pin is reached from a clock gate through
buffers, inverters and delay cells alone. The memories are not part of the 15% limit.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Part
     - Idle (mW)
     - Full load (mW)
     - Run
   * - clock network
     - 5.06
     - 19.42
     - idle route-6, full load release 1.0
   * - gated registers (5,961 of 6,330)
     - 0.00
     - 10.78
     - release 1.0
   * - free-running registers and logic
     - 0.63
     - 4.52
     - release 1.0
   * - memories
     - 0.51
     - 9.40
     - release 1.0

Route-6's record of ``make check-idle-power`` gives only the clock network's idle share, so the rest of
the split is release 1.0's, where the clock network drew 4.26 mW idle. The split of the current design
has not been measured yet.

Clocks, board load and pin timing
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 54

   * - Clock
     - Dir
     - Frequency
     - Use
   * - ``clk``
     - in
     - 115 MHz (8.696 ns)
     - core clock, also the MBIST clock and the scan clock of group 0
   * - ``ing_clk``
     - in
     - 100 MHz
     - forwarded with the ingress data, asynchronous to ``clk``
   * - ``spi_sclk``
     - in
     - 25 MHz at most
     - SPI clock, only toggled during a frame
   * - ``eg_clk``
     - out
     - 57.5 MHz
     - ``clk`` divided by two, forwarded with the egress data

``eg_clk`` is the divided clock with true polarity. It is taken from the clock net of the ``eg_data``
registers nearest its pad and driven to the pad without a register, so the host sees data that changed on
one rising edge of ``eg_clk`` and samples it on the next. The divider register is held clear while
``rst_n`` is low, so ``eg_clk`` stays low until shortly after the release.

Every output was timed driving a 5 pF board load, and every input was timed with the edge of a
``sg13g2_buf_4`` driving its pad. A board trace with more load on an output or slower edges at an input eats
into the budgets below, so both should be checked against the Liberty views with the board's own
figures. Note that the output pads' Liberty stops its capacitance limit near 2 pF, below this load, while
its delay tables reach 15 pF.

The budgets are the interface specification's, at the chip's pins. An input may change within its window
after the rising edge of its clock and is sampled on the next rising edge. An output is stable from the
given time before the host's sampling edge (the next rising edge of its clock) until the given time after
it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Port
     - Clock
     - Budget
   * - ``ing_data[31:0]``, ``ing_valid``
     - ``ing_clk``
     - changes 0.0 to 4.5 ns after the rising edge
   * - ``eg_data[15:0]``, ``eg_valid``, ``irq``
     - ``eg_clk``
     - stable 8.0 ns before the host's edge and 0.0 ns after it
   * - ``eg_ready``
     - ``eg_clk``
     - changes 0.0 to 8.7 ns after the rising edge
   * - ``spi_cs_n``, ``spi_mosi``
     - ``spi_sclk``
     - changes 0.0 to 16.0 ns after the rising edge
   * - ``spi_miso``
     - ``spi_sclk``
     - stable 16.0 ns before the host's edge and 0.0 ns after it

On route-6, signoff-3 found ``ing_data[3]`` missing its hold into its capture register by 0.24 ns at
the slow corner in func (2 endpoints), and MBIST hold passes at every corner. The run's record does not
give the ports' setup slack, nor which endpoints the func hold misses at the typical corner (-0.209 ns)
and the fast corner (-0.165 ns) fall on. The port timing of the current design, with its new clock tree,
has not been measured on a routed layout yet.

Reset and start-up
------------------

A board brings the chip up in the order below.

1. Power the supplies with ``rst_n`` held low.
2. Set ``test_mode`` to 00 for normal operation. It may change only while ``rst_n`` is low.
3. Start ``clk`` and ``ing_clk``, keep ``spi_cs_n`` high and ``spi_sclk`` low, and keep ``ing_valid`` low.
4. Hold ``rst_n`` low for at least 100 ns with both clocks running, then release it.
5. The core is running at most four ``clk`` cycles later, and the ingress takes records at most 16
   ``ing_clk`` cycles later, from the first beat that follows a cycle with ``ing_valid`` low.
6. The first SPI frame may start 100 ns after ``rst_n`` rises. A read of ``ID`` (address 0x00) returns
   0xEC5C0100, which is a convenient first check of the board.

``clk`` and ``ing_clk`` must keep running in normal operation. The host can hold the core or the ingress in
reset through ``CTRL`` without touching ``rst_n``, and the same latencies then apply from the 40th edge of
the SPI write that clears the bit. The interface specification, section Resets, says what each reset
clears.

SPI access
----------

The port is an SPI slave in mode 0, most significant bit first. A frame starts when ``spi_cs_n`` falls and
holds 40 rising edges of ``spi_sclk``: an 8-bit command ``{write, address[6:0]}`` and 32 data bits. A
write takes effect at the 40th edge. In a read the chip drives data bit 31 on ``spi_miso`` after the 8th
edge and the next bit after each following edge, and the host samples on edges 9 to 40. Note that the chip
changes ``spi_miso`` after rising edges, not falling ones.

``spi_cs_n`` falls at least 24 ns before the first rising edge and stays high for at least one
``spi_sclk`` period between frames. A frame with fewer than 40 edges is ignored. ``spi_miso`` is low while
``spi_cs_n`` is high, so it can be shared with other slaves only through an external buffer. The register
map is in the interface specification, section Registers.

Scan test
---------

Scan mode is ``test_mode`` = 01, set while ``rst_n`` is low. The core's flops form four test groups, each
clocked from its own pin, with two chains per group. A chain runs from an ingress data pin to the egress
data pin of the same number, and the other outputs carry no meaning in scan mode. ``rst_n`` drives every
reset directly in scan mode, so it is held high through shift and capture.

Group 0 is the merge window. Group 1 holds the ingress, the descrambler and compressor, the SPI and
registers and the MBIST controller, group 2 the directory pipeline, the channels' access registers and the
MBIST pair stages, and group 3 the bank read registers, the drain, the spill queue and the egress. The
registers at each strip pair's mouth are shared out to keep the groups even. Both copies of stage B are in
group 3 with the drain, and the mouth read registers are in group 2 for the north pair and in group 1 for
the south pair. On the placed database of the current netlist the groups hold 1,534, 1,851, 1,840 and 1,833
scan flops (run place-14).

The divider register of ``eg_clk`` is the one core register left out of the chains. It is clocked early on
purpose, and in scan mode its output reaches only the unselected input of its clock mux, so it never
reaches a captured bit. Where a chain moves between clock branches of one group, a lockup latch
(``sg13g2_dllrq_1``) is placed beside the register that feeds it and takes that register's clock. The
divider left the chains and the mouth registers joined them after release 1.0, so patterns made for
release 1.0 do not fit these chains.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 16 16 16 16

   * - Chain
     - Group
     - Test clock
     - Scan in
     - Scan out
     - Length
     - Lockup latches
   * - 0, 1
     - 0
     - ``clk``
     - ``ing_data[0]``, ``[1]``
     - ``eg_data[0]``, ``[1]``
     - 767, 767
     - 0, 0
   * - 2, 3
     - 1
     - ``spi_sclk``
     - ``ing_data[2]``, ``[3]``
     - ``eg_data[2]``, ``[3]``
     - 787, 786
     - 10, 4
   * - 4, 5
     - 2
     - ``spi_cs_n``
     - ``ing_data[4]``, ``[5]``
     - ``eg_data[4]``, ``[5]``
     - 761, 761
     - 24, 6
   * - 6, 7
     - 3
     - ``spi_mosi``
     - ``ing_data[6]``, ``[7]``
     - ``eg_data[6]``, ``[7]``
     - 813, 812
     - 21, 11

``make scan-table`` writes the length and the lockup latches of each chain from the final database and
checks them against the flow's chain report. The lengths and latches in the table are its output on
release 1.0, because route-6's record gives only the totals. On route-6 the eight chains hold 6,365 flops
and 250 lockup latches (``make scan-table``), and the shift through every chain with the turn to capture
(``make check-scan-shift``) finds 0 bad bits in shift and after capture, with 931 bits captured, and no
change of ``scan_en`` beside a pulse. The chains of the current RTL have not been measured on a layout yet.

Shift
~~~~~

The tester runs a 20 ns cycle and pulses the four test clocks one after the other, ``clk`` at 0 ns,
``spi_sclk`` at 5 ns, ``spi_cs_n`` at 10 ns and ``spi_mosi`` at 15 ns, each high for 10 ns. The stagger
spreads the shift current over the cycle. Each scan input is driven 6 to 7 ns after the rising edge of its
group's clock, and each scan output is strobed 2 ns before the next rising edge of its group's clock.
``scan_en`` is high throughout.

Capture
~~~~~~~

For capture the tester pulses all four test clocks together, high for 4.348 ns and at most 200 ps apart.
It strobes no output in the capture cycle. It returns to shift and reads what the capture left in the
chains while it loads the next pattern.

``scan_en`` changes only in a tester cycle with no clock pulse, 2 to 3 ns after the start of that cycle.
It falls in such a cycle after the last shift pulse and before the capture pulse, and rises in another
after the capture pulse and before the next shift pulse. For example, a load ends with the ``spi_mosi``
pulse at 15 ns of cycle n, cycle n + 1 has no pulse and ``scan_en`` falls 2 to 3 ns into it, and the
capture pulse comes in cycle n + 2. The constraints time the paths between groups on the strength of this
quiet cycle, so a pattern that leaves it out is not covered by timing.

MBIST
-----

MBIST runs March C- at the core clock on every SRAM port used in normal operation, twelve ports in all.
Port A of the FIFO and of the directory is tested together with the eight banks, then port B of both.

1. With ``rst_n`` low, set ``test_mode`` to 10 and start ``clk`` and ``ing_clk`` as for normal operation.
2. Release ``rst_n``. The march starts when the core reset is released.
3. Wait for ``eg_data[9]`` (done) to rise, at most 60,000 ``clk`` cycles after the release. ``eg_data[8]``
   then shows a fail on any port.
4. Read ``MBIST`` (address 0x0D) over SPI for the fail bit of each port. ``STATUS`` (address 0x02) holds
   the same done and fail bits in bits 4 and 5.

The controller raises ``bist_hold`` on the first ``clk`` edge after the core reset ends and sets done
10,260 ``clk`` cycles later (bench in CI, commit 6d3490a). That is three cycles more than in release 1.0
(10,257), because the controller's outputs now leave registers, and each strip pair's four banks take them
through one more register stage at the pair's mouth, whose fail bits return through a register there as
well. Counted from the release of ``rst_n`` to ``eg_data[9]``, done comes a few cycles later, because of
the core reset synchronizer ahead of the march and the egress register behind it. Both pair clock gates of every strip pair stay open in MBIST mode, so the banks see every edge of
the march.

The results stay until the next reset, and the fail bits of ``MBIST`` read 0 until done is set. A new march
starts at every release of the core reset, by ``rst_n`` or by a write of 0 to ``CTRL[0]`` after a write
of 1. Since ``test_mode`` changes only while ``rst_n`` is low, a march ends only by running out or by a
reset.

.. list-table:: ``MBIST`` register (0x0D)
   :header-rows: 1
   :widths: 12 30 58

   * - Bit
     - Port
     - Macro
   * - 0
     - FIFO port A
     - ``u_fifo``, ``RM_IHPSG13_2P_256x32_c2_bm_bist``
   * - 1
     - FIFO port B
     - ``u_fifo``
   * - 2
     - directory port A
     - ``u_dir``, ``RM_IHPSG13_2P_512x16_c2_bm_bist``
   * - 3
     - directory port B
     - ``u_dir``
   * - 4 to 11
     - banks 0 to 7
     - ``u_bank0`` to ``u_bank7``, ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - 16
     - done
     -

``make mbist-netlist`` runs this procedure on the final netlist twice, with the slow and with the fast
corner's cell and wire delays, and reads the register back over SPI. Each corner's parasitics come from the
hand-off views when those are newer than the database. Every flop and clock gate pin with a negative hold
time is fed through a delay of that time, because the kit's cells take the old value of a change that
comes that long before the edge. The bank 5 failure of release 1.0 was a real hold race at the fast corner
from the controller into bank 5's BIST stage, which the slow-corner simulation showed only because it left
those hold times out (design plan, section Changes after release 1.0). The target prints a verdict for
each port at each corner and fails if any port fails or the march does not finish within the 60,000
cycles. On route-6 done reached ``eg_data[9]`` 10,263 ``clk`` cycles after the release of ``rst_n`` with
the slow corner's delays and 10,262 with the fast corner's, and all 12 ports passed at both corners. The
three extra cycles of the current RTL are not in these counts, and no final netlist of it has been
simulated yet.

Hand-off views and reports
--------------------------

Every target runs on the final database of the flow (the ECO variant's routed and extracted layout) and
writes under ``build/``. ``make mbist-netlist`` and ``make clock-report`` read each corner's parasitics
from the views when those are newer than the database, which is why ``make signoff`` builds the views
before them.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Target
     - Output
     - Content
   * - ``make views``
     - ``build/views``
     - GDS, LEF with the bond openings as pins, netlist with and without supply pins, SPEF and Liberty
       at the slow, typical and fast corners, and the SDC of each mode (func, shift, capture, mbist),
       then a check that every view is present and every constrained port has an arc at every corner
   * - ``make ir-reports``
     - ``build/checks/ir``
     - static IR drop at 1.25 times the shift power and the functional power, fed at the pad ring
   * - ``make clock-report``
     - ``build/checks/clock``
     - insertion delay and skew of every clock in each mode at the slow and fast corners, with each
       register's distance from its clock's mean and the clock-pin slew
   * - ``make mbist-netlist``
     - ``build/checks/mbist_netlist``
     - March C- on the final netlist at the slow and at the fast corner, one verdict for each SRAM port
       at each
   * - ``make scan-table``
     - ``build/checks/scan_table``
     - group, scan ports, length and lockup latches of each chain
   * - ``make checks``
     - ``build/checks``
     - scan shift, four-state reset, idle power, shift IR, hold buffers, latency, the floorplan check on the
       final layout, via cut pairs that the LVS extraction would merge, March C- on the final netlist and
       the scan chain table
   * - ``make signoff``
     - ``build/``
     - the whole flow from a clean checkout, the sign-off command in all modes and corners, then the
       views, the checks and the IR and clock reports

``make views`` last ran on release 1.0, where it wrote 14 files and found 168 of 168 port arcs. It has
not been run on route-6 or on the current design.

Known limits and open items
---------------------------

The figures in this section come from signoff-3 on route-6 and from the pending list that it reads,
unless another run is named. The current design has not been signed off yet.

Timing is not met on route-6. signoff-3 timed the main flow's route. The ECO stage ran on it afterwards
but left 77 of the nets it created without wires, so the ECO's layout is not used. The table gives the
worst slack in ns with the failing endpoints in parentheses. Setup is given at the slow corner only.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Check
     - func
     - mbist
     - capture
     - shift
   * - setup, slow
     - -1.137 (769)
     - -1.137 (769)
     - -1.901 (1,178)
     - met
   * - hold, slow
     - -0.239 (2)
     - met
     - -0.149 (2)
     - -0.084 (1)
   * - hold, typical
     - -0.209 (3)
     - met
     - -0.110 (4)
     - -0.022 (2)
   * - hold, fast
     - -0.165 (6)
     - met
     - -0.126 (9)
     - -0.048 (3)

The worst setup paths run from the MBIST controller at the centre to the BIST stages of banks 4 to 7,
and most failing endpoints lie between the directory pipeline's admission and the merge window.

``make clock-report`` on route-6 gives the insertion delays below in ns, above the roughly 3 ns
planned. Only the means of ``clk`` and ``clk_div2`` were recorded at the fast corner. The current
design has a new clock tree, which has not been measured on a routed layout yet.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Clock
     - Registers
     - Slow, min
     - Slow, mean
     - Slow, max
     - Fast, mean
   * - ``clk``
     - 5,902
     - 2.894
     - 3.748
     - 4.044
     - 1.689
   * - ``clk_div2``
     - 27
     - 4.080
     - 4.092
     - 4.122
     - 1.814
   * - ``scan_clk0``
     - 1,534
     - 3.794
     - 3.821
     - 3.848
     - not recorded
   * - ``scan_clk1``
     - 1,573
     - 3.466
     - 3.962
     - 4.237
     - not recorded
   * - ``scan_clk2``
     - 1,538
     - 3.108
     - 3.581
     - 3.876
     - not recorded
   * - ``scan_clk3``
     - 1,720
     - 2.845
     - 3.585
     - 3.925
     - not recorded

- Registers on port paths lie up to 0.81 ns from their clock's mean in shift (1 of 1,720, the divider
  register in group 3, since taken out of the chains, limit 0.6 ns) and 0.51 ns in capture (1 of 35, an
  ingress pointer synchronizer, limit 0.5 ns). The clock pins see a slew of up to 587 ps at the typical
  corner, and 47 of 6,615 pins are over 150 ps.
- 391 pins are over their slew limit at the slow corner (worst 4.37 ns against 2.507 ns, on the bank
  write data registers) and 217 over their capacitance limit (worst 673 fF against 300 fF, on a hold
  buffer). No fanout limit is missed.
- LVS is clean. signoff-3 marked it failed only because the pending list still held release 1.0's row for
  its LVS short, and that row has since been removed. ``make check-via-pairs`` finds no pair of cuts of
  different nets that the extraction would merge, among 965,393 cuts.
- No port fails March C- at the slow or the fast corner (``make mbist-netlist``).
- One net breaks the antenna rule, ``net13501`` on Metal3 at the input of the hold buffer ``hold13735``
  (ratio 383 against 200). The pending list holds no item beyond the slack, clocks, electrical and antenna
  items above and the idle power given under Power.
- The sign-off DRC finds no marker and meets density, but leaves out the kit's extra rules and does not
  count 936 markers where the kit's bond pads meet their pad cells. ``make drc-extra`` runs the extra
  rules on the final GDS. It has not been run on route-6, and on the GDS of run eco-1 its extra rules
  deck was stopped unfinished after 4 h 17 min. LVS treats the SRAMs and the pads as black boxes.
- The IR analysis takes the supply bus inside the pad cells as ideal between the supply pads and the core
  ring.
- The order in which VDD and IOVDD come up has not been analysed.
- The scan shift simulation runs without delays, so it checks the protocol and not the timing. The MBIST
  simulation takes each corner's cell delays from an SDF, with the worst wire of each net added to its
  driver, so the loads of one net see the same wire delay. Icarus applies no timing checks, so a setup or
  hold miss shows only as a wrong value read back.
