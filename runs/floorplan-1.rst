Floorplan: die, core and pad ring
=================================

The die is set by the west edge, which carries the 34 ingress pads and one
pad of each supply kind, 38 pads in all. Every IHP pad is 80 um wide and
180 um deep, the corner cells are 180 um square, and the pad row starts
140 um inside the die edge (70 um bond pad plus 70 um for the seal ring).
Abutted, 38 pads need ``2 x 140 + 2 x 180 + 38 x 80 = 3680`` um. We give
every pad a slot of 82 um, so a 2 um I/O filler sits between any two pads
and no supply pad abuts another pad. That gives ``280 + 360 + 38 x 82 =
3756`` um, rounded up to a 3.76 mm square die.

==========================  ==================================  =====
edge                        pads (listed from north or west)    count
==========================  ==================================  =====
west                        ``ing_data[31:16]``, ``ing_clk``,   38
                            ``ing_valid``, ``ing_data[15:0]``,
                            one IOVDD, VDD, VSS and IOVSS
east                        ``eg_data[15:8]``, ``eg_clk``,      23
                            ``eg_valid``, ``eg_ready``,
                            ``eg_data[7:0]``, four supplies
south                       four supplies on the west half,     14
                            then ``rst_n``, ``test_mode[1:0]``,
                            ``scan_en``, ``clk``, ``spi_sclk``,
                            ``spi_cs_n``, ``spi_mosi``,
                            ``spi_miso``, ``irq``
north                       IOVDD, VDD, VSS, IOVSS, VDD, VSS    6
==========================  ==================================  =====

The forwarded clocks sit in the middle of their buses, and the supply pads
are spread evenly between the signal pads of each edge. On the south edge
the ten signal pads share the 82 um pitch on the east half, next to the
clock hub, so the four test clock pads stand side by side.

Core box
--------

The core is 2000.16 x 1999.62 um at (880.32, 880.74), on the site grid and
centred in the die, which leaves 560 um between the core and the inner edge
of the pad row on every side. Two constraints set it:

- Utilization. The SRAMs cover 1.386 mm2. After the scan swap the cells
  covered 0.586 mm2 at the first floorplan of the full RTL, and repair at
  placement brought them to 0.639 mm2 (50.6% of the core). The tree and
  hold repair usually add 5 to 10% of cell area more, which lands at about
  53% in a 4.0 mm2 core.
- The strips. Two banks side by side are ``2 x 784.48 + 10 = 1579`` um
  wide, and the east column needs about 400 um, so the core must be at
  least 1.98 mm wide. Vertically each strip pair takes ``2 x 191.34 + 150
  = 533`` um, which leaves a central band of 935 um.

The box stays provisional until RTL freeze, because the cell area still
moves with the units and with the merge window size.

Macros
------

IHP SRAM pins all lie on the bottom edge of the macro in R0. B0 and B1 are
placed R0 against the top edge of the core (pins down), B2 and B3 below
them mirrored about the x axis (pins up), with a 150 um channel between
the two pin edges. The south pair repeats this upside down (B4 and B5 MX
on the bottom edge, B6 and B7 R0 above them). The strips start at the
core's west edge and end at x = 2460, which leaves a 420 um east column.
The FIFO is placed R0 at the west end of the central band against the
backs of B2 and B3, and the directory R0 at the east end of the band with
its east edge level with the channel mouths. Every macro has a 10 um hard
halo, rows are cut 10 um round each macro, and each bank channel has a
soft blockage.

Power grid
----------

The core ring (10 um, TopMetal1 and TopMetal2) sits 12 um outside the
core. TopMetal1 and TopMetal2 straps, 4 um wide at a 75.6 um pitch, cover
the core over the Metal1 rails. Over each SRAM, 2 um Metal5 straps at a
30 um pitch cross the ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on Metal4
and reach up to TopMetal1. The ring joins the pad ring's own core supply
rails through 13.3 um TopMetal straps, one at every pad and one every
50 um where the pad ring holds only fillers (most of the north edge), so
each core supply pad has its own strap and shares those of its
neighbours. The grid
is not yet judged for IR drop.
