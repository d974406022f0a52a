# ECR fail-capture chip

The ECR chip takes one DUT site's fail records from a memory tester, merges repeated addresses, maps logical
to physical addresses, compresses runs of equal masks, sorts the runs into 512 row buckets and streams them
to the tester host in ascending row order. It is one flat IHP SG13G2 die of 3,760 x 3,760 um with an 81-pad
ring, ten SRAM macros and about 29,000 logic cells, clocked at 115 MHz, with staggered-shift scan
and MBIST.

![Final layout of release 1.2 after its ECO, drawn as a floorplan: cell density, SRAM outlines, the bank channels with their pin bands, the two pair mouths, the clock trunks from the south pads to the hub, the pair clock gates and the egress divider](runs/release-1.2.png)

The design is **not signed off**. The layout above is release 1.2 (`runs/release-1.2.rst`): one `make
signoff` from a clean clone at eight threads, started on commit cd69f34 and moved once, before its ECO, to
commit cc65103, whose layout it is. Its sign-off ended with SIGNOFF FAIL. Routing, LVS and parasitics fail,
because 29 signal nets are open, and the record check failed on a pending row with nothing left under it.
Slack, clocks, electrical and antenna are open. 21 checks pass, DRC, IR and the bench among
them, and idle power passes on sign-off's parasitics. `signoff/pending` lists
every open item of that run with its figure and cause.

The open nets are the worst result of the release, since one of them is bank 7's write strobe
(`u_core.u_bank7.write`), so the layout cannot be used as it stands. The first antenna round after detailed
routing legalized its diodes over the whole block and moved 16 routed cells off their wires, and neither
the router nor the round noticed. The cause and a fix that locks the routed cells while diodes are placed
are in `runs/antenna-sram-pins.rst`. The fix ran in release 1.3's route stage, whose three antenna rounds moved no routed cell. A check of
our own (`make check-open-nets`, `runs/open-nets.rst`) finds the same 29 nets in ten seconds, the antenna
rounds now route any net they cut again, and a copy of the release layout with those nets routed again
passes it, and passes sign-off's routing, LVS and parasitics checks run alone on it (two antenna nets are
left). That copy had no other sign-off check and is not a release.

## State of the layout

Release 1.3 (`runs/release-1.3.rst`) was not cut. Its `make signoff` (commit b0eeabf, moved before its
ECO to e798477) reached the ECO at 4 h 18 min into its session and was stopped there, so the layout
above and the table below stay release 1.2's. It showed the following, none of it yet through sign-off:

- The 1.0 ns repair slew target (`flow/repair_target.tcl`) took the route gate from -0.470 to -0.179 ns
  of setup in func and mbist and from -0.858 to -0.179 ns in capture, and capture's fast-corner hold from
  -0.026 to -0.005 ns, against a build of main's head beside it. It added 1,290 more cells at global
  route, and the first detailed route then took 2 h 04 min against 43 min in release 1.2.
- The antenna rounds, with the routed cells locked, moved no routed cell and cut no net. Two nets over
  the ratio were left.
- Detailed routing took hold from +0.05 ns at the gate to -0.137 ns at the slow corner and -0.094 ns at
  the fast one. The ECO, now in two routed halves, repairs hold in its second half, which the run did
  not reach. On a copy of release 1.2's ECO input one such round ended with setup met in every mode,
  no cut net, no clock pin over 150 ps and hold -0.024 ns at the fast corner (`runs/eco-halves.rst`).
- Endpoints that the timer marks as clock pins (the SPI's `read_shift_q` in shift and capture, where
  `scan_clk3` enters at `spi_mosi`) get hold cells of their own, because `repair_timing` skips them. That
  was release 1.2's last hold miss, and it was mended on a copy only.

To rebuild a layout of main: `make signoff` in a clean checkout. The route stage now needs about three
hours at eight threads, and we expect the whole build to take about five and a half hours on this machine.

## Targets and results

Rows that name the release 1.2 run come from its ECO layout and its whole sign-off. The SRAMs are timed by
the kit's Liberty views.

| target | specification | measured | run (commit) | state |
|---|---|---|---|---|
| ingress rate, sustained | at least 50.0 M records/s | 50.0 | sign-off of the release 1.2 run, bench (cc65103) | met on RTL |
| records per run word | 3.5 to 3.6 | 3.5504 | sign-off of the release 1.2 run, bench (cc65103) | met on RTL |
| records lost at full rate | 0 | 0, also with the link held while every bank read register is full | sign-off of the release 1.2 run, bench (cc65103) | met on RTL |
| eviction to bank write | at most 9 core cycles | 9, counted to the edge that writes the bank (11 of 12 runs print it, no assertion failure) | `make check-latency`, release 1.2 run (cc65103) | met |
| four-state reset | no control output unknown after reset | 0 unknown of 5,052 samples | `make check-reset-xprop`, release 1.2 run (cc65103) | met |
| bench runs | all pass | 17 of 17 on the RTL; on both netlists of the release layout 24 of 24 | sign-off of the release 1.2 run, bench and gatesim (cc65103) | met on the netlists; the layout has 29 open nets that the netlists do not show |
| MBIST on the final netlist | passes on every SRAM, slow and fast SDF | 12 of 12 ports pass with the slow corner's SDF (10,267 cycles) and 12 of 12 with the fast corner's (10,266), one line per port | `make mbist-netlist`, release 1.2 run (cc65103) | met on the netlist |
| coverage | 90% of lines and branches | 99.8% of lines, 99.3% of branches | sign-off of the release 1.2 run, coverage (cc65103) | met |
| mutants | 26 of 30, and 14 of 20 in control | 29 of 30 (96.7%), 20 of 20 with the pin monitor build (SRAM ports and clock gates); the design's own bench alone 27 of 30 and 15 of 20 | mutants (e02c316); sign-off of the release 1.2 run, mutants, passes | met |
| logic cells | about 32,000 (ceiling 64,000) | 31,275 cells after synthesis, 1,984 of them buffers; 31,247 counted by sign-off | release 1.2 run (cc65103), synthesis | met |
| utilization | 53% | 55.8% of the fixed core on the final layout | `make check-floorplan`, release 1.2 run (cc65103) | within the floorplan check's 4-point band |
| outline | die at most 14,138,000 um2, core at most 4,000,000 um2 | 14,138,000 and 3,999,600 um2 | sign-off of the release 1.2 run, goals (cc65103) | met |
| channel fences | at most 50% in every 50 um bin | 47.1 to 47.8% in each bank channel, densest bins 50.1 to 54.3%; mouths and bands pass | `make check-floorplan`, release 1.2 run (cc65103) | open |
| test groups | equal flop counts within 15% | 1,820, 1,879, 1,805 and 1,551 flops in scan_clk0 to scan_clk3 (mean 1,764) | `make clock-report`, release 1.2 run (cc65103) | met |
| scan chains on the final netlist | every chain shifts, with the turn to capture | 8 chains, 7,054 flops, 0 bad bits in shift and after capture (1,221 bits captured), no change of `scan_en` beside a pulse; chain table 328 lockup latches, 0 differences | `make check-scan-shift`, `make scan-table`, release 1.2 run (cc65103) | met on the netlist |
| setup, every mode, slow corner | no violation | func and mbist -0.810 ns (12 of 15,937 endpoints, sorter pipeline into `u_nonempty`), capture -1.102 ns (22 endpoints, into the bitmaps' `update_enable`), shift met; typical and fast corners met in every mode | sign-off of the release 1.2 run, slack (cc65103) | open |
| hold, every mode | no violation | -0.020 ns at the fast corner in shift (2 endpoints) and capture (4), `ing_snapshot_q[7]` into the SPI's `read_shift_q[7]`; met in func and mbist at every corner and in every mode at the slow and typical corners | sign-off of the release 1.2 run, slack (cc65103) | open |
| slew, capacitance, fanout | Liberty's and the SDC's limits | 52 pins over slew at the slow corner (worst 3.359 ns, limit 2.507 ns, stage B's `b_word_north[16]`), 13 or 14 over capacitance at the slow corner, 7 typical, 6 fast (worst 535.5 fF, limit 300 fF); 21 of 37 items pass | sign-off of the release 1.2 run, electrical (cc65103) | open |
| clock skew at port registers | 3% of the period or 500 ps (with macros) | every port register within its bar in every mode; clock-pin slew 237 ps at the typical corner (16 of 7,383 pins over 150 ps, bank 5's channel leaves) | sign-off of the release 1.2 run, clocks (cc65103) | open on clock-pin slew |
| clock balance of the test groups | within 0.4 ns of the group mean | capture, slow corner: 59 flops of scan_clk2 (-0.480/+0.379 ns) and 29 of scan_clk3 (up to +0.484 ns) outside; scan_clk0 and scan_clk1 inside | `make clock-report`, release 1.2 run (cc65103) | open |
| clock insertion delay | about 3 ns planned | group means 5.47 to 5.63 ns at the slow corner in capture | `make clock-report`, release 1.2 run (cc65103) | above the plan |
| hold buffers | under 8% of cell area | 1.98% | `make check-hold-buffers`, release 1.2 run (cc65103) | met |
| static IR drop, sign-off | 1.6% at workload power | passes, 2 of 2 items (power 54.6 mW) | sign-off of the release 1.2 run, ir (cc65103) | met |
| IR at 1.25 x shift power | 2% per rail | 0.787% (VDD), 0.562% (VSS), fed at the pad ring | `make check-shift-ir`, release 1.2 run (cc65103) | met |
| IR at 1.25 x functional power | 2% per rail | 0.463% (VDD), 0.450% (VSS), fed at the pad ring, on sign-off's typical parasitics | `make ir-reports`, release 1.2 run (cc65103) | met |
| idle standard-cell power | at most 15% of full load | 14.4% (idle 3.79 mW, workload 26.38 mW) on sign-off's typical-corner parasitics | idle power after sign-off, release 1.2 run (cc65103) | met |
| routing, antennas | no violation | 29 of 47,496 signal nets open (cells moved by the first antenna round's legalization), 12 nets over the antenna ratio, all among the open ones | sign-off of the release 1.2 run, routing and antenna (cc65103) | failed |
| DRC | no marker | passes, 3 of 3 items, with seal ring and fill | sign-off of the release 1.2 run, drc (cc65103) | met, without the extra rules |
| LVS | clean | 26 of 27 items; the 29 open nets each in two pieces; no cut pair that the extraction merges in 997,103 cuts | sign-off of the release 1.2 run, lvs; `make check-via-pairs`, release 1.2 run (cc65103) | failed |
| hand-off views | every view, an arc for every budgeted port | 14 of 14 files, 168 of 168 port arcs (56 ports with a budget, 3 corners) | `make views`, release 1.2 run (cc65103) | met |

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
| `make cts`, `make route`, `make finish` | the back end on the placed database: clock tree with repair mode by mode, global route with its repair sessions and the route gate, the first detailed route (saved as `5_2_0_droute.odb`) and up to three antenna rounds, each in its own session with a retry after `DRT-0206` (`5_2_antenna_rounds.rpt`), extraction; `make route` stops before detailed routing when the route gate is missed, and `ROUTE_GATE_STOP=0` goes on |
| `make eco`, `make gds` | the timing ECO in rounds on the routed and extracted database, each round writing its own database, up to three rounds with none begun after `ECO_DEADLINE`. A round has two routed and extracted halves. The first sizes the clock leaf drivers (round 1 only) and repairs slew and setup, with every new net estimated from placement. The second sizes the clock leaves again on the first half's extraction, resizes the first half's own cells and repairs hold by mode and corner (`ECO_HOLD_MARGIN_SLOW`, `ECO_HOLD_MARGIN_FAST`). The round that goes on has the best setup TNS among those within 0.005 ns of the least hold TNS (`6_eco_rounds.rpt`). The GDS, with seal ring and fill, is written only when the final layout has no open net |
| `make signoff` | everything above from a clean checkout, then the whole `signoff run` on six threads beside the views, the project's checks and reports, then `make handoff` (hours, outside CI) |
| `make handoff` | after sign-off: `signoff run --release` in `build/signoff_release`, with the correlation table and the paths between test groups on sign-off's parasitics beside it |
| `make checks`, `make ir-reports`, `make clock-report` | the project's own checks (scan shift, four-state reset, idle power, shift IR, hold buffers, latency, floorplan on the final layout, open nets on the final layout, cut pairs that the LVS extraction merges, test clock pads against data pins on the synthesized netlist, March C- on the final netlist, scan chain table), the IR reports of both modes and the clock report |
| `make group-paths GROUP_PATHS_ODB=...`, `make correlation` | capture paths between test groups on a global route (or on a routed layout with `GROUP_PATHS_SPEF_slow` and `GROUP_PATHS_SPEF_fast`), by start and end unit; slow-corner setup and fast-corner hold of the worst paths under the global route estimate, the flow's extraction and sign-off's parasitics |
| `make views` | hand-off views under `build/views`: GDS, LEF, Liberty and SPEF at three corners, netlist with and without supply pins, SDC of each mode, then the views check |
| `make mbist-netlist`, `make scan-table` | March C- on the final netlist with the slow and the fast corner's SDF, one line per SRAM port each; the table of the eight chains |
| `make picture`, `make drc-extra` | the picture of the final layout; the kit's extra DRC rules on the final GDS (hours) |
| `make model` | the Murphi models (outside CI) |

`build/` is scratch; every result is rebuilt from committed files.
