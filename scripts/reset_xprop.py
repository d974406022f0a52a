#!/usr/bin/env python3
"""No control output of the chip is unknown after a chip reset (Icarus, four-state)."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"reset_xprop: {message}", file=sys.stderr)
    print("CHECK reset_xprop FAIL no figure")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--root", default=".", help="project checkout with design.json")
parser.add_argument("--build", default="build/checks/reset_xprop")
args = parser.parse_args()

root = Path(args.root).resolve()
build = Path(args.build).resolve()
build.mkdir(parents=True, exist_ok=True)
bench = Path(__file__).resolve().parent / "reset_xprop_tb.sv"

try:
    design = json.loads((root / "design.json").read_text())
except (OSError, ValueError) as error:
    fail(f"cannot read design.json under {root}: {error}")

# Kit models: pads, the cells that the RTL instantiates, and the SRAMs behind their wrappers
if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set")
kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
models = [
    kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    kit / "sg13g2_io/verilog/sg13g2_io.v",
]
for macro in design["macros"]:
    models.append(kit / f"sg13g2_sram/verilog/{macro}.v")
models.append(kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
models.append(kit / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

sources = [root / name for name in design["files"]]
missing = [str(path) for path in models + sources if not path.is_file()]
if missing:
    fail(f"missing sources: {' '.join(missing)}")

# Compile and run
image = build / "reset_xprop.vvp"
compile_command = ["iverilog", "-g2012", "-o", str(image), "-s", "reset_xprop_tb"]
compile_command += [f"-I{root / path}" for path in design["inc"]]
compile_command += [str(path) for path in models + sources] + [str(bench)]
try:
    compiled = subprocess.run(compile_command, capture_output=True, text=True)
except FileNotFoundError:
    fail("iverilog is not installed")
(build / "compile.log").write_text(compiled.stdout + compiled.stderr)
if compiled.returncode != 0:
    fail(f"iverilog failed, see {build / 'compile.log'}")

simulated = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=600)
log = simulated.stdout + simulated.stderr
(build / "simulation.log").write_text(log)
for line in log.splitlines():
    if line.startswith("XPROP"):
        print(line)

result = re.search(r"^RESULT samples (\d+) unknown (\d+)", log, re.MULTILINE)
if simulated.returncode != 0 or not result:
    fail(f"the simulation gave no result, see {build / 'simulation.log'}")
samples, unknown = int(result.group(1)), int(result.group(2))
if samples == 0:
    fail("no output was sampled")

verdict = "PASS" if unknown == 0 else "FAIL"
print(f"CHECK reset_xprop {verdict} {unknown} unknown samples of {samples}")
sys.exit(0 if verdict == "PASS" else 1)
