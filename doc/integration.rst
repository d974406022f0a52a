ECR fail-capture chip: integration notes
========================================

The ECR chip sits beside one DUT site of a memory tester. It takes the site's fail records on a 32-bit
ingress port clocked by the tester, merges and compresses them into runs, sorts the runs by row and sends
them to the host on a 16-bit egress port with a forwarded clock. The host sets the chip up and reads its
status over SPI. The die is 3,760 x 3,760 um in IHP SG13G2 with a ring of 81 pads, and the core runs at
115 MHz. These notes give what a board and a tester need to know about it. What the chip does at its pins
is specified in the interface specification, and how it is built is described in the design plan.

The chip is not signed off. Timing, clock skew, the electrical limits and one LVS short are open, as the
last section explains. Every figure below names the run that measured it. Release 1.0 is the layout of run
release-1.0, signed off as far as it goes in run signoff-2.

These notes describe release 1.0. The design has changed since, and the next release will bring them up
to date: a run now reaches its bank 9 core cycles after the eviction that closes it (8 in release 1.0),
``eg_clk`` leaves from the clock net of the ``eg_data`` registers, and the scan chains hold 250 lockup
latches. MBIST takes three ``clk`` cycles more than in release 1.0 (10,260 from the start of the march to
done, against 10,257), because the controller's outputs now leave registers and each strip pair's banks
take them through one more register stage at the pair's mouth. The figures of the current layout (run
route-6) are in the README.

Pads
----

Every pad cell has a 70 x 70 um bond pad (``bondpad_70x70``) on its outer edge. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``, except ``eg_clk``, which has the stronger
``sg13g2_IOPadOut30mA``. We number the pads anticlockwise, starting at the north end of the west edge: the
west edge from north to south, the south edge from west to east, the east edge from south to north and the
north edge from east to west. The order below is the one the pad ring script places, read back from the
layout of run eco-1. The bond openings with their coordinates are the pins of the LEF view.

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
with every clock running. All figures are at the typical corner with the extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Condition
     - Figure
     - Run
   * - whole chip, full load
     - 64.1 mW, of which 18.9 mW in the clock network and 9.4 mW in the SRAMs
     - signoff-2 on release 1.0
   * - standard cells, full load
     - 34.80 mW
     - ``make check-idle-power`` on release 1.0
   * - standard cells, idle
     - 4.86 mW, 14.0% of full load (limit 15%)
     - ``make check-idle-power`` on release 1.0
   * - static IR drop at full load
     - 0.42% on the worse rail (limit 1.6%)
     - signoff-2
   * - IR drop at 1.25 times the functional power (65.6 mW)
     - 0.59% on VDD, 0.61% on VSS (limit 2%)
     - ``make ir-reports`` on release 1.0
   * - IR drop at 1.25 times the shift power (119 mW)
     - 0.64% on VDD, 0.81% on VSS (limit 2%)
     - ``make check-shift-ir`` on release 1.0

``make check-idle-power`` also splits both standard-cell figures by where the power goes, and gives the
SRAMs beside them. A register counts as gated when its clock comes from a clock gate through buffers and
inverters only. The memories are not part of the 15% limit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Idle (mW)
     - Full load (mW)
   * - clock network
     - 4.26
     - 19.42
   * - gated registers (5,961 of 6,330)
     - 0.00
     - 10.78
   * - other registers and logic
     - 0.63
     - 4.52
   * - memories
     - 0.51
     - 9.40

The split is from ``make check-idle-power`` on release 1.0.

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

Every output was timed driving a 5 pF board load, and every input was timed with the edge of a
``sg13g2_buf_4`` driving its pad. A board trace with more load on an output or slower edges at an input eats
into the budgets below, so both should be checked against the Liberty views with the board's own
figures.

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

On the release layout the ``eg_data`` outputs still miss their hold at the fast corner, by up to 0.18 ns
on 11 of the 19 egress outputs (run signoff-2), as they did on the layout of run eco-1. The setup misses
of signoff-2 are inside the core, not at the ports.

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
checks them against the flow's chain report; the table above is its output on release 1.0. There the eight
chains hold 6,254 flops and 76 lockup latches and shift without a bad bit, with the turn to capture
(``make check-scan-shift``).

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

1. With ``rst_n`` low, set ``test_mode`` to 10 and start ``clk`` and ``ing_clk`` as for normal operation.
2. Release ``rst_n``. The march starts when the core reset is released.
3. Wait for ``eg_data[9]`` (done) to rise, at most 60,000 ``clk`` cycles after the release. ``eg_data[8]``
   then shows a fail on any port.
4. Read ``MBIST`` (address 0x0D) over SPI for the fail bit of each port. ``STATUS`` (address 0x02) holds
   the same done and fail bits in bits 4 and 5.

The results stay until the next reset. A new march starts at every release of the core reset, by
``rst_n`` or by a write of 0 to ``CTRL[0]`` after a write of 1.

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

``make mbist-netlist`` runs this procedure on the final netlist with the slow corner's cell and wire
delays and reads the register back over SPI. It prints a verdict for each port and fails if any port
fails or the march does not finish within the 60,000 cycles. On release 1.0 the march finishes in
10,263 cycles and 11 of the 12 ports pass. Bank 5 fails, at 8.696 ns and at 20 ns, while the sign-off
command's own gate-level simulation of the same netlist passes on every port, so the cause is not yet
known.

Hand-off views and reports
--------------------------

Every target runs on the final database of the flow (the ECO variant's routed and extracted layout) and
writes under ``build/``.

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
     - insertion delay and skew of every clock in each mode at the slow and fast corners
   * - ``make mbist-netlist``
     - ``build/checks/mbist_netlist``
     - March C- on the final netlist, one verdict for each SRAM port
   * - ``make scan-table``
     - ``build/checks/scan_table``
     - group, scan ports, length and lockup latches of each chain
   * - ``make checks``
     - ``build/checks``
     - scan shift, four-state reset, idle power, shift IR, hold buffers, latency, the floorplan check on the
       final layout, March C- on the final netlist and the scan chain table
   * - ``make signoff``
     - ``build/``
     - the whole flow from a clean checkout, the sign-off command in all modes and corners, then the
       checks, the IR and clock reports and the views

Known limits and open items
---------------------------

The figures in this section come from run signoff-2 on release 1.0, and from the pending list that the
sign-off reads.

- Timing is not met. At the slow corner the functional and MBIST modes miss setup by 2.03 ns (688
  endpoints) and capture by 2.63 ns (1,641 endpoints); shift setup has 6.53 ns to spare. Hold misses by
  1.51 ns (functional, slow corner), 1.19 ns (MBIST), 0.61 ns (shift) and 0.63 ns (capture), and the
  ``eg_data`` outputs miss their hold at the fast corner by up to 0.18 ns. The ECO stage that repairs the
  functional mode on the extracted parasitics was not part of this release.
- Registers on port paths lie up to 1.40 ns from their clock's mean in shift and 1.26 ns in capture, and
  the lockup latches see a clock slew of up to 993 ps.
- 866 pins are over their slew limit and 336 over their capacitance limit at the slow corner, and four
  clock buffers drive 16 loads against a limit of 8.
- LVS finds one short between two signal nets at (2435.28, 1702.89) um.
- March C- with the slow corner's delays fails on bank 5 (``make mbist-netlist``).
- DRC ran without the kit's extra rules, and 936 markers where the kit's bond pads meet their pad cells are
  not counted. LVS treats the SRAMs and the pads as black boxes.
- The IR analysis takes the supply bus inside the pad cells as ideal between the supply pads and the core
  ring.
- The order in which VDD and IOVDD come up has not been analysed.
- The scan shift simulation runs without delays, so it checks the protocol and not the timing. The MBIST
  simulation takes the slow corner's cell delays from an SDF, with the worst wire of each net added to its
  driver, so the loads of one net see the same wire delay. Icarus applies no timing checks, so a setup or
  hold miss shows only as a wrong value read back.
