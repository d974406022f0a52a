#!/usr/bin/env python3
"""Scan shift through every chain of the scanned netlist, and the turn to capture (Verilator)."""

import argparse
import os
import re
import sys
from pathlib import Path

from check_tools import Check, refresh

check = Check("scan_shift")
fail = check.fail
run = check.run

CHAINS = 8

results = "build/flow/results/ihp-sg13g2/ecr_chip/base"
reports = "build/flow/reports/ihp-sg13g2/ecr_chip/base"
parser = argparse.ArgumentParser()
parser.add_argument("--odb", default=f"{results}/3_place.odb", help="scanned database")
parser.add_argument("--netlist", help="scanned netlist, in place of one written from --odb")
parser.add_argument("--chains", default=f"{reports}/scan_chains.rpt", help="the flow's chain report")
parser.add_argument("--build", default="build/checks/scan_shift")
parser.add_argument("--vcd", help="also write the shift activity of 200 cycles to this VCD")
parser.add_argument("--turn-lead", type=float, help="ns from the fall of scan_en to the capture pulse")
parser.add_argument("--reset-lead", type=float, help="ns from the release of rst_n to the first shift pulse")
args = parser.parse_args()

build = Path(args.build).resolve()
build.mkdir(parents=True, exist_ok=True)
here = Path(__file__).resolve().parent
if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set")
kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"

# Chain lengths as the flow stitched them
try:
    report = Path(args.chains).read_text()
except OSError as error:
    fail(f"cannot read the chain report: {error}")
lengths = {}
for line in report.splitlines():
    match = re.match(r"(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s", line)
    if match:
        lengths[int(match.group(1))] = int(match.group(3))
if sorted(lengths) != list(range(CHAINS)):
    fail(f"the chain report lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")

# Netlist from the database
if args.netlist:
    netlist = Path(args.netlist).resolve()
else:
    if not Path(args.odb).is_file():
        fail(f"no database at {args.odb}")
    netlist = build / "ecr_chip_scan.v"
    script = build / "write_netlist.tcl"
    script.write_text(f"read_db {Path(args.odb).resolve()}\nwrite_verilog {netlist}.new\n")
    run(["openroad", "-exit", "-no_splash", str(script)], build / "write_netlist.log")
    refresh(netlist)
if not netlist.is_file():
    fail(f"no netlist at {netlist}")

# Cell models: the kit's Liberty for standard cells, empty SRAMs, and our own clock gate and pads
stdcell_lib = kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
sram_libs = [kit / f"sg13g2_sram/lib/{name}_typ_1p20V_25C.lib" for name in
             ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
              "RM_IHPSG13_2P_512x16_c2_bm_bist")]
run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {stdcell_lib}; write_verilog -noattr "
     f"{build / 'cells.v'}.new"], build / "cells.log")
refresh(build / "cells.v")
run(["yosys", "-q", "-p", f"read_liberty -lib {' '.join(map(str, sram_libs))}; write_verilog -noattr "
     f"-blackboxes {build / 'srams.v'}.new"], build / "srams.log")
refresh(build / "srams.v")

# Build and run
sources = [build / "cells.v", build / "srams.v", here / "scan_shift_cells.v", netlist, here / "scan_shift_tb.sv"]
binary = build / "obj" / "scan_shift"
if not binary.is_file() or binary.stat().st_mtime < max(path.stat().st_mtime for path in sources):
    run(["verilator", "--binary", "--timing", "--trace", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "scan_shift_tb", "-Mdir", str(build / "obj"), "-o", "scan_shift"]
        + [str(path) for path in sources], build / "build.log")
plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
if args.vcd:
    plusargs.append(f"+vcd={Path(args.vcd).resolve()}")
if args.turn_lead is not None:
    plusargs.append(f"+turn_lead={args.turn_lead}")
if args.reset_lead is not None:
    plusargs.append(f"+reset_lead={args.reset_lead}")
log = run([str(build / "obj" / "scan_shift")] + plusargs, build / "simulation.log", timeout=900)

for line in log.splitlines():
    if line.startswith(("MISMATCH", "RESULT", "PROTOCOL")):
        print(line)
found = re.findall(r"^RESULT chain (\d+) length (\d+) shift_in (\d+)(?: shift_after_capture (\d+) "
                   r"captured_changes (\d+))?", log, re.MULTILINE)
if len(found) != CHAINS:
    fail(f"{len(found)} of {CHAINS} chains reported, see {build / 'simulation.log'}")
shift_errors = sum(int(entry[2]) for entry in found)
if args.vcd:
    capture_note = "capture not run while writing the VCD"
    capture_errors = 0
else:
    capture_errors = sum(int(entry[3]) for entry in found)
    capture_note = f"{capture_errors} after capture, {sum(int(entry[4]) for entry in found)} bits captured"
flops = sum(lengths.values())

# The scan_en and rst_n protocol is checked only where the turn is simulated
protocol = re.search(r"^RESULT scan_en_protocol (\d+)", log, re.MULTILINE)
reset_protocol = re.search(r"^RESULT reset_protocol (\d+)", log, re.MULTILINE)
if args.vcd:
    protocol_errors = 0
elif protocol is None or reset_protocol is None:
    fail(f"no scan_en or rst_n protocol result, see {build / 'simulation.log'}")
else:
    protocol_errors = int(protocol.group(1)) + int(reset_protocol.group(1))
    capture_note += (f", {protocol.group(1)} scan_en and {reset_protocol.group(1)} rst_n changes "
                     f"beside a pulse")

verdict = "PASS" if shift_errors == 0 and capture_errors == 0 and protocol_errors == 0 else "FAIL"
print(f"CHECK scan_shift {verdict} {shift_errors} mismatching bits in shift, {capture_note} "
      f"({CHAINS} chains, {flops} flops, {netlist.name})")
sys.exit(0 if verdict == "PASS" else 1)
