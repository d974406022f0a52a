# ECR fail-capture chip

The ECR chip takes one DUT site's fail records from a memory tester, merges repeated addresses, maps logical
to physical addresses, compresses runs of equal masks, sorts the runs into 512 row buckets and streams them
to the tester host in ascending row order. It is one flat IHP SG13G2 die with an 81-pad ring, ten SRAM
macros and about 38,000 placed cells, clocked at 115 MHz, with staggered-shift scan and MBIST.

![Placed layout, placement 5](runs/place-5.png)

The design is **not signed off**. The RTL and its testbench pass every bench run, the flow reaches detailed
placement on the designed floorplan, and the back end (clock tree, routing, GDS) is not built yet.
`signoff/pending` lists every open item with its figure.

## Targets and results

| target | specification | measured | run (commit) | state |
|---|---|---|---|---|
| ingress rate, sustained | at least 50.0 M records/s | 50.0 | bench workload (f06c7bf) | met |
| records per run word | 3.5 to 3.6 | 3.5504 | bench workload (f06c7bf) | met |
| records lost at full rate | 0 | 0 | bench workload (f06c7bf) | met |
| eviction to bank write | at most 9 core cycles | 8 | bench, latency assertion (f06c7bf) | met on RTL |
| bench runs | all pass | 11 of 11 | `signoff --only bench` (f06c7bf) | met |
| coverage | 90% lines and branches | passes | `signoff --only coverage` (0a9886a) | met |
| mutants | 26 of 30, 14 of 20 in control | 21 of 30, 14 of 20 | `signoff --only mutants` (0a9886a) | open |
| logic cells | about 32,000 (ceiling 64,000) | 28,135 after synthesis | place-5 (24fc396) | `MERGE_ENTRIES` = 24 |
| placed setup, func, slow corner | WNS no worse than -0.43 ns at placement | -0.286 ns | place-5 (24fc396) | met at placement |
| utilization | 53% | 51.7% at placement | place-5 (24fc396) | provisional |
| hold, every mode | no violation at the fast corner | not timed | | open |
| static IR drop | 1.6% at workload power (sign-off) | not run | | open |
| IR at 1.25 x shift power | 2% per rail | 0.587% on the placed database, fed over all top straps | scan checks (b4d4e9f) | estimate |
| idle standard-cell power | at most 15% of full load | 28.3% on the placed database, no clock tree | checks (8b69491) | open |
| hold buffers | under 8% of cell area | no hold repair yet | | open |
| DRC, LVS | no marker | no GDS yet | | open |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ecr_chip` is the pad ring, `ecr_core` the core |
| `tb/` | self-checking chip testbench and its reference model |
| `model/` | Murphi models of the bucket store protocol (`make model`) |
| `constraints/` | one SDC for the modes func, shift, capture and mbist |
| `flow/` | Tcl flow on OpenROAD-flow-scripts: floorplan, pad ring, macros, power grid, scan, placement |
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
| `make ci` | sign-off of lock, design, bench and mutants; the flow through global placement with its checks; `signoff --early` on the placed database; the floorplan check |
| `make synth`, `make floorplan`, `make place` | the flow's stages, each saving a database under `build/flow` |
| `make model` | the Murphi models (outside CI) |
| `make checks` | the project's own checks |

`build/` is scratch; every result is rebuilt from committed files.
