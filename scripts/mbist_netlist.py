#!/usr/bin/env python3
"""March C- on the final netlist with one corner's delays (Icarus), one verdict per SRAM port."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from check_tools import Check, refresh

check = Check("mbist_netlist")
fail = check.fail
run = check.run

PORTS = ["FIFO port A", "FIFO port B", "directory port A", "directory port B"]
PORTS += [f"bank {bank}" for bank in range(8)]
UNIT_DELAY_NS = 0.1

results = "build/flow/results/ihp-sg13g2/ecr_chip/eco"
parser = argparse.ArgumentParser()
parser.add_argument("--odb", default=f"{results}/6_final.odb", help="final database, for the SDF")
parser.add_argument("--netlist", help="netlist to simulate, 6_final.v beside the database by default")
parser.add_argument("--corner", choices=("slow", "fast"), default="slow", help="Liberty corner of the SDF")
parser.add_argument("--spef", nargs="*", default=[],
                    help="parasitics of the corner, the first one at least as new as the database is taken")
parser.add_argument("--delays", choices=("sdf", "unit"), default="sdf")
parser.add_argument("--period-ns", type=float, default=8.696,
                    help="clk period, longer to tell a timing miss from a fault")
parser.add_argument("--build", default="build/checks/mbist_netlist")
args = parser.parse_args()

root = Path(__file__).resolve().parent.parent
here = Path(__file__).resolve().parent
build = Path(args.build).resolve()
build.mkdir(parents=True, exist_ok=True)
for variable in ("PDK_ROOT", "FLOW_HOME"):
    if variable not in os.environ:
        fail(f"{variable} is not set")
kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
odb = Path(args.odb).resolve()
netlist = Path(args.netlist).resolve() if args.netlist else odb.with_suffix(".v")
if not odb.is_file():
    fail(f"no database at {odb}")
if not netlist.is_file():
    fail(f"no netlist at {netlist}")

# Parasitics older than the database belong to an earlier layout
stale = [name for name in args.spef if name and Path(name).is_file()
         and Path(name).stat().st_mtime < odb.stat().st_mtime]
for name in stale:
    print(f"mbist_netlist: {name} is older than the database and is not used")
spef = next((Path(name).resolve() for name in args.spef
             if name and Path(name).is_file() and name not in stale), None)

# Delays
# Without extracted parasitics there is no corner to speak of, so every arc that the SDF writer finds
# gets the same unit delay and the wires none.
corner = args.corner
delays = args.delays
if delays == "sdf" and spef is None:
    print(f"mbist_netlist: no {corner}-corner parasitics among {' '.join(args.spef) or 'the arguments'}, "
          "falling back to unit delays")
    delays = "unit"
raw_sdf = build / f"ecr_chip_{corner}_raw.sdf"
script = build / "write_sdf.tcl"
script.write_text("\n".join([
    f"set corner {corner}",
    f"source {here / 'corner_liberty.tcl'}",
    f"read_db {odb}",
    "set ::SIGNOFF_MODE mbist",
    "set ::clock_tree_built 1",
    f"read_sdc {root / 'constraints/ecr_chip.sdc'}",
    "set_propagated_clock [all_clocks]",
    f"read_spef {spef}" if delays == "sdf" else "",
    f"write_sdf -divider / -digits 4 {raw_sdf}",
    ""]))
run(["openroad", "-exit", "-no_splash", "-threads", "1", str(script)], build / "write_sdf.log")
if not raw_sdf.is_file():
    fail(f"OpenROAD wrote no SDF, see {build / 'write_sdf.log'}")

# Netlist with plain instance names
# Icarus splits every SDF path at its dots, escaped or not, so an instance such as
# \u_core.u_bank3.u_sram is never found. Both the netlist copy and the SDF get names with the dots,
# brackets and dollars turned into underscores.
text = netlist.read_text()
instance_line = re.compile(r"^( +(?!wire |input |output |inout )\w+ )(\\\S+|\w+)( +\()", re.MULTILINE)
plain = {match.group(2) for match in instance_line.finditer(text) if not match.group(2).startswith("\\")}
renamed = {}
for match in instance_line.finditer(text):
    name = match.group(2)
    if not name.startswith("\\"):
        continue
    candidate = re.sub(r"\W", "_", name[1:])
    while candidate in plain:
        candidate += "_"
    plain.add(candidate)
    renamed[name[1:]] = candidate
sim_text = instance_line.sub(
    lambda match: match.group(1) + renamed.get(match.group(2)[1:], match.group(2)) + match.group(3), text)
instances = plain

# Input pins of a cell that share a net
shared_pins = {}
for match in re.finditer(r"^ +(?!wire |input |output |inout )\w+ (\\\S+|\w+) +\((.*?)\);$", text,
                         re.MULTILINE | re.DOTALL):
    nets = {}
    for pin, net in re.findall(r"\.(\w+)\(\s*([^(){}]*?)\s*\)", match.group(2)):
        nets.setdefault(net, []).append(pin)
    groups = [pins for pins in nets.values() if len(pins) > 1]
    if groups:
        name = match.group(1)
        shared_pins[renamed.get(name[1:], name) if name.startswith("\\") else name] = groups


def instance_name(sdf_name):
    name = sdf_name.replace("\\", "")
    return renamed.get(name, name)


def port_path(token):
    """Instance and pin of an SDF port path with a / divider, the instance None for a top-level port."""
    if "/" not in token:
        return None, token
    instance, pin = token.rsplit("/", 1)
    return instance_name(instance), pin


def later(first, second):
    return [b if a is None else a if b is None else max(a, b) for a, b in zip(first, second)]


# SDF as read
# Icarus takes neither conditional arcs nor timing checks, and the late value of each triple is kept. The
# negative hold times of the flops and clock gates are kept for the netlist below.
triple = re.compile(r"\((-?[0-9.]*)(?:::(-?[0-9.]*))?\)")
hold_check = re.compile(
    r"\(HOLD \((posedge|negedge) (\w+)\) \(posedge CLK\) \((-?[0-9.]+)(?:::(-?[0-9.]+))?\)\)$")
cells = []
wires = {}
wire_count = 0
holds = {}
with open(raw_sdf) as source:
    skip = 0
    for line in source:
        stripped = line.strip()
        change = line.count("(") - line.count(")")
        check = hold_check.match(stripped)
        if check and delays == "sdf":
            edge, pin, early, late = check.groups()
            hold = max(float(early), float(late or early))
            if hold < 0:
                holds.setdefault(cells[-1]["instance"], {}).setdefault(pin, {})[edge] = -hold
        if skip:
            skip += change
            continue
        if stripped.startswith(("(COND", "(TIMINGCHECK")):
            skip = change
            continue
        if stripped.startswith("(CELLTYPE "):
            cells.append({"type": stripped[len("(CELLTYPE "):-1], "paths": {}})
        elif stripped.startswith("(INSTANCE "):
            cells[-1]["instance"] = instance_name(stripped[len("(INSTANCE "):-1])
        elif stripped.startswith(("(IOPATH", "(INTERCONNECT")):
            tokens = stripped.split()
            delay = [float(late or early) if late or early else None
                     for early, late in triple.findall(" ".join(tokens[3:]))]
            if tokens[0] == "(INTERCONNECT":
                (driver, pin), (load, _) = port_path(tokens[1]), port_path(tokens[2])
                if driver in instances and load in instances:
                    key = (driver, pin.split("[")[0])
                    wires[key] = later(wires.get(key, [None, None]), delay)
                    wire_count += 1
            elif "[" not in tokens[1]:
                # Icarus cannot parse a bit of a bus pin in an IOPATH, so a bus gets its worst bit
                key = (tokens[1], tokens[2].split("[")[0])
                paths = cells[-1]["paths"]
                paths[key] = later(paths.get(key, [None, None]), delay)

# Negative hold times
# Icarus runs no timing checks, so a flop or clock gate takes whatever its data pin holds at the clock
# edge. Most cells of the kit have a negative hold time, though, and take the old value for a change that
# comes up to that long before the edge. Each such pin is fed through a delay of its hold time, which
# moves the sampling point to the end of the cell's window.
cell_block = re.compile(r"^( +(?!wire |input |output |inout )\w+ )(\w+)( +\()(.*?)\);$",
                        re.MULTILINE | re.DOTALL)
hold_nets = []


def delay_pins(match):
    pins = holds.get(match.group(2))
    if not pins:
        return match.group(0)

    def connect(port):
        edges = pins.get(port.group(1))
        if edges is None or not port.group(2):
            return port.group(0)
        name = f"hold_delay_{len(hold_nets)}"
        hold_nets.append((name, port.group(2), edges.get("posedge", 0.0), edges.get("negedge", 0.0)))
        return f".{port.group(1)}({name})"

    ports = re.sub(r"\.(\w+)\(\s*([^(){}]*?)\s*\)", connect, match.group(4))
    return match.group(1) + match.group(2) + match.group(3) + ports + ");"


sim_text = cell_block.sub(delay_pins, sim_text)
if hold_nets:
    header = sim_text.index(";", sim_text.index("module ecr_chip")) + 1
    ending = sim_text.rindex("endmodule")
    declarations = "".join(f"\n wire {name};" for name, _, _, _ in hold_nets)
    assignments = "".join(f" assign #({rise:.4f}, {fall:.4f}) {name} = {net} ;\n"
                          for name, net, rise, fall in hold_nets)
    sim_text = sim_text[:header] + declarations + sim_text[header:ending] + assignments + sim_text[ending:]
# The netlist has no timescale of its own, and these delays are in ns
sim_netlist = build / "ecr_chip_sim.v"
(build / "ecr_chip_sim.v.new").write_text("`timescale 1ns/1ps\n" + sim_text)
refresh(sim_netlist)

# SDF for Icarus
# Icarus looks up each SDF instance by a linear search of the top scope, and the 100,000 wires of this
# flat netlist took hours, so the worst wire of each output is added to the driver's paths and no
# INTERCONNECT is written. The loads of one net then see the same wire delay.
sdf = build / f"ecr_chip_{corner}.sdf"
kept = 0
aliases = {}
with open(build / f"ecr_chip_{corner}.sdf.new", "w") as target:
    target.write('(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "ecr_chip")\n (DIVIDER .)\n (TIMESCALE 1ns)\n')
    for cell in cells:
        instance = cell.get("instance")
        if instance not in instances or not cell["paths"]:
            continue
        paths = dict(cell["paths"])

        # The SRAM model also times DOUT from BIST_CLK, which the Liberty leaves out
        for (start, end), delay in cell["paths"].items():
            if re.fullmatch(r"[AB]_CLK", start) and end.endswith("_DOUT"):
                paths[(start.replace("_CLK", "_BIST_CLK"), end)] = delay

        # Icarus matches a path from only one of the inputs that share a net, so each gets the worst delay
        for group in shared_pins.get(instance, []):
            for end in {end for start, end in paths if start in group}:
                delay = [None, None]
                for start in group:
                    delay = later(delay, paths.get((start, end), [None, None]))
                for start in group:
                    paths[(start, end)] = delay
                aliases[(instance, end)] = set(group)

        lines = []
        for (start, end), delay in sorted(paths.items()):
            wire = wires.get((instance, end), [0.0, 0.0])
            if delays == "unit":
                delay = [UNIT_DELAY_NS if value is not None else None for value in delay]
            else:
                delay = [None if value is None else value + (late or 0.0) for value, late in zip(delay, wire)]
            text = " ".join("()" if value is None else f"({value:.4f})" for value in delay)
            lines.append(f"    (IOPATH {start} {end} {text})\n")
        target.write(f" (CELL\n  (CELLTYPE {cell['type']})\n  (INSTANCE {instance})\n  (DELAY\n   (ABSOLUTE\n")
        target.writelines(lines)
        target.write("   )\n  )\n )\n")
        kept += 1
    target.write(")\n")
refresh(sdf)

# Build and run
models = [kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
          kit / "sg13g2_io/verilog/sg13g2_io.v"]
models += [kit / f"sg13g2_sram/verilog/{macro}.v" for macro in (
    "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist")]
models += [kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
           kit / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
missing = [str(path) for path in models if not path.is_file()]
if missing:
    fail(f"missing models: {' '.join(missing)}")
image = build / "mbist_netlist.vvp"
run(["iverilog", "-g2012", "-gspecify", "-o", str(image), "-s", "mbist_netlist_tb"]
    + [str(path) for path in models + [sim_netlist, here / "mbist_netlist_tb.sv"]], build / "compile.log")

# The log is written as the simulation goes, so that a long run can be followed
simulation_log = build / "simulation.log"
with open(simulation_log, "w") as stream:
    try:
        finished_run = subprocess.run(["vvp", "-n", str(image), "-sdf-warn", f"+sdf={sdf}",
                                       f"+clk_period_ns={args.period_ns}"],
                                      stdout=stream, stderr=subprocess.STDOUT, timeout=14400)
    except FileNotFoundError:
        fail("vvp is not installed")
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran for over four hours, see {simulation_log}")
log = simulation_log.read_text()
if finished_run.returncode != 0:
    fail(f"vvp failed, see {simulation_log}")

# Delays actually taken
if "DELAYS sdf" not in log or re.search(r"^SDF ERROR.*(Invalid DELAYFILE|syntax error)", log, re.MULTILINE):
    fail(f"Icarus could not read the SDF, see {simulation_log}")
unmatched = {key: set() for key in aliases}
annotation_errors = 0
for line in re.findall(r"^SDF ERROR.*$", log, re.MULTILINE):
    missed = re.search(r"Unable to match ModPath (\w+) -> (\w+) in \S+\.(\w+)$", line)
    if missed and missed.group(1) in aliases.get((missed.group(3), missed.group(2)), ()):
        unmatched[(missed.group(3), missed.group(2))].add(missed.group(1))
    else:
        annotation_errors += 1
bare = [f"{instance} {end}" for (instance, end), pins in unmatched.items() if pins == aliases[(instance, end)]]
if bare:
    fail(f"no delay was taken on {', '.join(bare)}, see {simulation_log}")
if delays == "sdf":
    print(f"delays: {corner} corner SDF of {odb} with parasitics {spef}, {kept} cells, {wire_count} wires "
          f"added to their drivers' paths, {len(hold_nets)} data pins delayed by their negative hold time, "
          f"{annotation_errors} annotation errors")
else:
    print(f"delays: unit, {UNIT_DELAY_NS} ns on every arc of {kept} cells and none on the wires, "
          f"{annotation_errors} annotation errors")
print(f"netlist: {netlist}, clk period {args.period_ns} ns")

# Verdicts
# A fail bit that reads unknown counts as a fail.
march = re.search(r"^RESULT march done_pin (\S) fail_pin (\S) cycles (\d+)", log, re.MULTILINE)
registers = re.search(r"^RESULT registers mbist ([01xz]{32}) status ([01xz]{32})", log, re.MULTILINE)
if not march or not registers:
    fail(f"the testbench gave no result, see {simulation_log}")
done_pin, fail_pin, cycles = march.group(1), march.group(2), int(march.group(3))
mbist_bits = registers.group(1)[::-1]
status_bits = registers.group(2)[::-1]
finished = done_pin == "1" and mbist_bits[16] == "1"
failing = []
for index, port in enumerate(PORTS):
    if not finished:
        verdict = "FAIL (march not finished)"
    else:
        verdict = {"0": "PASS", "1": "FAIL"}.get(mbist_bits[index], "FAIL (unknown)")
    if verdict != "PASS":
        failing.append(port)
    print(f"MBIST {port:<17} {verdict}")

print(f"after {cycles} clk cycles: pins done {done_pin} fail {fail_pin}, MBIST done {mbist_bits[16]} fail bits "
      f"{registers.group(1)[20:]} (port 11 to 0), STATUS done {status_bits[4]} fail {status_bits[5]}")
consistent = {fail_pin, status_bits[5]} == {"1" if failing else "0"}
verdict = "PASS" if finished and not failing and consistent else "FAIL"
summary = "march did not finish" if not finished else f"{len(PORTS) - len(failing)} of {len(PORTS)} ports pass"
if finished and not consistent:
    summary += ", the fail pin or STATUS disagrees with the register"
timing = f"{corner} corner's delays" if delays == "sdf" else "unit delays"
print(f"CHECK mbist_netlist {verdict} {summary} ({cycles} clk cycles, {timing})")
sys.exit(0 if verdict == "PASS" else 1)
