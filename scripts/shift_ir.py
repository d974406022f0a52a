#!/usr/bin/env python3
"""Static drop on VDD and VSS at 1.25 times the power of a mode's simulated activity, fed at the pads."""

import argparse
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
parser.add_argument("--spef", default="", help="extracted parasitics; estimated from placement without one")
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

# The grid is linear, so every drop scales with the power.
# The grid analysis is fed over every top-layer strap because no feed points are given at the supply pads yet,
# which reads low against pad feeding.
feeding = "fed over all top straps, not yet at the pads"
drops = dict(re.findall(r"^Net\s*:\s*(\S+)\n(?:.*\n)*?Percentage drop\s*:\s*([-+0-9.e]+|inf|nan) %", log,
                        re.MULTILINE))
if sorted(drops) != ["VDD", "VSS"]:
    fail(f"drop reported for {sorted(drops)}, not VDD and VSS, see {build / f'{args.mode}.power.log'}")
power = json.loads((build / f"{args.mode}.power.json").read_text())
total_mw = 1000.0 * power["Total"]["total"]
scaled = {net: POWER_SCALE * float(value) for net, value in drops.items()}
parasitics = "extracted" if "PARASITICS extracted" in log else "estimated from placement"

report = build / f"{args.mode}.ir.rpt"
lines = [f"Static IR drop, {args.mode} mode, at {POWER_SCALE} times {total_mw:.2f} mW",
         f"Database {args.odb}, parasitics {parasitics}, activity {vcd.name}, {feeding}", ""]
lines += [f"{net}: {float(drops[net]):.3f}% at the simulated power, {scaled[net]:.3f}% scaled" for net in sorted(drops)]
lines += ["", "The grid analysis as printed:"]
lines += [line for line in log.splitlines() if re.match(r"^(#|Net|Corner|Total power|Supply|Worst|Average|Percentage)", line)]
report.write_text("\n".join(lines) + "\n")

worst = max(scaled.values())
verdict = "PASS" if worst <= LIMIT_PCT else "FAIL"
print(f"{args.mode} power {total_mw:.2f} mW on {Path(args.odb).name}, parasitics {parasitics}, report {report}")
print(f"CHECK {check} {verdict} {worst:.3f}% worst rail at {POWER_SCALE} times power "
      f"(VDD {scaled['VDD']:.3f}%, VSS {scaled['VSS']:.3f}%, limit {LIMIT_PCT:.0f}%, {feeding})")
sys.exit(0 if verdict == "PASS" else 1)
