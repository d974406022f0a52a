#!/usr/bin/env python3
"""Standard-cell power of the netlist in the bench's idle window against its workload window."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

from check_tools import Check, refresh

check = Check("idle_power")
fail = check.fail
run = check.run

LIMIT_PCT = 15.0
# Routing's rise on a database with placement parasitics: route-6's routed database against its tree database
ROUTING_RISE_MW = {"idle": 1.89, "workload": 4.50}


def figure(log_name, name):
    path = Path(args.bench_logs) / log_name
    try:
        match = re.search(rf"^FIGURE {name} ([0-9.]+)", path.read_text(), re.MULTILINE)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not match:
        fail(f"no FIGURE {name} in {path}")
    return float(match.group(1))


def cell_power_mw(report):
    groups = json.loads(report.read_text())
    cells = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    return 1000.0 * cells


def split_mw(groups, gated_w):
    """Standard-cell power by part, with the memories beside it, from the groups' full-precision totals."""
    total, sequential, combinational, clock, macro, pad = groups[3::4]
    parts = {"clock": clock, "gated": gated_w, "free": sequential - gated_w, "logic": combinational, "memories": macro}
    if parts["free"] < 0 or abs(clock + sequential + combinational - (total - macro - pad)) > 1e-5:
        return None
    parts["cells"] = clock + sequential + combinational
    return {name: 1000.0 * value for name, value in parts.items()}


results = "build/flow/results/ihp-sg13g2/ecr_chip/base"
parser = argparse.ArgumentParser()
parser.add_argument("--odb", default=f"{results}/3_place.odb")
parser.add_argument("--spef", default="", help="extracted parasitics; estimated from placement without one")
parser.add_argument("--bench-logs", default="build/signoff/ecr_chip/bench",
                    help="RTL bench logs that give the windows' FIGURE lines")
parser.add_argument("--idle-window", nargs=2, type=float, metavar=("FROM_NS", "TO_NS"),
                    help="in place of the idle run's own window")
parser.add_argument("--build", default="build/checks/idle_power")
args = parser.parse_args()

root = Path.cwd()
build = Path(args.build).resolve()
build.mkdir(parents=True, exist_ok=True)
here = Path(__file__).resolve().parent
for variable in ("PDK_ROOT", "FLOW_HOME"):
    if variable not in os.environ:
        fail(f"{variable} is not set")
kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
if not Path(args.odb).is_file():
    fail(f"no database at {args.odb}")
design = json.loads((root / "design.json").read_text())

# Windows: the idle run's own, and as long a stretch from the middle of the workload's
if args.idle_window:
    idle_from, idle_to = args.idle_window
else:
    idle_from = figure("run.test=idle.log", "idle_start_ns")
    idle_to = figure("run.test=idle.log", "idle_end_ns")
workload_start = figure("run.test=workload.log", "workload_start_ns")
workload_end = figure("run.test=workload.log", "workload_end_ns")
middle = (workload_start + workload_end) / 2
half = min(idle_to - idle_from, workload_end - workload_start) / 2
windows = {"workload": (middle - half, middle + half), "idle": (idle_from, idle_to)}

# Netlist and cell models
netlist = build / "ecr_chip_netlist.v"
script = build / "write_netlist.tcl"
script.write_text(f"read_db {Path(args.odb).resolve()}\nwrite_verilog {netlist}.new\n")
run(["openroad", "-exit", "-no_splash", str(script)], build / "write_netlist.log")
refresh(netlist)
stdcell_lib = kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {stdcell_lib}; write_verilog -noattr "
     f"{build / 'cells.v'}.new"], build / "cells.log")
refresh(build / "cells.v")
srams = [kit / f"sg13g2_sram/verilog/{macro}.v" for macro in design["macros"]]
srams += [kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          kit / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# Bench on the netlist
sources = [build / "cells.v", here / "scan_shift_cells.v", *srams, netlist]
sources += [root / path for path in design["bench"]["files"]] + [here / "power_tb.sv"]
includes = [f"-I{root / path}" for path in design["bench"]["inc"]]
binary = build / "obj" / "power_bench"
if not binary.is_file() or binary.stat().st_mtime < max(path.stat().st_mtime for path in sources):
    run(["verilator", "--binary", "--timing", "--trace", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "power_tb", "-Mdir", str(build / "obj"), "-o", "power_bench", *includes]
        + [str(path) for path in sources], build / "build.log")
vcd_list = []
for name, (start, end) in windows.items():
    vcd = build / f"{name}.vcd"
    run([str(build / "obj" / "power_bench"), f"+test={name}", f"+vcd={vcd}", f"+from_ns={start}",
         f"+to_ns={end}"], build / f"{name}.log", timeout=1800)
    vcd_list.append(f"{name}={vcd}")

# Power of both windows in one session, then the registers behind a clock gate
# A register counts as gated when its clock pin is reached from a clock gate's output through buffers and
# inverters alone. Each window's activity is read again for the split, since the power session leaves
# only the last one loaded.
split_script = build / "power_split.tcl"
split_script.write_text(f"""source {here / "power_activity.tcl"}

proc behind_gate {{net}} {{
  global gated_net
  if {{[info exists gated_net($net)]}} {{
    return $gated_net($net)
  }}
  set gated 0
  foreach iterm [$net getITerms] {{
    if {{![$iterm isOutputSignal]}} {{
      continue
    }}
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {{[string match sg13g2_slgcp* $master]}} {{
      set gated 1
    }} elseif {{[regexp {{^sg13g2_(buf|inv|dlygate)}} $master]}} {{
      set upstream [[$driver findITerm A] getNet]
      if {{$upstream ne "NULL"}} {{
        set gated [behind_gate $upstream]
      }}
    }}
  }}
  set gated_net($net) $gated
  return $gated
}}

set gated_registers {{}}
set registers 0
foreach inst [sta::network_leaf_instances] {{
  set db_inst [sta::sta_to_db_inst $inst]
  if {{![regexp {{^sg13g2_(s?df|dll)}} [[$db_inst getMaster] getName]]}} {{
    continue
  }}
  incr registers
  set clock_pin [$db_inst findITerm CLK]
  if {{$clock_pin eq "NULL"}} {{
    set clock_pin [$db_inst findITerm GATE_N]
  }}
  if {{$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && [behind_gate [$clock_pin getNet]]}} {{
    lappend gated_registers $inst
  }}
}}
puts "REGISTERS $registers gated [llength $gated_registers]"

foreach window $::env(ECR_VCD) {{
  lassign [split $window =] name vcd_file
  read_vcd -scope $::env(ECR_SCOPE) $vcd_file
  set total 0.0
  foreach inst $gated_registers {{
    set total [expr {{$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}}]
  }}
  puts "GATED $name $total"
  puts "GROUPS $name [sta::design_power [sta::cmd_scene]]"
}}
""")
environment = dict(os.environ, ECR_ODB=str(Path(args.odb).resolve()), ECR_MODE="func",
                   ECR_SDC=str(root / design["flow"]["sdc"][0]), ECR_SPEF=args.spef,
                   ECR_VCD=" ".join(vcd_list), ECR_SCOPE="power_tb/bench/dut", ECR_OUT=str(build))
log = run(["openroad", "-exit", "-no_splash", str(split_script)], build / "power.log", env=environment)
parasitics = "extracted" if "PARASITICS extracted" in log else "estimated from placement"
try:
    workload_mw = cell_power_mw(build / "workload.power.json")
    idle_mw = cell_power_mw(build / "idle.power.json")
except (OSError, KeyError, ValueError) as error:
    fail(f"no power figure: {error}")
if not workload_mw > 0:
    fail(f"workload power of {workload_mw} mW")

# Split of both figures
# The split only adds to the report. Without it the verdict still rests on the ratio alone.
registers = re.search(r"^REGISTERS (\d+) gated (\d+)", log, re.MULTILINE)
gated_w = dict(re.findall(r"^GATED (\w+) (\S+)", log, re.MULTILINE))
groups = {name: [float(value) for value in values.split()]
          for name, values in re.findall(r"^GROUPS (\w+) (.+)$", log, re.MULTILINE)}
split = None
if registers and sorted(gated_w) == sorted(groups) == sorted(windows) \
        and all(len(values) == 24 for values in groups.values()):
    split = {name: split_mw(groups[name], float(gated_w[name])) for name in windows}
    if None in split.values():
        split = None

# A database before routing is judged with the rise that routing added on route-6
ratio = 100.0 * idle_mw / workload_mw
routed = parasitics == "extracted"
if routed:
    judged = ratio
else:
    judged = 100.0 * (idle_mw + ROUTING_RISE_MW["idle"]) / (workload_mw + ROUTING_RISE_MW["workload"])
verdict = "PASS" if judged <= LIMIT_PCT else "FAIL"
print(f"idle {idle_from:.0f} to {idle_to:.0f} ns, workload {windows['workload'][0]:.0f} to "
      f"{windows['workload'][1]:.0f} ns, {Path(args.odb).name}, parasitics {parasitics}")
lines = [f"database {Path(args.odb).resolve()}",
         f"parasitics {Path(args.spef).resolve() if args.spef else 'estimated from placement'}",
         f"activity idle {build / 'idle.vcd'}, workload {build / 'workload.vcd'}",
         f"bench windows from {Path(args.bench_logs).resolve()}", ""]
if split:
    labels = {"clock": "clock network",
              "gated": f"gated registers ({registers.group(2)} of {registers.group(1)})",
              "free": "free-running registers",
              "logic": "logic",
              "cells": "standard cells",
              "memories": "memories, not in the ratio"}
    lines.append(f"{'part (mW)':<44} {'idle':>9} {'workload':>9}")
    for key, label in labels.items():
        lines.append(f"{label:<44} {split['idle'][key]:>9.2f} {split['workload'][key]:>9.2f}")
    lines += ["", "The CHECK line takes its figures from the power reports, which carry three significant digits."]
else:
    lines.append(f"no split of the power by part, see {build / 'power.log'}")
if routed:
    lines.append(f"CHECK idle_power {verdict} {ratio:.1f}% (idle {idle_mw:.2f} mW, workload {workload_mw:.2f} mW, "
                 f"limit {LIMIT_PCT:.0f}%)")
else:
    lines += ["", f"Before routing: {ratio:.1f}% on placement parasitics. Judged with the routing rise of route-6 "
              f"(+{ROUTING_RISE_MW['idle']:.2f} mW idle, +{ROUTING_RISE_MW['workload']:.2f} mW workload)."]
    lines.append(f"CHECK idle_power {verdict} {judged:.1f}% with the routing rise, {ratio:.1f}% before routing "
                 f"(idle {idle_mw:.2f} mW, workload {workload_mw:.2f} mW, limit {LIMIT_PCT:.0f}%)")
(build / "idle_power.rpt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if verdict == "PASS" else 1)
