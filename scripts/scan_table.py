#!/usr/bin/env python3
"""Table of the scan chains as the final database wires them, checked against the flow's chain report."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_tools import Check, refresh

check = Check("scan_table")
fail = check.fail
run = check.run

CHAINS = 8
GROUP_OF_MUX = {"u_mux_g0": 0, "u_mux_ing": 1, "u_mux_g1": 1, "u_mux_spi": 1, "u_mux_g2": 2, "u_mux_g3": 3,
                "u_mux_div2": 3}
BUFFER = re.compile(r"sg13g2_(buf|dlygate|dlyb)")

results = "build/flow/results/ihp-sg13g2/ecr_chip/eco"
reports = "build/flow/reports/ihp-sg13g2/ecr_chip/base"
parser = argparse.ArgumentParser()
parser.add_argument("--odb", default=f"{results}/6_final.odb")
parser.add_argument("--chains", default=f"{reports}/scan_chains.rpt", help="the flow's chain report")
parser.add_argument("--build", default="build/checks/scan_table")
args = parser.parse_args()

build = Path(args.build).resolve()
build.mkdir(parents=True, exist_ok=True)
odb = Path(args.odb).resolve()
if not odb.is_file():
    fail(f"no database at {odb}")

# Chain report
try:
    report_text = Path(args.chains).read_text()
except OSError as error:
    fail(f"cannot read the chain report: {error}")
reported = {}
for line in report_text.splitlines():
    match = re.match(r"(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\S+) / (\S+)", line)
    if match:
        chain, group, flops, latches = map(int, match.groups()[:4])
        reported[chain] = {"group": group, "flops": flops, "latches": latches,
                           "first": match.group(5), "last": match.group(6)}
if sorted(reported) != list(range(CHAINS)):
    fail(f"the chain report lists chains {sorted(reported)}, not 0 to {CHAINS - 1}")

# Connectivity of the database
dump = build / "connectivity.txt"
script = build / "dump.tcl"
script.write_text(f"""read_db {odb}
set block [ord::get_db_block]
set stream [open {dump}.new w]
foreach inst [$block getInsts] {{
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {{
    set net [$iterm getNet]
    if {{$net ne "NULL" && [lsearch {{POWER GROUND}} [$net getSigType]] < 0}} {{
      puts $stream "PIN [$inst getName] $master [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]"
    }}
  }}
}}
foreach bterm [$block getBTerms] {{
  set net [$bterm getNet]
  if {{$net ne "NULL"}} {{
    puts $stream "PORT [$bterm getName] [$bterm getIoType] [$net getName]"
  }}
}}
close $stream
""")
run(["openroad", "-exit", "-no_splash", "-threads", "1", str(script)], build / "dump.log")
refresh(dump)

masters = {}
pins = defaultdict(dict)
drivers = {}
loads = defaultdict(list)
port_of_net = defaultdict(list)
for line in dump.read_text().splitlines():
    fields = line.split()
    if fields[0] == "PIN":
        _, inst, master, pin, direction, net = fields
        masters[inst] = master
        pins[inst][pin] = net
        if direction == "OUTPUT":
            drivers[net] = (inst, pin)
        else:
            loads[net].append((inst, pin))
    else:
        _, port, direction, net = fields
        port_of_net[net].append(port)
net_of_port = {port: net for net, ports in port_of_net.items() for port in ports}


def is_flop(inst):
    return masters[inst].startswith("sg13g2_sdf")


def is_latch(inst):
    return masters[inst].startswith("sg13g2_dllr")


def output_ports(net):
    """Ports reached from a net through buffers and output pads."""
    found = []
    pending = [net]
    while pending:
        net = pending.pop()
        found += port_of_net.get(net, [])
        for inst, pin in loads[net]:
            if BUFFER.match(masters[inst]) and pin == "A":
                pending.append(pins[inst]["X"])
            elif masters[inst].startswith("sg13g2_IOPadOut") and pin == "c2p":
                pending.append(pins[inst]["pad"])
    return found


def scan_loads(net):
    """Scan inputs, lockup latches and the scan-out muxes in front of the pads, reached through buffers."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads[net]:
            master = masters[inst]
            if BUFFER.match(master) and pin == "A":
                pending.append(pins[inst]["X"])
            elif master == "sg13g2_IOPadIn" and pin == "pad":
                pending.append(pins[inst]["p2c"])
            elif (is_flop(inst) and pin == "SCD") or (is_latch(inst) and pin == "D"):
                found.append(inst)
            elif master.startswith("sg13g2_mux2") and pin == "A1" and output_ports(pins[inst]["X"]):
                found.append(inst)
    return found


def clock_group(inst):
    """Test group of a flop, from the root mux that its clock comes from."""
    net = pins[inst].get("CLK")
    for _ in range(200):
        if net not in drivers:
            return None
        driver, _ = drivers[net]
        match = re.search(r"\.(u_mux_[a-z0-9]+)\.u_cell$", driver)
        if match and match.group(1) in GROUP_OF_MUX:
            return GROUP_OF_MUX[match.group(1)]
        master = masters[driver]
        if master.startswith("sg13g2_slgcp"):
            net = pins[driver]["CLK"]
        elif BUFFER.match(master) or master.startswith("sg13g2_inv"):
            net = pins[driver]["A"]
        else:
            return None
    return None


# Each chain from its scan input
rows = []
problems = []
for chain in range(CHAINS):
    scan_in = f"ing_data[{chain}]"
    if scan_in not in net_of_port:
        fail(f"no port {scan_in} in the database")
    members = []
    latches = 0
    scan_out = []
    net = net_of_port[scan_in]
    while True:
        following = scan_loads(net)
        if len(following) != 1:
            problems.append(f"chain {chain}: {len(following)} scan loads after "
                            f"{members[-1] if members else scan_in}")
            break
        element = following[0]
        if element in members:
            problems.append(f"chain {chain}: loop at {element}")
            break
        if is_flop(element):
            members.append(element)
            net = pins[element]["Q"]
        elif is_latch(element):
            latches += 1
            net = pins[element]["Q"]
        else:
            scan_out = output_ports(pins[element]["X"])
            break
    groups = sorted({clock_group(inst) for inst in members}, key=str)
    rows.append({"chain": chain, "groups": groups, "scan_in": scan_in, "scan_out": scan_out,
                 "flops": len(members), "latches": latches,
                 "first": members[0] if members else "", "last": members[-1] if members else ""})

# Against the report
for row in rows:
    expected = reported[row["chain"]]
    label = f"chain {row['chain']}"
    if row["groups"] != [expected["group"]]:
        problems.append(f"{label}: flops clocked from groups {row['groups']}, report gives {expected['group']}")
    if len(row["scan_out"]) != 1:
        problems.append(f"{label}: scan output reaches {row['scan_out'] or 'no port'}")
    for key in ("flops", "latches", "first", "last"):
        if row[key] != expected[key]:
            problems.append(f"{label}: {key} {row[key]} in the database, {expected[key]} in the report")

# Table
header = ("chain", "group", "scan in", "scan out", "length", "lockup latches")
lines = [header]
for row in rows:
    group = ",".join(str(group) for group in row["groups"])
    lines.append((str(row["chain"]), group, row["scan_in"], " ".join(row["scan_out"]) or "-",
                  str(row["flops"]), str(row["latches"])))
flops = sum(row["flops"] for row in rows)
latches = sum(row["latches"] for row in rows)
lines.append(("all", "", "", "", str(flops), str(latches)))
widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
table = "\n".join("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines)
(build / "scan_table.txt").write_text(f"Scan chains of {odb}\nChain report {Path(args.chains).resolve()}\n\n"
                                      f"{table}\n")
(build / "scan_table.csv").write_text("\n".join(",".join(line) for line in lines[:-1]) + "\n")
print(table)
for problem in problems:
    print(f"MISMATCH {problem}")

verdict = "PASS" if not problems else "FAIL"
print(f"CHECK scan_table {verdict} {CHAINS} chains, {flops} flops, {latches} lockup latches, "
      f"{len(problems)} differences from the chain report ({build / 'scan_table.txt'})")
sys.exit(0 if verdict == "PASS" else 1)
