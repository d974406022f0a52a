Route stage that keeps its work
===============================

The release 1.2 attempt on 2650fb0 lost everything past global route when its first antenna round
stopped with DRT-0206 on bank 7's SRAM read enable. The route stage now writes the first detailed
route as ``5_2_0_droute.odb`` and runs each antenna round in a session of its own
(``flow/route_rounds.sh``, ``flow/drt_antennas.tcl``). A round reads the last good database and
writes ``5_2_antenna_N.odb``. When the router stops with its connectivity error, the script reads the
nets it printed (``checkConnectivity break, net NAME``), and runs the round once more from the same
database with those nets' wires removed. A round that stops again, or ends with violations, is
dropped, and the last good database becomes ``5_2_route.odb``. The rounds report
(``5_2_antenna_rounds.rpt``) gives every try with its time and the nets still over the ratio.

Test on a router stop
---------------------

We could not wait for a routed database of the chip before the release run started, so the mechanism
was run on the flow's small ``gcd`` design for IHP SG13G2, routed by the stock flow in a scratch
folder (commit aea6c21 of the scripts, two threads). ``ROUTE_FAULT`` mirrors a routed load cell in
its site before the round's route, so its wires no longer reach the pins. That is what a legalizer
move does to a routed cell, and it gave the router's own DRT-0206.

First test, faults in round 2 on both tries (``1/1/_002_ 1/2/_002_ 2/1/_003_ 2/2/_001_``). The
fault in round 1 was repaired by the router without a stop.

::

  round  try  status    seconds detail
  1      1    ok             36 nets 0 diodes 0 moved 0 restart 25 violations 0 left 0
  2      1    stopped        34 ERROR DRT-0206, nets cut: _164_
  2      2    stopped        36 ERROR DRT-0206, nets cut: _159_
  output: 5_2_antenna_1.odb, the last good database, since round 2 was dropped; nets over the ratio: 0

Second test, the same fault on both tries of round 1 (``1/1/_003_ 1/2/_003_``). The retry removed
the wires of ``_164_`` and the router no longer stopped, but one Metal1 spacing violation between
``_164_`` and a clock leaf next to the mirrored cell was left, so the round was dropped and the first
pass stood.

::

  round  try  status    seconds detail
  1      1    stopped        35 ERROR DRT-0206, nets cut: _164_
  1      2    dropped       262 ended with violations: nets 0 diodes 0 moved 0 restart 38 violations 1 left 0
  output: 5_2_0_droute.odb, the last good database, since round 1 was dropped; nets over the ratio: 0

So the retry and the fallback have each taken effect on a real stop. A third test with a fault on
``_001_`` on both tries was stopped after 13 minutes in its retry, still at four violations. A retry
has no iteration limit of its own, so a round with a fault the router cannot clear costs the router's
full 64 iterations before it is dropped. The cause of the stops on the chip (what the rounds put or
move near the SRAMs' bottom-edge pins) is not settled by this test.

In the release 1.2 run
----------------------

The stage then ran on the chip in release 1.2 (``runs/release-1.2.rst``). Its second antenna round
stopped with ``DRT-0206`` on ``_00025_``, bank 7's SRAM read enable, and the retry with that net's wires
removed ended at no violation, so the run went on. The first round had moved 16 routed cells and ended at
no violation and ``ok`` without reconnecting their pins, and 29 nets reached sign-off cut. A round's
status therefore needs a check that every net is whole, which the stage does not have yet, and the rounds
on main now lock the routed cells while diodes are placed.
