# ECR fail-capture chip

The ECR chip takes one DUT site's fail records from a memory tester, merges repeated addresses, maps logical
to physical addresses, compresses runs of equal masks, sorts the runs into 512 row buckets and streams them
to the tester host in ascending row order. It is one flat IHP SG13G2 die of 3,760 x 3,760 um with an 81-pad
ring, ten SRAM macros and about 48,800 placed cells, clocked at 115 MHz, with staggered-shift scan and MBIST.

![Final routed layout, signal wires, run eco-1](runs/eco-1.png)

The design is **not signed off**. The full flow runs from RTL to a routed, sealed and filled GDS, and the
whole sign-off command has run on it in all four modes at every corner (run signoff-1). Routing, DRC, LVS,
antennas, the power grid, IR, equivalence, crossings and the final-netlist simulations pass. Timing does
not: extraction showed long detours round the SRAM strips that placement did not estimate, and the clock
tree spreads too far between groups, so setup, recovery, slew and clock skew miss in several modes.
`signoff/pending` lists every open item with its figure, and `runs/` holds the record of each run.

The RTL is frozen at commit 094dd4f. The core box is 2,000.16 x 1,999.62 um (3,999,560 um2) and the die
3,760 x 3,760 um (14,137,600 um2); `doc/plan.rst` gives the derivation.

## Targets and results

| target | specification | measured | run (commit) | state |
|---|---|---|---|---|
| ingress rate, sustained | at least 50.0 M records/s | 50.0 | signoff-1, bench (1481a63) | met on RTL |
| records per run word | 3.5 to 3.6 | 3.5504 | signoff-1, bench | met on RTL |
| records lost at full rate | 0 | 0 | signoff-1, bench | met on RTL |
| eviction to bank write | at most 9 core cycles | 8 | bench assertion in signoff-1, `make check-latency` (1481a63) | met on RTL |
| four-state reset | no control output unknown after reset | 0 unknown of 5,052 samples | `make check-reset-xprop` (1481a63) | met |
| bench runs | all pass | 12 of 12, and on both netlists from four starts | signoff-1, bench and gatesim | met |
| MBIST on the final netlist | passes on every SRAM | passes | signoff-1, gatesim | met |
| coverage | 90% of lines and branches | 99.8% of lines, 98.2% of branches | signoff-1, coverage | met |
| mutants | 26 of 30, and 14 of 20 in control | 25 of 30, 16 of 20 | signoff-1, mutants | open |
| logic cells | about 32,000 (ceiling 64,000) | 28,229 after synthesis, `MERGE_ENTRIES` = 24 | signoff-1, size | nearest value in the accepted range |
| utilization | 53% | 52.0% at placement | place-10 (4bfc185) | core fixed at RTL freeze |
| test groups | equal flop counts within 15% | 1,534, 1,592, 1,858, 1,585 | place-10 | met |
| scan chains on the final netlist | every chain shifts, with the turn to capture | 8 chains, 6,569 flops, 0 bad bits | `make check-scan-shift` on eco-1 (1481a63) | met |
| setup, every mode, slow corner | no violation | func and mbist -4.04 ns (recovery on the core reset tree) and -3.75 ns (setup); shift -0.87 ns; capture -3.75 ns | signoff-1, slack | open |
| hold, every mode, fast corner | no violation | func -0.33 ns (removal), -0.14 ns (hold), -0.18 ns (eg_data output hold); shift -0.74 ns at the slow corner; capture -0.58 ns | signoff-1, slack | open |
| slew, capacitance, fanout | Liberty's and the SDC's limits | 1,015 pins over slew, 613 over capacitance (bank outputs up to 521 fF against 64 fF) | signoff-1, electrical | open |
| clock skew at port registers | 2% of the period or 300 ps | up to 2.35 ns in shift and 2.25 ns in capture; lockup-latch clock slew 1.29 ns | signoff-1, clocks | open |
| hold buffers | under 8% of cell area | 3.12% | `make check-hold-buffers` on eco-1 (1481a63) | met |
| static IR drop, sign-off | 1.6% at workload power | 0.49% (VDD), 0.41% (VSS) at 68.2 mW | signoff-1, ir | met |
| IR at 1.25 x shift power | 2% per rail | 1.00% (VDD), 0.56% (VSS), fed at the pad ring | `make check-shift-ir` on eco-1 (1481a63) | met |
| IR at 1.25 x functional power | 2% per rail | 1.13% (VDD), 0.54% (VSS), fed at the pad ring | `make ir-reports` on eco-1 (1481a63) | met |
| idle standard-cell power | at most 15% of full load | 12.5% (idle 4.79 mW, workload 38.20 mW) | `make check-idle-power` on eco-1 (1481a63) | met |
| routing, antennas | no violation | 0 router violations, 0 antenna violations | signoff-1, routing and antenna | met |
| DRC, LVS | no marker | no DRC marker (936 bond-pad markers inside the kit's pad cells not counted), density met; LVS clean | signoff-1, drc and lvs | met, without the extra rules |

Figures of runs eco-1 and signoff-1 come from the layout's extracted parasitics; the SRAMs are timed by the
kit's Liberty views. signoff-1 leaves out the kit's extra DRC rules (`extra_rules = false`, as at a
release), because on this die they ran for over an hour without finishing in an earlier run.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ecr_chip` is the pad ring, `ecr_core` the core |
| `tb/` | self-checking chip testbench and its reference model |
| `model/` | Murphi models of the bucket store protocol (`make model`) |
| `constraints/` | one SDC for the modes func, shift, capture and mbist |
| `flow/` | Tcl flow on OpenROAD-flow-scripts: floorplan, pad ring, macros, power grid, scan, placement, clock tree, routing, ECO, fill |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/`, `mk/` | the project's own checks (scan shift, four-state reset, idle power, shift IR, hold buffers, latency) |
| `doc/` | specification: `plan.rst`, `interface.rst`, `design_review.rst` |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS signs the design off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and the IHP
SG13G2 kit in `$PDK_ROOT`. `make model` also needs Debian's `rumur`.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | sign-off of lock, design, bench, coverage and mutants; the flow through global placement with its checks; `signoff --early` on the placed database; the floorplan check |
| `make synth`, `make floorplan`, `make place` | the flow's stages through placement, each saving a database under `build/flow` |
| `make cts`, `make route`, `make finish` | the back end on the placed database: clock tree with repair mode by mode, routing, extraction |
| `make eco`, `make gds` | the timing ECO on the extracted database and its new route, then the GDS with seal ring and fill |
| `make signoff` | everything above from a clean checkout, then the whole `signoff run`, the project's checks, reports and views (hours, outside CI) |
| `make checks`, `make ir-reports`, `make clock-report` | the project's own checks, the IR reports of both modes and the clock report |
| `make views` | hand-off views under `build/views`: GDS, LEF, Liberty and SPEF at three corners, netlist, SDC of each mode |
| `make model` | the Murphi models (outside CI) |

`build/` is scratch; every result is rebuilt from committed files.
