ECR fail-capture chip: integration notes
========================================

The ECR chip is one flat IHP SG13G2 die of 3,760 x 3,760 um with a ring of 81 pads. It takes one DUT site's
fail records on a 32-bit ingress port, sorts them into runs by physical row and sends the runs to the host
on a 16-bit egress port with a forwarded clock, and the host sets it up over SPI. The core runs at 115 MHz
from ``clk``. What the chip does at its pins is specified in the interface specification, and how it is
built is described in the design plan.

These notes describe release 1.2, the layout of commit cc65103 after its ECO. Release 1.2 is **not signed
off**. Its sign-off ended in SIGNOFF FAIL with 21 checks passing, and 29 signal nets of its layout are open
(bank 7's write strobe among them), so the layout must not be used as it stands. The views, pin timing and
supply figures below still describe the chip as integration will see it once the opens are mended, and the
section Open items lists what is left. Every layout figure below comes from the release 1.2 run
(``runs/release-1.2.rst``) unless another run is named. Release 1.1 (``runs/release-1.1.rst``, commit
935f3fb) is the last layout without open nets.

Hand-off views
--------------

``make views`` writes the views of the final database under ``build/views`` and then runs
``scripts/check_views.py`` on them. The final database is the ECO variant's
``build/flow/results/ihp-sg13g2/ecr_chip/eco/6_final.odb``. Each view is written in an OpenROAD session of
its own on one thread, so ``make -j 3 views`` builds three at a time. The check
fails on a missing or empty file, on a Liberty view that does not parse, and on any port with an input or
output delay in the func or mbist SDC that has no timing arc at some corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``ecr_chip.gds``
     - the final GDS with seal ring and fill, copied from the flow
   * - ``ecr_chip.lef``
     - the die as one block. Each port's pin is the TopMetal2 opening of every bond pad on its net, and
       every routing layer is blocked over the whole die, with the 81 openings cut out of TopMetal2.
   * - ``ecr_chip.v``, ``ecr_chip.pg.v``
     - the netlist without and with supply pins. Fill, taps, antenna diodes, I/O fillers, corners and
       bond pads are left out.
   * - ``ecr_chip_slow.spef``, ``_typ``, ``_fast``
     - parasitics from the flow's extraction. The slow and fast files scale resistance, coupling and
       ground capacitance by 1.17, 1.10 and 1.15 and by 0.83, 0.90 and 0.85.
   * - ``ecr_chip_slow.lib``, ``_typ``, ``_fast``
     - timing models of the functional mode, one corner each on that corner's SPEF
   * - ``ecr_chip_func.sdc``, ``_shift``, ``_capture``, ``_mbist``
     - the constraints of each mode with propagated clocks

Each corner's Liberty view is written in a session of its own that reads only that corner's cell, pad and
SRAM libraries, so the fast view carries the fast clock-to-output figures. Its arcs start at the pins.
The SDC's board driver (``sg13g2_buf_4`` on every input) is left out of the model, because the model
writer adds its delay into each arc from an input, 0.22 to 0.30 ns into ``clk`` at the slow corner, and
the board's own timing adds its driver again. The views are timed at the corners below.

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

Note that the Liberty views relate every egress port to ``clk``, ``eg_clk`` included. The timing-model
writer only relates an arc to a clock defined on a port, so the divided clock takes ``clk`` as its source,
and ``eg_clk`` gets a single rising-edge arc from ``clk``. A host-side budget against ``eg_clk`` is the
difference between an output's arc and the ``eg_clk`` arc at the same corner.

Modes and constraints
---------------------

All four modes come from one source, ``constraints/ecr_chip.sdc``, which reads the mode's name from
``SIGNOFF_MODE`` (func by default). Each mode fixes its pins by case analysis.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 56

   * - Mode
     - ``test_mode[1:0]``
     - ``scan_en``
     - Clocks
   * - func
     - 00
     - 0
     - ``clk`` 8.696 ns, ``clk_div2`` and ``eg_clk`` 17.392 ns, ``ing_clk`` 10 ns, ``spi_sclk`` 40 ns
   * - shift
     - 01
     - free
     - ``scan_clk0`` to ``scan_clk3`` 20 ns, rising at 0, 5, 10 and 15 ns, ``ing_clk`` held at 0
   * - capture
     - 01
     - 0
     - ``scan_clk0`` to ``scan_clk3`` 8.696 ns, all rising at 0, ``ing_clk`` held at 0
   * - mbist
     - 10
     - 0
     - as func, with the ingress side on ``clk``

Every clock has 250 ps of setup and 50 ps of hold uncertainty and 5% derates on cells and wires. In capture
a path between two groups gets 0.45 ns and 0.25 ns instead, because the tester places the four capture
pulses up to 200 ps apart. Inputs are driven by ``sg13g2_buf_4`` and every output carries 5 pF.
``test_mode`` 11 behaves as 00 and has no constraints of its own. ``ing_clk`` and ``spi_sclk`` are
asynchronous to ``clk``. Their crossings are bounded by 8.0 ns with hold left to the synchronizers, except
that in mbist the paths from ``ing_clk`` into the core get 17.392 ns, because nothing reads what the
ingress registers take there.

Pin timing
----------

The functional budgets are the interface specification's, set in the SDC against each clock at its pin.
The test-mode delays are the tester's timing. Delays are in ns, min and max.

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 30

   * - Ports
     - Modes
     - Clock
     - Delay
   * - ``ing_data[31:0]``, ``ing_valid``
     - func, mbist
     - ``ing_clk``
     - input 0.0, 4.5
   * - ``eg_data[15:0]``, ``eg_valid``, ``irq``
     - func, mbist
     - ``eg_clk``
     - output 0.0, 8.0
   * - ``eg_ready``
     - func, mbist
     - ``eg_clk``
     - input 0.0, 8.7
   * - ``spi_cs_n``, ``spi_mosi``
     - func, mbist
     - ``spi_sclk``
     - input 0.0, 16.0
   * - ``spi_miso``
     - func, mbist
     - ``spi_sclk``
     - output 0.0, 16.0
   * - ``ing_data[i]``, i = 0 to 7 (scan in)
     - shift, capture
     - the clock of group i/2 (``scan_clk0`` to ``scan_clk3``)
     - input 6.0, 7.0
   * - ``ing_data[31:8]``, ``ing_valid``, ``eg_ready``
     - shift, capture
     - ``scan_clk1``, ``scan_clk3`` for ``eg_ready``
     - input 6.0, 7.0
   * - ``eg_data[i]``, i = 0 to 7 (scan out)
     - shift
     - the clock of group i/2 (``scan_clk0`` to ``scan_clk3``)
     - output 0.0, 2.0
   * - ``eg_data[15:8]``, ``eg_valid``, ``irq``, ``spi_miso``
     - shift
     - ``scan_clk3``, ``scan_clk1`` for ``spi_miso``
     - output 0.0, 2.0
   * - ``scan_en``
     - shift
     - ``scan_clk0``
     - input 2.0, 3.0
   * - ``rst_n``
     - shift, capture
     - ``scan_clk0``, with recovery and removal against every group's clock
     - input 2.0, 3.0

In capture no output is timed, because the tester strobes nothing in the capture cycle, and in shift
``eg_clk`` is not timed. ``scan_en`` and ``rst_n`` change only in a tester cycle with no clock pulse. In
func and mbist ``rst_n`` is bounded to 8 ns from its pad to every asynchronous pin. The release
figures at the pins are in the table under Release figures. Output setup and hold at the pins meet the
budget in every mode and corner on release 1.2.

Test clocks and pads
--------------------

In scan mode four pads carry the test clocks of the four groups, two chains per group. The pads sit side by
side on the south edge (pads 47 to 50 in the order below) and each drives its own matched trunk to the clock
hub, so the board and the tester fixture should route them with equal lengths as well.

.. list-table::
   :header-rows: 1
   :widths: 12 18 16 18 18 18

   * - Group
     - Pad
     - SDC clock
     - Shift edge (ns)
     - Scan in
     - Scan out
   * - 0
     - ``clk`` (47)
     - ``scan_clk0``
     - 0
     - ``ing_data[0]``, ``[1]``
     - ``eg_data[0]``, ``[1]``
   * - 1
     - ``spi_sclk`` (48)
     - ``scan_clk1``
     - 5
     - ``ing_data[2]``, ``[3]``
     - ``eg_data[2]``, ``[3]``
   * - 2
     - ``spi_cs_n`` (49)
     - ``scan_clk2``
     - 10
     - ``ing_data[4]``, ``[5]``
     - ``eg_data[4]``, ``[5]``
   * - 3
     - ``spi_mosi`` (50)
     - ``scan_clk3``
     - 15
     - ``ing_data[6]``, ``[7]``
     - ``eg_data[6]``, ``[7]``

Shift runs a 20 ns cycle with each clock high for 10 ns, which spreads the shift current over the cycle.
For capture the tester pulses all four together at the core period with a high time of 4.348 ns. The
interface specification, section Scan protocol, gives the drive and strobe times and the quiet cycle in
which ``scan_en`` changes. The shift paths between groups get two shift periods only because of that quiet
cycle, so a pattern that leaves it out is not covered by timing. The egress divider register is in no chain.

The pad order below is the one that ``flow/pad_ring.tcl`` places. The script has not changed since the
pad ring was first built, and the LEF view of each release gives the openings with their coordinates.
Pads are numbered anticlockwise from the north end of the west edge.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Pads
     - Edge
     - Signal or supply
   * - 1 to 38
     - west
     - ``ing_data[31:16]``, ``ing_clk``, ``ing_valid``, ``ing_data[15:0]`` from north to south, with IOVDD
       at 5, VDD at 14, VSS at 24 and IOVSS at 33
   * - 39 to 52
     - south
     - IOVDD, VDD, VSS, IOVSS, ``rst_n``, ``test_mode[1]``, ``test_mode[0]``, ``scan_en``, ``clk``,
       ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``
   * - 53 to 75
     - east
     - ``eg_data[0:7]``, ``eg_ready``, ``eg_valid``, ``eg_clk``, ``eg_data[8:15]`` from south to north, with
       IOVSS at 56, VSS at 62, VDD at 67 and IOVDD at 73
   * - 76 to 81
     - north
     - VSS, VDD, IOVSS, VSS, VDD, IOVDD

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``, except ``eg_clk`` on
``sg13g2_IOPadOut30mA``. Note that the output pads' Liberty gives a capacitance limit near 2 pF, below
the 5 pF load the outputs are timed with, while its delay tables reach 15 pF.

IR-drop share
-------------

The static IR target is 2% per rail at 1.25 times the heavier of full-load functional power and shift
power. ``make ir-reports`` feeds the grid at the pad ring and runs both modes at 1.25 times their own
power, so the worse of the two covers the heavier mode. It takes the package, the bond wires, the board and
the supply bus inside the pad cells as ideal, so their drops come on top of the chip's figure. At release
1.2 the chip takes 0.787% on VDD and 0.562% on VSS in shift, the heavier mode on both rails (func takes
0.463% and 0.450%). If the 2% is counted from the board supply, that leaves 1.213% on VDD and 1.438% on
VSS to the package and board. Sign-off checks the same
target as 1.6% at the workload's own power (2% / 1.25).

MBIST and scan shift on the final netlist
-----------------------------------------

``make mbist-netlist`` needs the final database and netlist of the ECO variant
(``build/flow/results/ihp-sg13g2/ecr_chip/eco/6_final.odb`` and ``6_final.v``), ``PDK_ROOT`` and
``FLOW_HOME``, and OpenROAD to write the SDF. ``make check-scan-shift`` needs the final database, the
flow's chain report and ``PDK_ROOT``, and OpenROAD to write the netlist. ``make signoff`` builds everything
they read.

.. code-block:: sh

   make views          # corner SPEF for the MBIST run, optional
   make mbist-netlist  # March C- at the slow and at the fast corner
   make check-scan-shift

``make mbist-netlist`` writes an SDF of the mbist mode at each corner with OpenROAD, runs March C- on all
twelve SRAM ports in Icarus Verilog from the release of ``rst_n``, and reads the ``MBIST`` register back
over SPI. Each corner takes its parasitics from ``build/views/ecr_chip_slow.spef`` or
``ecr_chip_fast.spef`` when that file is at least as new as the database, else from the flow's
``6_final.spef``. With neither file it falls back to a unit delay on every cell arc and says so in its
output. Every flop and clock gate pin with a negative hold time is fed through a delay of that time,
because Icarus applies no timing checks.
The target prints one verdict per port and corner, keeps its files under ``build/checks/mbist_netlist``
and ``mbist_netlist_fast``, and fails if a port fails or the march does not end within 60,000 ``clk`` cycles.
``MBIST_ODB``, ``MBIST_NETLIST``, ``MBIST_SPEF`` and ``MBIST_FAST_SPEF`` point it at another layout.

``make check-scan-shift`` writes the scanned netlist from the final database, builds it with Verilator on
Yosys models of the kit's cells and shifts through all eight chains, with the chain lengths from the flow's
chain report (``build/flow/reports/ihp-sg13g2/ecr_chip/base/scan_chains.rpt``). It then runs the turn to
capture with the quiet cycle and a capture pulse, and checks what every chain shifts out and that
``scan_en`` never changes beside a pulse. It simulates without delays, so it checks the protocol and the
chains, not their timing. Note that without ``6_final.odb`` it reads ``3_place.odb`` from the same folder
instead. ``make scan-table`` writes each chain's length and lockup latches from the
final database and checks them against the chain report.

Release figures
---------------

Release 1.2, commit cc65103, the ECO layout, with the whole sign-off run on it and the project's checks
beside it (``runs/release-1.2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 44 16

   * - Item
     - Figure
     - Source
   * - views
     - 14 of 14 files, 168 of 168 port arcs (56 ports, 3 corners)
     - ``make views``
   * - output setup and hold at the pins, every mode and corner
     - met
     - sign-off
   * - port registers against their clock's mean, every mode
     - met
     - sign-off
   * - IR at 1.25 times func power
     - VDD 0.463%, VSS 0.450% (limit 2%)
     - ``make ir-reports``
   * - IR at 1.25 times shift power
     - VDD 0.787%, VSS 0.562% (limit 2%)
     - ``make ir-reports``
   * - IR left to package and board
     - VDD 1.213%, VSS 1.438%
     - derived from the two rows above
   * - sign-off IR at workload power (54.6 mW)
     - met, limit 1.6%
     - sign-off
   * - idle standard-cell power
     - 14.4% of full load (3.79 mW against 26.38 mW), limit 15%
     - idle power on sign-off's typical parasitics
   * - March C- on the final netlist
     - 12 of 12 ports pass at the slow corner (10,267 ``clk`` cycles) and at the fast corner (10,266)
     - ``make mbist-netlist``
   * - scan shift
     - 8 chains, 7,054 flops, 0 bad bits in shift and after capture (1,221 bits captured), no ``scan_en``
       change beside a pulse
     - ``make check-scan-shift``
   * - scan chains
     - 7,054 flops and 328 lockup latches, 0 differences from the chain report
     - ``make scan-table``
   * - test clock pads against data pins, shift and capture, on the synthesized netlist
     - none reaches a data pin
     - ``make check-test-clocks``

The functional IR and idle power figures were taken after sign-off on sign-off's typical-corner parasitics,
and the shift IR figure read the same there as on the flow's extraction beside sign-off. The scan, MBIST
and gate-level figures come from the netlist, which does not show the open nets of the layout.

Open items
----------

Release 1.2 is not signed off. ``signoff/pending`` holds the misses below, each with its cause, and the
release bars (``signoff run --release``) were not run because the verdict was not a pass.

- Open nets: 29 signal nets of the layout are cut where the first antenna round after detailed routing
  moved routed cells, bank 7's write strobe among them. Routing, LVS and parasitics fail on them. The
  layout must be rebuilt before any use, and the route stage's fix is on main but has not run.
- Setup at the slow corner: -0.810 ns in func and mbist and -1.102 ns in capture, on the sorter pipeline's
  paths through a buffer that the ECO sized without wire. The typical and fast corners and shift meet
  setup.
- Hold at the fast corner: -0.020 ns in shift and capture (``ing_snapshot_q[7]`` into the SPI's
  ``read_shift_q[7]``). Func and mbist meet hold at every corner.
- Clocks: clock-pin slew of 237 ps at the typical corner against 150 ps (16 pins in bank 5's channel).
- Electrical: 52 pins over their slew limit and 13 over their capacitance limit at the slow corner.
- Antenna: 12 nets over the ratio, all on the open nets.

Sign-off leaves out the kit's extra DRC rules, and ``make drc-extra`` was not run on this release. LVS treats
the SRAMs and the pads as black boxes, and the order in which VDD and IOVDD come up has not been analysed.
