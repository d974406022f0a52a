# ECR fail-capture chip

The ECR chip takes one DUT site's fail records from a memory tester, merges repeated addresses, maps logical
to physical addresses, compresses runs of equal masks, sorts the runs into 512 row buckets and streams them
to the tester host in ascending row order. It is one flat IHP SG13G2 die of 3,760 x 3,760 um with an 81-pad
ring, ten SRAM macros and about 29,000 logic cells, clocked at 115 MHz, with staggered-shift scan
and MBIST.

![Final layout of the release 1.1 run after its ECO, drawn as a floorplan: cell density, SRAM outlines, the slots in the inner bank rows, the bank channels with their pin bands and the two pair mouths at their east ends, the clock trunks from the south pads to the hub, the pair clock gates at the hub and the egress divider beside the egress registers](runs/release-1.1.png)

The design is **not signed off**. The layout above is release 1.1 (`runs/release-1.1.rst`): one `make
signoff` of the fourth closure round's RTL and back end from a clean clone of commit 935f3fb at eight
threads, started at 00:15 UTC and taken up in a second session from its stamps. Its sign-off ended with
SIGNOFF FAIL: 24 checks pass, the record check failed (runs/signoff.csv held route-6's figures), and
slack, clocks, electrical and antenna are open. `signoff/pending` lists every open item of that run with
its figure and cause.

The release 1.2 run (`runs/release-1.2.rst`, commit 2650fb0) stopped in detailed routing: the first
antenna round's reroute broke the net into bank 7's SRAM read enable (`DRT-0206`), so it has no ECO, GDS or
sign-off, and release 1.1 stays the latest release.

## State of the layout

The release run reproduced trial route-9's placement, tree and global route exactly, so its route gate
missed hold as route-9's did (-0.20 ns at the slow corner in every mode, -0.15 ns at the fast corner in
capture) and `make signoff` went on. Detailed routing took 1 h 24 min with two antenna rounds. Before the
ECO, the flow's extraction read func setup -0.38 ns, capture setup -0.80 ns and hold -0.86 ns at the slow
corner in every mode (the channels' BIST compare, 1.2 ns late in the tree). The ECO took 1 h 30 min
against its 45-minute budget, most of it detailed routing of 2,017 changed nets.

Main has moved on since the release commit. The fifth closure round (doc/plan.rst, "Changes after
route-9") puts stage B's copies into the channels' test group, synthesizes without ABC's wire loads
(31,347 cells, 1,988 buffers), makes the tree cells FIRM and puts clock buffers into their registers'
fences, repairs hold last at global route with a four-mode setup guard that is timed again after every
session, puts delay cells before output pads, scales Metal5 capacitance by 2.6 in the estimate and opens
TopMetal1 to signals. Its trial route-10 (`runs/route-10.rst`, commit 1bfb4ea) met slow-corner hold in
every mode at its route gate and put each BIST compare within 0.15 ns of its source, but missed the gate
on func setup (-0.51 ns, two hold cells on the bitmap search) and on fast-corner hold (-0.05 ns). No
layout of the fifth round has been routed in full or signed off.

To rebuild a layout of main: `make signoff` in a clean checkout (about six hours at eight threads).

## Targets and results

Rows that name the release 1.1 run come from its ECO layout and its whole sign-off. The SRAMs are timed by
the kit's Liberty views.

| target | specification | measured | run (commit) | state |
|---|---|---|---|---|
| ingress rate, sustained | at least 50.0 M records/s | 50.0 | bench in CI (6d3490a) | met on RTL |
| records per run word | 3.5 to 3.6 | 3.5504 | bench in CI (6d3490a) | met on RTL |
| records lost at full rate | 0 | 0, also with the link held while every bank read register is full | bench in CI (6d3490a) | met on RTL |
| eviction to bank write | at most 9 core cycles | 9, counted to the edge that writes the bank | `make check-latency`, release 1.1 run (935f3fb) | met |
| four-state reset | no control output unknown after reset | 0 unknown of 5,052 samples | `make check-reset-xprop`, release 1.1 run (935f3fb) | met |
| bench runs | all pass | 17 of 17 on the RTL; on both netlists of the release layout 24 of 24 | sign-off of the release 1.1 run, bench and gatesim (935f3fb) | met |
| MBIST on the final netlist | passes on every SRAM, slow and fast SDF | 12 of 12 ports pass with the slow corner's SDF (10,267 cycles) and 12 of 12 with the fast corner's, one line per port | `make mbist-netlist`, release 1.1 run (935f3fb) | met |
| coverage | 90% of lines and branches | 99.8% of lines, 99.3% of branches | sign-off of the release 1.1 run, coverage (935f3fb) | met |
| mutants | 26 of 30, and 14 of 20 in control | 29 of 30 (96.7%), 20 of 20 with the pin monitor build (SRAM ports and clock gates); the design's own bench alone 27 of 30 and 15 of 20 | mutants (e02c316) | met |
| logic cells | about 32,000 (ceiling 64,000) | release 1.1: 37,656 cells after synthesis, 8,296 of them ABC buffers that the floorplan removes (29,268 standard cells left); main since 9f2d59f: 31,347 and 1,988 (ABC without wire loads) | release 1.1 (935f3fb); synthesis of route-10 (1bfb4ea) | nearest value in the accepted range |
| utilization | 53% | 55.6% of the fixed core on the final layout | `make check-floorplan`, release 1.1 run (935f3fb) | within the floorplan check's 4-point band |
| outline | die at most 14,138,000 um2, core at most 4,000,000 um2 | 14,137,600 and 3,999,560 um2 | sign-off of the release 1.1 run, goals (935f3fb) | met |
| test groups | equal flop counts within 15% | release 1.1: 1,820, 1,818, 1,629, 1,788 scan flops (mean 1,764); main since a0d292a: 1,821, 1,818, 1,805, 1,612 with stage B in group 2 | placement of release 1.1 (as route-9); synthesis of a0d292a | met |
| scan chains on the final netlist | every chain shifts, with the turn to capture | 8 chains, 7,055 flops, 0 bad bits in shift and after capture (700 bits captured), no change of `scan_en` beside a pulse | `make check-scan-shift`, release 1.1 run (935f3fb) | met |
| setup, every mode, slow corner | no violation | func and mbist -1.455 ns (112 of 15,926 endpoints, the bitmap search), capture -1.675 ns (234, the drain's clears of the bitmaps), shift +6.695 ns; typical and fast corners met in every mode | sign-off of the release 1.1 run, slack (935f3fb) | open |
| hold, every mode | no violation | func, mbist and shift -0.083 ns slow, -0.032 typical, -0.010 fast (2 or 3 endpoints, bank 1's channel address into a lockup latch); output hold -0.071 ns fast in func and mbist (6 of 19 egress ports); capture -0.197 ns slow, -0.149 typical, -0.119 fast (stage B's north copy into bank 1) | sign-off of the release 1.1 run, slack (935f3fb) | open |
| slew, capacitance, fanout | Liberty's and the SDC's limits | 129 pins over slew at the slow corner (worst 4.226 ns, limit 2.507 ns, stage B's south word register), 109 over capacitance (worst 668.7 fF, limit 300 fF), 13 of 37 items pass | sign-off of the release 1.1 run, electrical (935f3fb) | open |
| clock skew at port registers | 3% of the period or 500 ps (with macros) | shift: 1.361 ns on the divider register (`scan_clk3`), 1.285 ns on bank 7's channel `access_enable` (`scan_clk2`, 63 registers over); clock-pin slew 312 ps at the typical corner (244 of 7,371 pins over 150 ps) | sign-off of the release 1.1 run, clocks (935f3fb) | open |
| clock insertion delay | about 3 ns planned | group means 5.06 to 5.22 ns at the slow corner in capture, 3.09 to 3.21 ns typical; spreads inside groups of 0.47 ns (group 0) to 1.80 ns (group 2) at the slow corner | `make clock-report`, release 1.1 run (935f3fb) | above the plan |
| divided clock against its neighbours | within about 0.3 ns | `clk_div2` leaves 0.181 ns before the `clk` mean at the slow corner and 0.073 ns at the fast one (func) | `make clock-report`, release 1.1 run (935f3fb) | met |
| hold buffers | under 8% of cell area | 2.48% | `make check-hold-buffers`, release 1.1 run (935f3fb) | met |
| static IR drop, sign-off | 1.6% at workload power | passes, 2 of 2 items (power 54.3 mW) | sign-off of the release 1.1 run, ir (935f3fb) | met |
| IR at 1.25 x shift power | 2% per rail | 0.825% (VSS), 0.562% (VDD), fed at the pad ring | `make check-shift-ir`, release 1.1 run (935f3fb) | met |
| IR at 1.25 x functional power | 2% per rail | 0.875% (VSS), 0.338% (VDD), fed at the pad ring, on sign-off's typical parasitics | `make ir-reports`, release 1.1 run (935f3fb) | met |
| idle standard-cell power | at most 15% of full load | 13.4% (idle 3.49 mW, workload 26.08 mW) on sign-off's typical-corner parasitics | idle power after sign-off, release 1.1 run (935f3fb) | met |
| routing, antennas | no violation | routing passes; 3 nets over the antenna ratio on Metal3 (232.63, 265.36, 455.72 against 200), left by the ECO's reroute | sign-off of the release 1.1 run, routing and antenna (935f3fb) | open |
| DRC | no marker | passes, 3 of 3 items, with seal ring and fill | sign-off of the release 1.1 run, drc (935f3fb) | met, without the extra rules |
| LVS | clean | clean, 27 of 27 items; no cut pair that the extraction merges in 1,007,283 cuts | sign-off of the release 1.1 run, lvs; `make check-via-pairs` (935f3fb) | met |
| hand-off views | every view, an arc for every budgeted port | 14 of 14 files, 168 of 168 port arcs (56 ports with a budget, 3 corners) | `make views`, release 1.1 run (935f3fb) | met |

Sign-off leaves out the kit's extra DRC rules (`extra_rules = false`). `make drc-extra` last ran on the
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
| `make signoff` | everything above from a clean checkout, then the whole `signoff run` on six threads beside the views, the project's checks and reports, then `make handoff` (hours, outside CI) |
| `make handoff` | after sign-off: `signoff run --release` in `build/signoff_release`, with the correlation table and the paths between test groups on sign-off's parasitics beside it |
| `make checks`, `make ir-reports`, `make clock-report` | the project's own checks (scan shift, four-state reset, idle power, shift IR, hold buffers, latency, floorplan on the final layout, cut pairs that the LVS extraction merges, test clock pads against data pins on the synthesized netlist, March C- on the final netlist, scan chain table), the IR reports of both modes and the clock report |
| `make group-paths GROUP_PATHS_ODB=...`, `make correlation` | capture paths between test groups on a global route (or on a routed layout with `GROUP_PATHS_SPEF_slow` and `GROUP_PATHS_SPEF_fast`), by start and end unit; slow-corner setup and fast-corner hold of the worst paths under the global route estimate, the flow's extraction and sign-off's parasitics |
| `make views` | hand-off views under `build/views`: GDS, LEF, Liberty and SPEF at three corners, netlist with and without supply pins, SDC of each mode, then the views check |
| `make mbist-netlist`, `make scan-table` | March C- on the final netlist with the slow and the fast corner's SDF, one line per SRAM port each; the table of the eight chains |
| `make picture`, `make drc-extra` | the picture of the final layout; the kit's extra DRC rules on the final GDS (hours) |
| `make model` | the Murphi models (outside CI) |

`build/` is scratch; every result is rebuilt from committed files.
