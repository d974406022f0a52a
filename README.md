# ECR fail-capture chip

The ECR chip takes one DUT site's fail records from a memory tester, merges repeated addresses, maps logical
to physical addresses, compresses runs of equal masks, sorts the runs into 512 row buckets and streams them
to the tester host in ascending row order. It is one flat IHP SG13G2 die with an 81-pad ring, ten SRAM
macros and about 39,000 placed cells, clocked at 115 MHz, with staggered-shift scan and MBIST.

![Placed layout, placement 8](runs/place-8.png)

The design is **not signed off**. The RTL and its testbench pass every bench run and the coverage bar, the
flow reaches detailed placement on the designed floorplan within the placed-timing bar, and the back end has
built a first clock tree with hold repair in all four modes and a global route with no overflow (on
placement 5). Detailed routing, the GDS and a whole sign-off run are still to come. `signoff/pending` lists
every open item with its figure, and `runs/` holds the record of each run.

## Targets and results

| target | specification | measured | run (commit) | state |
|---|---|---|---|---|
| ingress rate, sustained | at least 50.0 M records/s | 50.0 | bench workload (ddf3ab7) | met on RTL |
| records per run word | 3.5 to 3.6 | 3.5504 | bench workload (ddf3ab7) | met on RTL |
| records lost at full rate | 0 | 0 | bench workload (ddf3ab7) | met on RTL |
| eviction to bank write | at most 9 core cycles | 8 | bench, latency assertion (ddf3ab7) | met on RTL |
| bench runs | all pass | 11 of 11 | `signoff --only bench` (ddf3ab7) | met on RTL |
| coverage | 90% of lines and branches | passes | `signoff --only coverage` (ddf3ab7) | met |
| mutants | 26 of 30, and 14 of 20 in control | 25 of 30, 16 of 20 | `signoff --only mutants` (ddf3ab7) | open, survivors in `signoff/pending` |
| logic cells | about 32,000 (ceiling 64,000) | 28,229 after synthesis, `MERGE_ENTRIES` = 24 | place-8 (094dd4f) | nearest value in the accepted range |
| placed setup, func, slow corner | WNS no worse than -0.43 ns at placement | -0.374 ns (-0.115 ns in place-8 on the same RTL) | place-9 (ab5a380) | met at placement |
| utilization | 53% | 52% at placement | place-8 (094dd4f) | provisional until RTL freeze |
| test groups | equal flop counts within 15% | 1,534, 1,592, 1,858, 1,585 (mean 1,642) | place-8 (094dd4f) | met |
| setup after the clock tree, func | no violation | -1.46 ns | cts-1, on placement 5 (6bf91d9) | open |
| hold, every mode, fast corner | no violation | capture met, func and mbist -5.07 ns in a two-corner session | cts-1 (6bf91d9) | open |
| idle standard-cell power | at most 15% of full load | 7.0%, placed, no clock tree | place-8 with `scripts/idle_power.py` (094dd4f) | estimate |
| IR at 1.25 x shift power | 2% per rail | 0.587%, placed, fed over all top straps | place-5 with `scripts/shift_ir.py` (b4d4e9f) | estimate |
| global route overflow | 0 before detailed routing | 0 after the clock tree, 76 gcells with more Metal3 and Metal5 reserve | route-1 and route-2 (93a21fb), on placement 5 | met at global route |
| static IR drop, sign-off | 1.6% at workload power | not run | | open |
| hold buffers | under 8% of cell area | not measured after hold repair | | open |
| DRC, LVS, antennas | no marker | no GDS yet | | open |

Figures from placed databases use parasitics estimated from placement, and the SRAMs are timed by the kit's
Liberty views. No figure here comes from a routed or extracted database yet.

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
| `make synth`, `make floorplan`, `make place` | the flow's stages through placement, each saving a database under `build/flow` |
| `make cts`, `make route`, `make gds` | the back end on the placed database: clock tree with hold repair mode by mode, routing, GDS with seal ring and fill; not yet run to the end |
| `make signoff` | `signoff run` on the results of the flow variant |
| `make model` | the Murphi models (outside CI) |
| `make checks` | the project's own checks |

`build/` is scratch; every result is rebuilt from committed files.
