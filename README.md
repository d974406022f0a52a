# ECR fail-capture chip

The ECR chip takes one DUT site's fail records from a memory tester, merges repeated addresses, maps logical
to physical addresses, compresses runs of equal masks, sorts the runs into 512 row buckets and streams them
to the tester host in ascending row order. It is one flat IHP SG13G2 die of 3,760 x 3,760 um with an 81-pad
ring, ten SRAM macros and 28,288 logic cells after synthesis (44,879 placed with scan, the clock tree and
repair), clocked at 115 MHz, with staggered-shift scan and MBIST.

![Routed layout of release 1.0: cell density, SRAM outlines, the slots in the inner bank rows and the clock trunks from the south pads to the hub](runs/release-1.0.png)

The design is **not signed off**. Release 1.0 is built from RTL to a routed, sealed and filled GDS, and the
whole sign-off command has run on it in all four modes at every corner (run signoff-2). Bench, gate-level
simulation, equivalence, structure, routing, antennas, the power grid, IR, power, mutants and coverage pass.
Setup and hold in several modes, clock skew at port registers, clock slew at the lockup latches, slew,
capacitance and fanout limits, and LVS (one short) do not, and `signoff/pending` lists each with its figure.
signoff-2 also failed crossings on eight ingress pins that the constraints' bound on their scan-input paths
made asynchronous; they are now listed, and that check run alone on the same layout passes. The second pass
changed the floorplan (slots across the inner bank rows), the clock structure (hub at the core centre with a
trunk from each test clock pad), the resets (control registers only) and MBIST (a stage beside each memory),
which took the functional mode's worst slack from -4.04 ns (recovery) and -3.75 ns (setup) to -2.03 ns
(setup, recovery now met) and port-register skew in shift from 2.35 to 1.40 ns, but closed neither.

## Release 1.0

Release 1.0 is the layout of run release-1.0 (`runs/release-1.0.rst`). It was built by `make signoff` in a
clean clone of commit 854c518 up to the routed and extracted database; the ECO stage was then stopped,
because its new route takes an hour, and the GDS, sign-off (run signoff-2), checks and views were made on
the routed database of the main flow. signoff-2 read the constraints of commit 54b820f, which differ from
those the layout was built with only in the functional modes' exception on the eight scan-input paths (a
bound of two core periods in place of a false path). No later commit changes the RTL or a flow script; they
change the sign-off configuration's crossing list, the project checks, documents, run records and the
pending list. Because the stages are judged by their inputs' content, a clean `make signoff` at the final
commit rebuilds from synthesis with the changed constraints, which was not done in this pass.
`signoff run signoff/ecr_chip.toml --release` on commit daa4e2c, on the same layout, gives
`SIGNOFF FAIL ecr_chip (not signed off): 25 passed; failed: lvs, slack, clocks, electrical`, as it must
while those items are open. Crossings and the record of `runs/signoff.csv` pass there.

To rebuild it: `make signoff` in a clean checkout (hours, eight threads). That also runs the ECO stage,
which release 1.0 leaves out.

## Targets and results

Figures come from the runs named in the table, on the release-1.0 layout unless another run is named.
Timing comes from the layout's extracted parasitics; the SRAMs are timed by the kit's Liberty views.

| target | specification | measured | run (commit) | state |
|---|---|---|---|---|
| ingress rate, sustained | at least 50.0 M records/s | 50.0 | signoff-2, bench (54b820f) | met on RTL |
| records per run word | 3.5 to 3.6 | 3.5504 | signoff-2, bench | met on RTL |
| records lost at full rate | 0 | 0 | signoff-2, bench | met on RTL |
| eviction to bank write | at most 9 core cycles | 8 | bench assertion in signoff-2, `make check-latency` (54b820f) | met on RTL |
| four-state reset | no control output unknown after reset | 0 unknown of 5,052 samples | `make check-reset-xprop`, release-1.0 | met |
| bench runs | all pass | 17 of 17, and on both netlists from four starts (24 of 24) | signoff-2, bench and gatesim | met |
| MBIST on the final netlist | passes on every SRAM | passes on every port in signoff-2's gate-level simulation; with the slow corner's SDF 11 of 12 ports pass, bank 5 fails | signoff-2, gatesim; `make mbist-netlist`, release-1.0 | open |
| coverage | 90% of lines and branches | 99.8% of lines, 98.2% of branches | signoff-2, coverage | met |
| mutants | 26 of 30, and 14 of 20 in control | 26 of 30 (86.7%), 15 of 20 (75%) | signoff-2, mutants | met |
| logic cells | about 32,000 (ceiling 64,000) | 28,288 after synthesis, `MERGE_ENTRIES` = 24 | signoff-2, size | nearest value in the accepted range |
| utilization | 53% | 55.1% of the fixed core on the final layout | signoff-2; `make check-floorplan`, release-1.0 | within the floorplan check's 4-point band |
| outline | die at most 14,138,000 um2, core at most 4,000,000 um2 | 14,137,600 and 3,999,560 um2 | signoff-2, goals | met |
| test groups | equal flop counts within 15% | 1,534, 1,573, 1,522, 1,625 | place-12 | met |
| scan chains on the final netlist | every chain shifts, with the turn to capture | 8 chains, 6,254 flops, 76 lockup latches, 0 bad bits, no change of `scan_en` beside a pulse | `make check-scan-shift`, `make scan-table`, release-1.0 | met |
| setup, every mode, slow corner | no violation | func and mbist -2.03 ns (688 endpoints); capture -2.63 ns (1,641); shift +6.53 ns | signoff-2, slack | open |
| hold, every mode | no violation | func -1.51 ns (slow), -0.48 ns (fast), eg_data output hold -0.18 ns (fast); mbist -1.19 ns; shift -0.61 ns; capture -0.63 ns | signoff-2, slack | open |
| slew, capacitance, fanout | Liberty's and the SDC's limits | 866 pins over slew, 336 over capacitance, 4 clock buffers with a fanout of 16 | signoff-2, electrical | open |
| clock skew at port registers | 3% of the period or 500 ps (with macros) | up to 1.40 ns in shift, 1.26 ns in capture; lockup-latch clock slew 993 ps (limit 150 ps) | signoff-2, clocks | open |
| clock insertion delay | about 3 ns planned | group means 4.18 to 4.40 ns at the slow corner (capture) | `make clock-report`, release-1.0 | above the plan |
| hold buffers | under 8% of cell area | 2.44% | `make check-hold-buffers`, release-1.0 | met |
| static IR drop, sign-off | 1.6% at workload power | 0.42% at 64.1 mW | signoff-2, ir | met |
| IR at 1.25 x shift power | 2% per rail | 0.81% (VSS), 0.64% (VDD) at 1.25 x 119 mW, fed at the pad ring | `make check-shift-ir`, release-1.0 | met |
| IR at 1.25 x functional power | 2% per rail | 0.61% (VSS), 0.59% (VDD) at 1.25 x 65.6 mW, fed at the pad ring | `make ir-reports`, release-1.0 | met |
| idle standard-cell power | at most 15% of full load | 14.0% (idle 4.86 mW, workload 34.80 mW); 11.4% on the clock-tree database | `make check-idle-power`, release-1.0 and cts-7 | met |
| routing, antennas | no violation | 0 router violations, 0 antenna violations | signoff-2, routing and antenna | met |
| DRC | no marker | no marker (936 bond-pad markers inside the kit's pad cells not counted), density met | signoff-2, drc | met, without the extra rules |
| LVS | clean | one short between two nets at (2435.28, 1702.89) um | signoff-2, lvs | open |
| hand-off views | every view, an arc for every budgeted port | 14 files, 168 of 168 port arcs | `make views`, release-1.0 | met |

signoff-2 leaves out the kit's extra DRC rules (`extra_rules = false`). `make drc-extra` ran the kit's
decks with them on the GDS of the previous layout (eco-1), not on release 1.0: 40 of the 41 decks finished,
with markers only from the kit's own cells (8,204 offgrid pin corners inside the SRAM and I/O clamp cells,
936 at the bond pads), and the extra rules deck had not finished after 4 h 17 min when it was stopped. See
`runs/release-1.0.rst`.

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
| `make ci` | sign-off of lock, design, bench, coverage and mutants; the flow through global placement with its checks; `signoff --early` on the placed database; the floorplan check |
| `make synth`, `make floorplan`, `make place` | the flow's stages through placement, each saving a database under `build/flow` |
| `make cts`, `make route`, `make finish` | the back end on the placed database: clock tree with repair mode by mode, routing, extraction |
| `make eco`, `make gds` | the timing ECO on the extracted database and its new route, then the GDS with seal ring and fill |
| `make signoff` | everything above from a clean checkout, then the whole `signoff run`, the project's checks, reports and views (hours, outside CI) |
| `make checks`, `make ir-reports`, `make clock-report` | the project's own checks (scan shift, four-state reset, idle power, shift IR, hold buffers, latency, floorplan on the final layout, March C- on the final netlist, scan chain table), the IR reports of both modes and the clock report |
| `make views` | hand-off views under `build/views`: GDS, LEF, Liberty and SPEF at three corners, netlist with and without supply pins, SDC of each mode, then the views check |
| `make mbist-netlist`, `make scan-table` | March C- on the final netlist with the slow corner's SDF, one line per SRAM port; the table of the eight chains |
| `make picture`, `make drc-extra` | the picture of the final layout; the kit's extra DRC rules on the final GDS (hours) |
| `make model` | the Murphi models (outside CI) |

`build/` is scratch; every result is rebuilt from committed files.
