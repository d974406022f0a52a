# ECR fail-capture chip

The ECR chip takes one DUT site's fail records from a memory tester, merges repeated addresses, maps logical
to physical addresses, compresses runs of equal masks, sorts the runs into 512 row buckets and streams them
to the tester host in ascending row order. It is one flat IHP SG13G2 die of 3,760 x 3,760 um with an 81-pad
ring, ten SRAM macros and about 29,000 logic cells, clocked at 115 MHz, with staggered-shift scan
and MBIST.

![Global route of trial route-9 drawn as a floorplan: cell density, SRAM outlines, the slots in the inner bank rows, the bank channels with their pin bands and the two pair mouths at their east ends, the clock trunks from the south pads to the hub, the pair clock gates at the hub and the egress divider beside the egress registers](runs/route-9.png)

The design is **not signed off**, and release 1.1 has not been cut. Main holds the RTL and back end of
the fourth closure round: `spi_mosi` and `spi_cs_n` reach no data input in scan mode, the FIFO read side
sits in test group 0 with the merge window and the mouth read registers in group 3 with the output
select, the bank channels have a band in front of their pins that holds only the read registers, global
routing has less Metal2 and Metal3 over the channels and mouths, and the route gate stops a working
build that misses it. The last whole sign-off, signoff-3, ran on route-6, two rounds back, and the rows
of the table below that come from it are marked so. `signoff/pending` lists every open item with its
figure.

## State of the layout

Trial route-9 (`runs/route-9.rst`) is this round's flow at eight threads from a clean clone. Its global
route at sign-off's RC meets setup in every mode at every corner for the first time on this chip (func,
mbist and capture +0.13 ns, no overflow), but not hold: -0.20 ns at the slow corner in every mode on one
BIST compare register and -0.15 ns at the fast corner in capture on the stage B copies into the bank
channels. The route gate therefore stopped the build. Detailed routing was then run on that global route
to measure it. It ended with no violation after 1 h 28 min, its two antenna rounds included (route-8: 1 h
54 min for the first pass, then more than two hours of antenna rounds), against a bar of 45 minutes, and
two nets stay over the antenna ratio. The flow's own extraction of that route, read as sign-off reads it,
gives func setup -0.38 ns and fast-corner hold -0.26 ns (not signed off). Because the trial missed the gate and the routing bar, the closing
run of release 1.1 has not started, and no ECO, sign-off or project check has run on this round's RTL.

Run route-8 (`runs/route-8.rst`) was the last round's closing run: global route -0.28 ns (func) and
-0.76 ns (capture), capture hold -0.60 ns from `spi_mosi`, and detailed routing 1 h 54 min for its first
pass. Run route-6 (`runs/route-6.rst`) is the layout with the whole sign-off (signoff-3) and the
project's checks on it. Release 1.0 (`runs/release-1.0.rst`, commit daa4e2c) is the last hand-off; the
RTL and the back end have changed since.

To rebuild the current layout: `make signoff` in a clean checkout (hours at eight threads).

## Targets and results

Rows marked "route-6" come from the previous round's layout and RTL (signoff-3 and the project's checks
on it); the other rows come from the current RTL and back end, in the run named. Timing comes from the
layout's extracted parasitics unless a global route estimate is named; the SRAMs are timed by the kit's
Liberty views.

| target | specification | measured | run (commit) | state |
|---|---|---|---|---|
| ingress rate, sustained | at least 50.0 M records/s | 50.0 | bench in CI (6d3490a) | met on RTL |
| records per run word | 3.5 to 3.6 | 3.5504 | bench in CI (6d3490a) | met on RTL |
| records lost at full rate | 0 | 0, also with the link held while every bank read register is full | bench in CI (6d3490a) | met on RTL |
| eviction to bank write | at most 9 core cycles | 9, counted to the edge that writes the bank | bench assertion in CI (6d3490a) | met on RTL |
| four-state reset | no control output unknown after reset | 0 unknown of 5,052 samples | `make check-reset-xprop`, route-6 | met on route-6 |
| bench runs | all pass | 17 of 17 on the RTL; on both netlists of route-6 from four starts (24 of 24) | bench in CI (6d3490a); signoff-3, gatesim | met on RTL, netlists of route-6 |
| MBIST on the final netlist | passes on every SRAM, slow and fast SDF | route-6: 12 of 12 ports pass with the slow corner's SDF and 12 of 12 with the fast corner's, and every port in signoff-3's gate-level simulation; the current RTL's march takes 10,260 cycles and passes in the bench | signoff-3, gatesim; `make mbist-netlist`, route-6; bench in CI (6d3490a) | met on route-6 and on RTL |
| coverage | 90% of lines and branches | 99.8% of lines, 99.3% of branches | coverage in CI (076c365) | met |
| mutants | 26 of 30, and 14 of 20 in control | 29 of 30 (96.7%), 20 of 20 with the pin monitor build (SRAM ports and clock gates); the design's own bench alone 27 of 30 and 15 of 20 | mutants (e02c316) | met |
| logic cells | about 32,000 (ceiling 64,000) | 37,656 cells in all after synthesis, of them 8,296 buffers, `MERGE_ENTRIES` = 24 (place-14: 29,135 logic cells, 32,204 in all) | synthesis of route-9 (010e841); place-14 (6d3490a) | nearest value in the accepted range |
| utilization | 53% | 55.4% of the fixed core on the final layout | `make check-floorplan`, route-6 | within the floorplan check's 4-point band |
| outline | die at most 14,138,000 um2, core at most 4,000,000 um2 | 14,137,600 and 3,999,560 um2 | signoff-3, goals, route-6 | met |
| test groups | equal flop counts within 15% | 1,820, 1,818, 1,629, 1,788 scan flops (mean 1,764, group 2 8% below) | placement of route-9, `make check-floorplan` | met |
| scan chains on the final netlist | every chain shifts, with the turn to capture | 8 chains, 6,365 flops, 250 lockup latches, 0 bad bits, no change of `scan_en` beside a pulse | `make check-scan-shift`, `make scan-table`, route-6 | met |
| setup, every mode, slow corner | no violation | func and mbist -1.14 ns (769 endpoints); capture -1.90 ns (1,178); shift met. Current RTL, global route estimate at sign-off's RC: func, mbist and capture +0.13 ns, shift +5.0 ns | signoff-3, slack, route-6; route gate of route-9 (ce12eba) | open until sign-off |
| hold, every mode | no violation | func -0.24 ns (slow, 2 endpoints), -0.17 ns (fast, 6); capture -0.15 ns (slow, 2), -0.13 ns (fast, 9); shift -0.08 ns (slow, 1); mbist met. Current RTL, global route estimate: -0.20 ns at the slow corner in every mode (one BIST compare register), -0.04 ns at the fast corner in func and mbist, -0.15 ns at the fast corner in capture (TNS -1.62 ns) | signoff-3, slack, route-6; route gate of route-9 (ce12eba) | open |
| slew, capacitance, fanout | Liberty's and the SDC's limits | 391 pins over slew, 217 over capacitance, fanout met | signoff-3, electrical, route-6 | open |
| clock skew at port registers | 3% of the period or 500 ps (with macros) | 0.81 ns in shift (1 of 1,720), 0.51 ns in capture (1 of 35); clock-pin slew 587 ps (47 of 6,615 pins over 150 ps) | signoff-3, clocks, route-6 | open |
| clock insertion delay | about 3 ns planned | group means 3.58 to 3.96 ns at the slow corner (capture), spreads inside groups 1 to 3 of 0.77 to 1.08 ns; `clk_div2` 0.34 ns after the `clk` mean (slow), 0.13 ns (fast) | `make clock-report`, route-6 | above the plan |
| divided clock against its neighbours | within about 0.3 ns | `clk_div2` 0.28 ns after the `clk` mean at the slow corner and 0.08 ns at the fast one on the clock-tree database; 0.34 and 0.13 ns routed | `make clock-report`, cts-8 and route-6 | met at the tree, 0.04 ns over when routed |
| hold buffers | under 8% of cell area | 3.12% | `make check-hold-buffers`, route-6 | met |
| static IR drop, sign-off | 1.6% at workload power | 0.45% (VDD), 0.37% (VSS) at 63.7 mW | signoff-3, ir, route-6 | met |
| IR at 1.25 x shift power | 2% per rail | 0.69% (VSS), 0.55% (VDD) at 1.25 x 118 mW, fed at the pad ring | `make check-shift-ir`, route-6 | met |
| IR at 1.25 x functional power | 2% per rail | 0.60% (VSS), 0.51% (VDD) at 1.25 x 65.2 mW, fed at the pad ring | `make ir-reports`, route-6 | met |
| idle standard-cell power | at most 15% of full load | current RTL: 13.5% on route-9's routed database with the flow's extraction (idle 3.49 mW, of it 2.75 mW clock network; workload 25.98 mW), 10.9% on its tree database; route-6: 17.4% routed (idle 5.97 mW, workload 34.40 mW), 13.6% on its tree database | `make check-idle-power`, route-9 routed and its tree (cts-12); route-6 and cts-8 | met on route-9, not signed off |
| routing, antennas | no violation | 0 router violations; one net over the antenna ratio (383 against 200). Current RTL: 0 router violations after 1 h 28 min of detailed routing, two nets over the ratio in the flow's own check (377 and 232) | signoff-3, routing and antenna, route-6; detailed routing of route-9 (ce12eba) | open |
| DRC | no marker | no marker (936 bond-pad markers inside the kit's pad cells not counted), density met | signoff-3, drc, route-6 | met, without the extra rules |
| LVS | clean | clean; the check for cut pairs that the extraction merges finds no pair | signoff-3, lvs; `make check-via-pairs`, route-6 | met |
| hand-off views | every view, an arc for every budgeted port | 14 files, 168 of 168 port arcs, on release 1.0; not built since | `make views`, release-1.0 | not rebuilt |

signoff-3 leaves out the kit's extra DRC rules (`extra_rules = false`). `make drc-extra` last ran on the
GDS of an earlier layout (eco-1); see `runs/release-1.0.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ecr_chip` is the pad ring, `ecr_core` the core |
| `tb/` | self-checking chip testbench and its reference model |
| `model/` | Murphi models of the bucket store protocol (`make model`) |
| `constraints/` | one SDC for the modes func, shift, capture and mbist |
| `flow/` | Tcl flow on OpenROAD-flow-scripts: floorplan, pad ring, macros, power grid, scan, placement, clock tree, routing, ECO, fill |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/`, `mk/` | the project's own checks and hand-off analyses |
| `doc/` | specification and hand-off: `plan.rst`, `interface.rst`, `design_review.rst`, `integration.rst` |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS signs the design off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and the IHP
SG13G2 kit in `$PDK_ROOT`. `make model` also needs Debian's `rumur`.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | sign-off of lock, design, bench, coverage and mutants; the flow through global placement with its checks; the test clock pads against data pins on the synthesized netlist; `signoff --early` on the placed database; the floorplan check |
| `make synth`, `make floorplan`, `make place` | the flow's stages through placement, each saving a database under `build/flow` |
| `make cts`, `make route`, `make finish` | the back end on the placed database: clock tree with repair mode by mode, routing, extraction; `make route` stops before detailed routing when the route gate is missed, and `ROUTE_GATE_STOP=0` goes on |
| `make eco`, `make gds` | the timing ECO on the extracted database (setup by mode, then hold by mode and corner), routing only the nets it changed and timing every mode again, with up to two more hold rounds while hold misses remain; then the GDS with seal ring and fill |
| `make signoff` | everything above from a clean checkout, then the whole `signoff run`, the project's checks, reports and views (hours, outside CI) |
| `make checks`, `make ir-reports`, `make clock-report` | the project's own checks (scan shift, four-state reset, idle power, shift IR, hold buffers, latency, floorplan on the final layout, cut pairs that the LVS extraction merges, test clock pads against data pins on the synthesized netlist, March C- on the final netlist, scan chain table), the IR reports of both modes and the clock report |
| `make group-paths GROUP_PATHS_ODB=...`, `make correlation` | capture paths between test groups on a global route, by start and end unit; slow-corner setup and fast-corner hold of the worst paths under the global route estimate, the flow's extraction and sign-off's parasitics |
| `make views` | hand-off views under `build/views`: GDS, LEF, Liberty and SPEF at three corners, netlist with and without supply pins, SDC of each mode, then the views check |
| `make mbist-netlist`, `make scan-table` | March C- on the final netlist with the slow and the fast corner's SDF, one line per SRAM port each; the table of the eight chains |
| `make picture`, `make drc-extra` | the picture of the final layout; the kit's extra DRC rules on the final GDS (hours) |
| `make model` | the Murphi models (outside CI) |

`build/` is scratch; every result is rebuilt from committed files.
