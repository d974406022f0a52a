Route 1: global routing overflows in the north bank channel
===========================================================

Global routing ran on the clock tree database after its first functional
repair (``4_3_repair_func.odb``, copied into the flow variant
``backend_route``) with ``make -f flow/backend.mk route
FLOW_VARIANT=backend_route NUM_CORES=7``. Incremental repair at global route
is skipped (``SKIP_INCREMENTAL_REPAIR = 1``), so the stage only routes and
then repairs antennas. It never reached detailed routing.

The first attempt held back 0.65 of Metal2, 0.5 of Metal3 and 0.15 of
Metal4 and Metal5, the reserve that speeds up detailed routing on other IHP
designs::

  Layer     Direction    Resources     Resources    Reduction (%)
  Metal2     Vertical      2770137        922353          66.70%
  Metal3     Horizontal    3280374       1561349          52.40%

After pin access (252 s) it was still in its extra rounds against overflow
at round 14 of 30, 15 minutes in, and was stopped. The second attempt, with
0.3 on Metal2 and Metal3, ran all 30 rounds and failed::

  Metal3         2137121        317885           14.87%             1 /  0 / 12
  Metal5         2694975        204827            7.60%             2 /  0 / 64
  Total          8913878        837516            9.40%             3 /  0 / 76
  [ERROR GRT-0116] Global routing finished with congestion.

Overall use is under 15% on every layer, so the die has room. All 70
overflowing gcells lie in the north bank channel, between the top of banks
2 and 3 (y = 2539 um) and the bottom of banks 0 and 1 (y = 2689 um), in two
spots: x = 1418 to 1500 um and x = 2397 to 2441 um. They are horizontal, with
one or two wires over capacities of 23 to 25, and the nets there are the
bank data (``u_bank2.rdata``, ``bank_wdata``, ``u_sorter.channel_data``).
The report shrank from 40,992 lines after round 5 to 272 after round 30, so
the router was converging, but too slowly.

========================  ============  ============  ============
                          attempt 1     attempt 2     attempt 3
========================  ============  ============  ============
Metal2 / Metal3 reserve   0.65 / 0.5    0.3 / 0.3     0.3 / 0.15
Metal4 / Metal5 reserve   0.15 / 0.15   0.15 / 0.15   0.15 / 0
extra rounds              14, stopped   30            12
total overflow            not reported  76            0
run time (min)            15            31.5          9.4
========================  ============  ============  ============

The third attempt keeps less of the horizontal layers in reserve, 0.15 on
Metal3 and none on Metal5, since the overflow of one or two wires was under
the 18% of Metal5 that its reserve took. It ran on the end of the clock tree
chain (``backend/4_cts.odb``, all four modes repaired, flow variant
``backend``) and routed without overflow::

  Metal3         2702824        318565           11.79%             0 /  0 /  0
  Metal5         3273124        186147            5.69%             0 /  0 /  0
  Total         10057730        803740            7.99%             0 /  0 /  0
  [INFO GRT-0014] Routed nets: 44483

Its antenna repair and detailed routing had not finished when this record
was written.

Nothing was detailed-routed by then, so there is no DRC count, no antenna
result, no routed picture, no GDS and no sign-off run from this record.

The job was then stopped during antenna repair, before it wrote
``5_1_grt.odb``, so the next route starts again from ``backend/4_cts.odb``
with the third attempt's reserves.
