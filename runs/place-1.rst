Placement 1: dont_touch on the clock cells stops repair
=======================================================

The first placement of the full RTL stopped in ``repair_design`` (step
3_4), after global placement and scan stitching had passed::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_core.u_mbist.u_clock_gate.u_cell/GATE' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net u_core.bist_en

The floorplan hook had set ``dont_touch`` on every clock gate and root
mux of the clock wrappers, to keep them as written. The resizer then
refuses to buffer any data net with one of those cells among its loads,
here the MBIST enable, which also fans out to all ten SRAM wrappers.

Fix: the hook sets no ``dont_touch``. Yosys keeps the instantiated kit
cells as they are, and the resizer does not size cells on clock nets, so
the wrappers stay intact without it. Placement 2 ran with this change.

The constraints were a scratch file with the three primary clocks only,
because the project SDC had not landed. No timing from this run is used.
