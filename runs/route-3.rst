Route 3: the first detailed route, and what extraction showed
=============================================================

The clock tree database of run cts-2 was routed with ``make route NUM_CORES=8`` at commit cb907ea, with the
global-route reserves of run route-1's third attempt (0.3 on Metal2, 0.15 on Metal3 and Metal4, none on
Metal5). Incremental repair at global route is still skipped.

============================  =================================================
step                          result
============================  =================================================
global route                  overflow 0 on every layer, 7,129,879 um, 2.5 min
antenna repair at global      524 violations, then 0 after jumpers and 391 diodes
detailed route                0 violations after iteration 4, 24 min
antenna repair after detail   20 nets, then 2, then 0, each with a new detailed route
whole stage                   50 min on 8 threads, 4.3 GB
============================  =================================================

::

  Metal2         1849202        191805           10.37%             0 /  0 /  0
  Metal3         2702824        325041           12.03%             0 /  0 /  0
  Metal5         3273124        201679            6.16%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

The picture is ``runs/route-3.png``, signal wires only. The bank crossbar runs on Metal5 over the strips
(the horizontal bands), and the egress and ingress buses reach the east and west pads.

What extraction showed
----------------------

The flow's final report extracted the routed database, and a first sign-off run on it (timing, layout
and logic groups) read slews far beyond anything placement had estimated::

  fail slew/func/slow_1p08V_125C: 1771 pins over; worst ...g_bank[6].u_channel.read_arriving/D 7.212 ns
  fail capacitance/func/slow_1p08V_125C: 776 pins over; worst fanout7872/X 781.5 fF (at most 300),
       u_core.u_bank2.u_sram/A_DOUT[60] 527.4 fF (at most 64)
  fail setup/func/slow_1p08V_125C: -4.9654 ns

Two kinds of net cause most of it. Each bank output bit feeds its read register in the bank channel and
the MBIST capture register in the central band, and the wire between them has to go round or over the
SRAM strip that lies between, far longer than the pins' bounding box that placement estimates from. And
gates of the bank channel logic that synthesis flattened lost their module, so the channel fences did not
hold them: ``_32768_``, a ``sg13g2_nor2_1`` of bank 6's channel, sits 400 um from the register it drives
and loads 0.5 pF. No repair ran between placement and the extracted database, so nothing buffered them.

The fix that followed is the timing ECO of ``flow/eco_timing.tcl`` on the extracted database (run eco-1).
Buffers at the bank outputs and keeping the flattened channel gates in their fences belong in the
placement, which is left for the next pass.
