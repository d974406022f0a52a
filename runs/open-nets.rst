Open nets of release 1.2
========================

Sign-off of release 1.2 found 29 signal nets open (routing, LVS and parasitics). The router's own
connectivity check had caught one of them in the second antenna round, and the rest ended every round at
no violation. We wrote a check of our own, ``scripts/open_nets.tcl`` (``make check-open-nets``, procs in
``flow/open_nets.tcl``): a pin counts as reached when a wire or via shape of its net on one of the pin's
layers overlaps the pin's box. It takes about ten seconds on the chip.

Where the nets were cut
-----------------------

The check on each database that release 1.2's run wrote (``/var/cache/ecr_r12x``, commit cc65103):

=================================  ===========
database                           open nets
=================================  ===========
``5_2_0_droute.odb``, first pass   0
``5_2_antenna_1.odb``              17
``5_2_antenna_2.odb``              18
``5_2_antenna_3.odb``              20
``6_eco_round_0.odb``, ECO input   20
``eco/6_final.odb``, ECO round 1   29
=================================  ===========

Every antenna round, the route stage's and the ECO's, cut nets at the cells its diode legalization moved,
and none of them reported it. The 29 equal sign-off's count, and the names it printed (``_09711_``,
``u_core.u_sorter.channel_data[458]``, ``net8489``, ``u_core.u_bank7.write``, a clock leaf of bank 7's
``access_clk``) are among them. The check fails on the release layout::

  CHECK open_nets FAIL 29 of 47500 nets have a pin that no wire reaches (10 s)

Mending them
------------

A copy of the release layout had the wires of the 29 nets removed and ran ``detailed_route`` at eight
threads (1 min 43 s for its passes). It ended at no violation, and the check then passes::

  CHECK open_nets PASS 0 of 47500 nets have a pin that no wire reaches (10 s)

Before that, a ``detailed_route`` on the unchanged copy ended at no violation without a stop, so the
router's own check does not see these nets. The mended copy then got the flow's GDS with seal ring and
fill (10 min 25 s) in a clone of cc65103, and ``signoff run --only routing,lvs,parasitics,antenna`` with
its own ``--out`` (four threads)::

  OPEN  antenna      0 of 1 items passed, 56 s
  PASS  parasitics   3 of 3 items passed, 324 s
  PASS  routing      5 of 5 items passed, 445 s
  PASS  lvs          27 of 27 items passed, 1234 s
  SIGNOFF PARTIAL ecr_chip (not signed off): 3 passed; open: antenna; not run: ...

The two antenna nets (``net10548`` at ``u_fifo.bist_ren_q``, ratio 484.47, and ``net14371`` at
``u_fifo.bist_expect_q``, 478.84) are among the rerouted ones, which got no diode. The copy has no ECO
after the mend, no other sign-off check ran on it, and it is not a release.

In the flow
-----------

Each antenna round of the route stage (``flow/drt_antennas.tcl``) now runs the check after its route,
routes the cut nets again once, and counts any net still cut as a violation, so that
``flow/route_rounds.sh`` drops the round. The ECO's route step (``flow/eco_droute.tcl``) treats a cut net
as it treats a net without wires and retries. On the flow's gcd design, with a routed load mirrored before
the route of round 1, the router ended at no violation with three nets cut, the round routed them again,
and the check passed on its database::

  [WARNING FLW-0092] Antenna round 1 left 3 nets cut, routed again: _002_ _034_ _052_
  round  try  status    seconds detail
  1      1    ok             70 nets 0 diodes 0 moved 0 cut 3 restart 25 violations 0 left 0

``make checks`` and so ``make signoff`` run the check on the final layout. None of this has run in a whole
build of the chip.
