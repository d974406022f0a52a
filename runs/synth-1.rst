First synthesis and the merge window size
=========================================

The first flat synthesis of ``ecr_chip`` ran on the RTL as it stood when
the infrastructure, front-end and sorter units had all elaborated together
(``make synth``, ABC area script, buffers removed before the floorplan).
It mapped against the typical Liberty with the 8.696 ns clock.

============================================  ===========
Count (``MERGE_ENTRIES`` = 16)                 cells
============================================  ===========
all instances                                  28,526
pads and SRAM macros                           91
buffers and ties (removed or not counted)      2,316
logic cells                                    26,119
of which flip-flops                            6,271
============================================  ===========

Standard-cell area came to 0.497 mm2 before scan, out of 3.049 mm2 that
yosys reports with the pads (1.166 mm2) and the macros (1.386 mm2).

Merge window size
-----------------

The window size is a parameter of ``ecr_core``. The slang front end only
overrides parameters of the top module, and ``ecr_chip`` has none, so
``VERILOG_TOP_PARAMS`` cannot set it yet. For the trial we synthesized the
same RTL snapshot three times with a build copy of ``ecr_core.sv`` whose
default was changed.

==============  ===========  ==========  ==========
MERGE_ENTRIES   logic cells  flip-flops  std area
==============  ===========  ==========  ==========
8               23,133       5,799       0.453 mm2
16              26,119       6,271       0.497 mm2
24              28,477       6,743       0.539 mm2
==============  ===========  ==========  ==========

The slope is about 334 logic cells per entry (373 from 8 to 16, 295 from
16 to 24) and 59 flip-flops per entry. At this RTL no value in the
accepted range reaches 32,000 logic cells: 24 entries give 28,477, the
nearest. Reaching 32,000 at this slope would take about 34 entries. The
count will move as the units settle, so it must be taken again at RTL
freeze before the window size is fixed.
