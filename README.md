# ECR fail-capture chip

The ECR chip takes one DUT site's fail records from a memory tester, merges repeated addresses, maps logical
to physical addresses, compresses runs of equal masks, sorts the runs into 512 row buckets and streams them
to the tester host in ascending row order. It is one flat IHP SG13G2 die of 3,760 x 3,760 um with an 81-pad
ring, ten SRAM macros and about 29,000 logic cells, clocked at 115 MHz, with staggered-shift scan
and MBIST.

![Final layout of release 1.6 after its ECO, drawn as a floorplan: cell density, SRAM outlines, the bank channels with their pin bands, the two pair mouths and the clock nets](runs/release-1.6.png)

The design is **not signed off**. Release 1.6 (`runs/release-1.6.rst`), one `make signoff` of commit b3aa86c
from a clean build, differs from release 1.5 in the core ring's spacing (5.0 um, for the kit's rule TM2.bR,
which release 1.5's GDS broke twice). Its sign-off ended SIGNOFF OPEN with 26 checks passed: setup (+0.178
ns) and hold (+0.051 ns) are met in every mode at every corner, and DRC passes with the project's TM2.bR deck.
Clocks (one port skew, 0.609 against 0.6 ns) and electrical (4 SRAM input pins over 0.5952 ns of slew) are
open and on the pending list. LVS, routing, antenna, IR, MBIST on the final netlist (12 of 12 ports at both
corners), scan shift, `check-scan-reset`, crossings and hold buffers (2.07% by the flow's rule) pass.
`signoff/pending` lists every open item. The table below still gives earlier releases' figures where it
names those runs.

## State of release 1.6's layout

- The run built every stage from a clean checkout. Its route gate read the same figures as release 1.5's,
  and its first detailed route took 39 minutes to zero violations.
- Setup and hold are met in every mode at every corner at sign-off.
- TM2.bR: 0 markers on the final GDS, by the project's deck in sign-off's DRC.
- Open: the port skew of `scan_clk2` in shift, four SRAM input pins over the macros' slew limit, the bank
  strip fence densities and the test group clock balance. The correlation table was read
  (`runs/release-1.6.rst`). `signoff run --release` did not run, since sign-off's verdict is OPEN.
- Known issue of release 1.5's GDS: `ecr_chip:drc:rule/TM2.bR`, 2 markers, at (1880.40, 856.74) and
  (1880.40, 2904.36): the core ring's 10 um TopMetal2 lines were 4.0 um apart against the rule's 5.0 um.
  Release 1.6 and main set 5.0 um.
- Known weaknesses, not fixed: the FIFO sides' resets are ANDs of two flops, which can pulse when a domain
  reset takes hold on the edge at which the run flop rises; mutant 105 survives (`runs/release-1.4.rst`).

To rebuild a layout of main: `make signoff` in a clean checkout. Release 1.6 took 9 minutes to placement,
15 for the tree, 45 for global route with its sessions, 52 for the route stage, 1 h 34 min for three ECO
rounds, 15 minutes for the GDS and about 35 minutes for sign-off beside the views and checks, at eight
threads.

## Targets and results

Rows that name a release run come from its ECO layout and its whole sign-off; rows that release 1.3's
record does not give stay release 1.2's. The SRAMs are timed by
the kit's Liberty views.

| target | specification | measured | run (commit) | state |
|---|---|---|---|---|
| ingress rate, sustained | at least 50.0 M records/s | 50.0 | sign-off of the release 1.2 run, bench (cc65103) | met on RTL |
| records per run word | 3.5 to 3.6 | 3.5504 | sign-off of the release 1.2 run, bench (cc65103) | met on RTL |
| records lost at full rate | 0 | 0, also with the link held while every bank read register is full | sign-off of the release 1.2 run, bench (cc65103) | met on RTL |
| eviction to bank write | at most 9 core cycles | 9, counted to the edge that writes the bank | sign-off of the release 1.6 run, bench figure (b3aa86c) | met |
| four-state reset | no control output unknown after reset | 0 unknown of 5,052 samples | `make check-reset-xprop`, release 1.6 run (b3aa86c) | met |
| bench runs | all pass | 17 of 17 on the RTL; on both netlists of the release layout 24 of 24 | sign-off of the release 1.6 run, bench and gatesim (b3aa86c) | met |
| MBIST on the final netlist | passes on every SRAM, slow and fast SDF | 12 of 12 ports with the slow corner's SDF (10,267 cycles) and 12 of 12 with the fast corner's (10,266) | `make mbist-netlist`, release 1.6 run (b3aa86c) | met |
| coverage | 90% of lines and branches | 99.8% of lines, 99.3% of branches | sign-off of the release 1.6 run, coverage (b3aa86c) | met |
| mutants | 26 of 30, and 14 of 20 in control | 29 of 30 (96.7%) and 19 of 20 in control with the pin monitor build (SRAM ports and clock gates); the design's own bench alone 27 of 30 and 14 of 20; the control survivor, the acknowledge term of the FIFO pointer reset, cannot be told apart in a zero-delay simulation (`runs/release-1.4.rst`) | sign-off mutants on the RTL of d820f35 | met |
| logic cells | about 32,000 (ceiling 64,000) | 31,275 cells after synthesis, 1,984 of them buffers; 31,247 counted by sign-off | release 1.2 run (cc65103), synthesis | met |
| utilization | 53% | 55.8% of the fixed core on the final layout | `make check-floorplan`, release 1.2 run (cc65103) | within the floorplan check's 4-point band |
| outline | die at most 14,138,000 um2, core at most 4,000,000 um2 | 14,138,000 and 3,999,600 um2 (release 1.2's figures; release 1.3's goals class passes) | sign-off of the release 1.2 and 1.3 runs, goals | met |
| channel fences | at most 50% in every 50 um bin | the eight bank strips hold 47.7 to 50.8%, densest bins 51.3 to 59.1%; mouths and bands pass; no channel cell beyond a bank (`channel_cells`) | `make check-floorplan`, release 1.6 run (b3aa86c) | open |
| test groups | equal flop counts within 15% | 1,820, 1,879, 1,805 and 1,551 flops in scan_clk0 to scan_clk3 (mean 1,764) | `make clock-report`, release 1.2 run (cc65103) | met |
| scan chains on the final netlist | every chain shifts, with the turn to capture | 8 chains, 7,074 flops, 0 bad bits in shift and after capture (731 bits captured), 0 `scan_en` and 0 `rst_n` changes beside a pulse; chain table 325 lockup latches, 0 differences | `make check-scan-shift`, `make scan-table`, release 1.6 run (b3aa86c) | met on the netlist |
| setup, every mode, slow corner | no violation | +0.178 ns in func, mbist and capture, +7.029 ns in shift (outputs +5.896 ns) | sign-off of the release 1.6 run, timing (b3aa86c) | met |
| hold, every mode | no violation | met in every mode at every corner, worst +0.0506 ns at the fast corner | sign-off of the release 1.6 run, timing (b3aa86c) | met |
| slew, capacitance, fanout | Liberty's and the SDC's limits | slow corner, every mode: 4 SRAM input pins over the macros' 0.5952 ns (worst `u_bank0` `A_DIN[55]` 0.669 ns); capacitance and fanout pass; 33 of 37 items | sign-off of the release 1.6 run, electrical (b3aa86c) | open |
| clock skew at port registers | 3% of the period or 500 ps (with macros) | shift mode, slow corner: `scan_clk2` 0.609 ns against 0.6 ns (5 of 1,805 port registers); clock-pin slew passes; 46 of 47 items | sign-off of the release 1.6 run, clocks (b3aa86c) | open |
| clock balance of the test groups | within 0.4 ns of the group mean | capture, slow corner: 54 flops of scan_clk1, 142 of scan_clk2 (-0.556/+0.409 ns) and 26 of scan_clk3 outside; scan_clk0 inside | `make clock-report`, release 1.6 run (b3aa86c) | open |
| clock insertion delay | about 3 ns planned | group means 5.47 to 5.63 ns at the slow corner in capture | `make clock-report`, release 1.2 run (cc65103) | above the plan |
| hold buffers | under 8% of cell area | 2.07% (1,134 cells, 18,469 of 891,727 um2), counted by the flow's own rule | `make check-hold-buffers`, release 1.6 run (b3aa86c) | met |
| static IR drop, sign-off | 1.6% at workload power | passes | sign-off of the release 1.6 run, ir (b3aa86c) | met |
| IR at 1.25 x shift power | 2% per rail | 0.537% (VDD), 0.587% (VSS), fed at the pad ring | `make check-shift-ir`, release 1.6 run (b3aa86c) | met |
| IR at 1.25 x functional power | 2% per rail | 0.413% (VDD), 0.725% (VSS), fed at the pad ring, on sign-off's typical parasitics | `make ir-reports`, release 1.6 run (b3aa86c) | met |
| idle standard-cell power | at most 15% of full load | 13.4% (idle 3.60 mW, workload 26.88 mW) on sign-off's typical parasitics | idle power after sign-off, release 1.6 run (b3aa86c) | met |
| routing, antennas | no violation | 0 of 48,836 nets open, 0 nets over the antenna ratio | sign-off of the release 1.6 run, routing and antenna; `make check-open-nets`, release 1.6 run (b3aa86c) | met |
| DRC | no marker | passes, 4 of 4 items, with seal ring and fill; TM2.bR by the project's deck, 0 markers | sign-off of the release 1.6 run, drc (b3aa86c) | met, without the extra rules |
| LVS | clean | 27 of 27 items pass; no cut pair that the extraction merges in 999,735 cuts | sign-off of the release 1.6 run, lvs; `make check-via-pairs`, release 1.6 run (b3aa86c) | met |
| hand-off views | every view, an arc for every budgeted port | 14 of 14 files, 168 of 168 port arcs | `make views`, release 1.6 run (b3aa86c) | met |

Sign-off also runs the project's deck `signoff/rules/topmetal2.drc` (items `own/topmetal2/RULE`) for the
kit's rule TM2.bR, which the kit's deck runs but does not flag: on two 10 um TopMetal2 lines 4.0 um apart it
gives no marker, where the project's deck gives one (`tests/cases/drc_topmetal2_wide_space.sh`, in CI).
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
| `make ci` | sign-off of lock, design, bench, coverage and mutants; the flow through global placement with its checks; the test clock pads against data pins and the recovery and removal checks of `rst_n` in shift and capture, both on the synthesized netlist; `signoff --early` on the placed database; the floorplan check; the TM2.bR deck on its failing and passing cases |
| `make synth`, `make floorplan`, `make place` | the flow's stages through placement, each saving a database under `build/flow` |
| `make cts`, `make route`, `make finish` | the back end on the placed database: clock tree with repair mode by mode, global route with its repair sessions and the route gate, the first detailed route (saved as `5_2_0_droute.odb`) and up to three antenna rounds, each in its own session with a retry after `DRT-0206` (`5_2_antenna_rounds.rpt`), extraction; `make route` stops before detailed routing when the route gate is missed, and `ROUTE_GATE_STOP=0` goes on |
| `make eco`, `make gds` | the timing ECO in rounds on the routed and extracted database, each round writing its own database, up to three rounds with none begun after `ECO_DEADLINE`. A round has two routed and extracted halves. The first sizes the clock leaf drivers (round 1 only) and repairs slew and setup, with every new net estimated from placement. The second sizes the clock leaves again on the first half's extraction, resizes the first half's own cells and repairs hold by mode and corner (`ECO_HOLD_MARGIN_SLOW`, `ECO_HOLD_MARGIN_FAST`). The round that goes on has the best setup TNS among those within 0.005 ns of the least hold TNS (`6_eco_rounds.rpt`). The GDS, with seal ring and fill, is written only when the final layout has no open net |
| `make signoff` | everything above from a clean checkout, then the whole `signoff run` on six threads beside the views, the project's checks and reports, then `make handoff` (hours, outside CI) |
| `make handoff` | after sign-off: `signoff run --release` in `build/signoff_release`, with the correlation table and the paths between test groups on sign-off's parasitics beside it |
| `make check-floorplan CHECKS_ODB=...` | the floorplan check on any legal database, for example `5_1_grt.odb` before detailed routing, where `channel_cells` fails on a bank channel's own cell placed beyond a bank |
| `make checks`, `make ir-reports`, `make clock-report` | the project's own checks (scan shift, four-state reset, idle power, shift IR, hold buffers, latency, floorplan on the final layout, open nets on the final layout, cut pairs that the LVS extraction merges, test clock pads against data pins and `rst_n` against every test clock on the synthesized netlist, March C- on the final netlist, scan chain table), the IR reports of both modes and the clock report |
| `make group-paths GROUP_PATHS_ODB=...`, `make correlation` | capture paths between test groups on a global route (or on a routed layout with `GROUP_PATHS_SPEF_slow` and `GROUP_PATHS_SPEF_fast`), by start and end unit; slow-corner setup and fast-corner hold of the worst paths under the global route estimate, the flow's extraction and sign-off's parasitics |
| `make views` | hand-off views under `build/views`: GDS, LEF, Liberty and SPEF at three corners, netlist with and without supply pins, SDC of each mode, then the views check |
| `make mbist-netlist`, `make scan-table` | March C- on the final netlist with the slow and the fast corner's SDF, one line per SRAM port each; the table of the eight chains |
| `make picture`, `make drc-extra` | the picture of the final layout; the kit's extra DRC rules on the final GDS (hours) |
| `make model` | the Murphi models (outside CI) |

`build/` is scratch; every result is rebuilt from committed files.
