ECO 1: repair on the extracted database, routed again
=====================================================

``flow/eco_timing.tcl`` ran on the extracted database of run route-3 (``base/6_final.odb`` with the flow's
``6_final.spef`` at both corners), in the flow variant ``eco``, at commit 1b5395b. It repairs slew,
capacitance and fanout, then setup and hold of the functional mode, legalizes, takes every signal wire out
and lets the variant route again from global routing. ``make eco`` runs the same steps.

The first attempt kept the routing and rerouted only the 4,531 nets whose pins the repair had changed or
moved (``global_route -start_incremental`` and ``-end_incremental``). Global routing stayed in its maze
stage for over 20 minutes on one thread::

  #0  grt::FastRouteCore::mazeRouteMSMD(...)
  #3  grt::GlobalRouter::updateDirtyRoutes(bool)
  #4  grt::GlobalRouter::endIncremental(bool)

It was stopped, and the stage now routes the whole design again, which took 51 minutes on 8 threads.

=============================  =================  =================
functional mode                before             after the repair
=============================  =================  =================
slew violations                436                0 (estimated)
capacitance violations         476                0 (estimated)
setup WNS, slow (ns)           -4.26              -2.78 (estimated)
setup TNS, slow (ns)           -2,722             -64 (estimated)
cells                          +128 buffers, 253 resized, then 223 upsized for setup
=============================  =================  =================

The new route has no router violation and no antenna violation, and global routing had no overflow.
The picture is ``runs/eco-1.png``, signal wires only. Read
with its own extraction the repaired design is still far from closed (run signoff-1). The new route
detours again round the SRAM strips, and the bank outputs load up to 521 fF against their limit of 64 fF::

  fail capacitance/func/slow_1p08V_125C: 613 pins over; worst u_core.u_bank7.u_sram/A_DOUT[5] 520.9 fF
  fail recovery/func/slow_1p08V_125C: -4.0419 ns, u_core.u_test_control.u_sync_core.sync_stage2 to
       u_core.u_merge.entry_address[54]/RESET_B

Repairs on one extraction do not hold once the design is routed again, so the next pass moves the causes
into placement: a buffer at each bank output inside the channel, the MBIST capture registers beside the
banks, the flattened channel gates kept in their fences, and a reset tree built like a clock tree from
the core synchronizer.
