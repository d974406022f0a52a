#!/usr/bin/env python3
"""Static drop on VDD and VSS at 1.25 times the power of a mode's simulated activity, fed at the pad ring."""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
from pathlib import Path

LIMIT_PCT = 2.0
POWER_SCALE = 1.25


def fail(message):
    print(f"shift_ir: {message}", file=sys.stderr)
    print(f"CHECK {check} FAIL no figure")
    sys.exit(1)


results = "build/flow/results/ihp-sg13g2/ecr_chip/base"
parser = argparse.ArgumentParser()
parser.add_argument("--odb", default=f"{results}/3_place.odb")
parser.add_argument("--spef", default="", help="extracted parasitics; estimated from placement when left empty")
parser.add_argument("--mode", choices=("shift", "func"), default="shift")
parser.add_argument("--vcd", help="activity; for shift, written by scan_shift.py when not given")
parser.add_argument("--build", default="build/checks/shift_ir")
args = parser.parse_args()
check = "shift_ir_drop" if args.mode == "shift" else "func_ir_drop"

root = Path.cwd()
build = Path(args.build).resolve()
build.mkdir(parents=True, exist_ok=True)
here = Path(__file__).resolve().parent
for variable in ("PDK_ROOT", "FLOW_HOME"):
    if variable not in os.environ:
        fail(f"{variable} is not set")
if not Path(args.odb).is_file():
    fail(f"no database at {args.odb}")
if args.spef and not Path(args.spef).is_file():
    fail(f"no parasitics at {args.spef}")
design = json.loads((root / "design.json").read_text())

# Activity: random shift data through every chain at 50 MHz with the staggered clocks, or the bench's workload
if args.mode == "shift":
    scope = "scan_shift_tb/dut"
    vcd = Path(args.vcd or build / "shift.vcd").resolve()
    if not args.vcd:
        shifted = subprocess.run([sys.executable, str(here / "scan_shift.py"), "--odb", args.odb,
                                  "--vcd", str(vcd)], capture_output=True, text=True)
        (build / "scan_shift.log").write_text(shifted.stdout + shifted.stderr)
        if shifted.returncode != 0:
            fail(f"the shift simulation failed, see {build / 'scan_shift.log'}")
else:
    scope = "power_tb/bench/dut"
    vcd = Path(args.vcd or "build/checks/idle_power/workload.vcd").resolve()
if not vcd.is_file():
    fail(f"no activity at {vcd}")

environment = dict(os.environ, ECR_ODB=str(Path(args.odb).resolve()), ECR_MODE=args.mode,
                   ECR_SDC=str(root / design["flow"]["sdc"][0]), ECR_SPEF=args.spef,
                   ECR_VCD=f"{args.mode}={vcd}", ECR_SCOPE=scope, ECR_OUT=str(build), ECR_IR="1")
result = subprocess.run(["openroad", "-exit", "-no_splash", str(here / "power_activity.tcl")],
                        capture_output=True, text=True, env=environment)
log = result.stdout + result.stderr
(build / f"{args.mode}.power.log").write_text(log)
if result.returncode != 0:
    fail(f"openroad failed, see {build / f'{args.mode}.power.log'}")

# Drops and feed points as the session printed them
feeds = dict(re.findall(r"^FEED (\S+) (\d+) links", log, re.MULTILINE))
rails = {}
for block in re.findall(r"^Net\s*:.*?^Percentage drop\s*:.*?$", log, re.MULTILINE | re.DOTALL):
    fields = dict(re.findall(r"^([A-Za-z ]+?)\s*:\s*(\S+)", block, re.MULTILINE))
    try:
        rails[fields["Net"]] = {key: float(fields[label]) for key, label in
                                (("worst", "Worstcase IR drop"), ("average", "Average IR drop"),
                                 ("percent", "Percentage drop"))}
    except (KeyError, ValueError):
        fail(f"unreadable grid report for {fields.get('Net')}, see {build / f'{args.mode}.power.log'}")
if sorted(rails) != ["VDD", "VSS"] or sorted(feeds) != ["VDD", "VSS"]:
    fail(f"drop reported for {sorted(rails)}, fed {sorted(feeds)}, not VDD and VSS, "
         f"see {build / f'{args.mode}.power.log'}")

# Where each rail drops most: the lowest VDD and the highest VSS at a cell's supply pin
for net, rail in rails.items():
    voltages = build / f"{args.mode}.{net}.voltage.csv"
    try:
        with voltages.open() as table:
            rows = list(csv.DictReader(table, skipinitialspace=True))
        pick = min if net == "VDD" else max
        worst = pick(rows, key=lambda row: float(row["Voltage"]))
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {voltages}: {error}")
    rail["where"] = (f"{worst['Instance']} on {worst['Layer']} at "
                     f"({float(worst['X location']):.1f}, {float(worst['Y location']):.1f}) um")

power = json.loads((build / f"{args.mode}.power.json").read_text())
total_mw = 1000.0 * power["Total"]["total"]
parasitics = "extracted" if "PARASITICS extracted" in log else "estimated from placement"
feeding = f"fed at the pad ring (VDD {feeds['VDD']}, VSS {feeds['VSS']} links)"

# The grid is linear, so every drop scales with the power.
scaled = {net: POWER_SCALE * rail["percent"] for net, rail in rails.items()}

report = build / f"{args.mode}.ir.rpt"
lines = [f"Static IR drop, {args.mode} mode, {total_mw:.2f} mW simulated, judged at {POWER_SCALE} times that",
         f"Database {args.odb}, parasitics {parasitics}, activity {vcd.name}",
         f"Supply {feeding}, the pad ring's own bus taken as ideal",
         "",
         f"{'rail':5} {'worst mV':>9} {'worst %':>8} {'average mV':>11} {'scaled %':>9}  worst point"]
for net in ("VDD", "VSS"):
    rail = rails[net]
    lines.append(f"{net:5} {1000 * rail['worst']:9.2f} {rail['percent']:8.3f} {1000 * rail['average']:11.2f} "
                 f"{scaled[net]:9.3f}  {rail['where']}")
report.write_text("\n".join(lines) + "\n")

worst = max(scaled.values())
verdict = "PASS" if worst <= LIMIT_PCT else "FAIL"
print(f"{args.mode} power {total_mw:.2f} mW on {Path(args.odb).name}, parasitics {parasitics}, report {report}")
print(f"CHECK {check} {verdict} {worst:.3f}% worst rail at {POWER_SCALE} times power "
      f"(VDD {scaled['VDD']:.3f}%, VSS {scaled['VSS']:.3f}%, limit {LIMIT_PCT:.0f}%, {feeding})")
sys.exit(0 if verdict == "PASS" else 1)
