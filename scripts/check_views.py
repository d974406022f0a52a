#!/usr/bin/env python3
"""Hand-off views: every file present and not empty, and a Liberty arc for every port with a budget."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "capture", "mbist")
BUDGET_MODES = ("func", "mbist")

TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"\\]+))', re.S)


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unexpected text at character {position}")
            break
        position = match.end()
        token = next((group for group in match.groups() if group is not None), None)
        if token is not None:
            result.append(token)
    return result


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []


def parse_group(items, index, group):
    # Statements are "name : value ;", "name(args) ;" or "name(args) { ... }". The semicolon is
    # optional at the end of a line, and OpenSTA leaves it out after the area of a model.
    while True:
        token = items[index]
        if token == "}":
            return index + 1
        if token in "{}();:,":
            raise ValueError(f"unexpected '{token}' in {group.kind}")
        if items[index + 1] == ":":
            group.attributes[token] = items[index + 2].strip('"')
            index += 3
        elif items[index + 1] == "(":
            index += 2
            arguments = []
            while items[index] != ")":
                if items[index] != ",":
                    arguments.append(items[index].strip('"'))
                index += 1
            index += 1
            if items[index] == "{":
                child = Group(token, arguments)
                group.groups.append(child)
                index = parse_group(items, index + 1, child)
                continue
        else:
            raise ValueError(f"unexpected '{items[index + 1]}' after {token}")
        if items[index] == ";":
            index += 1


def read_liberty(path):
    items = tokens(path.read_text(errors="replace"))
    if items[:2] != ["library", "("] or items[3:5] != [")", "{"]:
        raise ValueError("no library group at the start")
    library = Group("library", [items[2].strip('"')])
    try:
        end = parse_group(items, 5, library)
    except IndexError:
        raise ValueError("file ends inside a group") from None
    if end != len(items):
        raise ValueError("text after the library group")
    return library


def bit_names(name):
    match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def port_arcs(cell):
    """Port name to the related pins of the timing arcs that start or end at it."""
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            members = [(group, [group])]
        elif group.kind == "bus":
            members = [(member, [group, member]) for member in group.groups if member.kind == "pin"]
        else:
            continue
        for pin, scopes in members:
            timings = [timing for scope in scopes for timing in scope.groups if timing.kind == "timing"]
            for name in pin.names:
                for bit in bit_names(name):
                    pins[bit] = timings
    arcs = {name: set() for name in pins}
    for name, timings in pins.items():
        for timing in timings:
            for related in timing.attributes.get("related_pin", "").split():
                if related in pins and related != name:
                    arcs[name].add(related)
                    arcs[related].add(name)
    return arcs


parser = argparse.ArgumentParser()
parser.add_argument("--views", default="build/views", help="folder of the hand-off views")
args = parser.parse_args()
views = Path(args.views)

files = ["ecr_chip.gds", "ecr_chip.lef", "ecr_chip.v", "ecr_chip.pg.v"]
files += [f"ecr_chip_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
files += [f"ecr_chip_{mode}.sdc" for mode in MODES]
problems = []
present = 0
for name in files:
    path = views / name
    if not path.is_file():
        problems.append(f"{name} is missing")
    elif path.stat().st_size == 0:
        problems.append(f"{name} is empty")
    else:
        present += 1

# Ports with an input or output delay in the modes that have interface budgets
budget_ports = set()
for mode in BUDGET_MODES:
    path = views / f"ecr_chip_{mode}.sdc"
    if not path.is_file():
        continue
    for line in path.read_text(errors="replace").splitlines():
        if re.match(r"\s*set_(input|output)_delay\b", line):
            for ports in re.findall(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]", line):
                budget_ports.update((ports[0] or ports[1]).split())
if not budget_ports:
    problems.append(f"no port with an input or output delay in the {' or '.join(BUDGET_MODES)} SDC")

arcs_found = 0
for corner in CORNERS:
    path = views / f"ecr_chip_{corner}.lib"
    if not path.is_file() or path.stat().st_size == 0:
        continue
    try:
        library = read_liberty(path)
    except ValueError as error:
        problems.append(f"{path.name} does not parse: {error}")
        continue
    cells = [group for group in library.groups if group.kind == "cell" and "ecr_chip" in group.names]
    if len(cells) != 1:
        problems.append(f"{path.name} holds {len(cells)} cells named ecr_chip")
        continue
    arcs = port_arcs(cells[0])
    for port in sorted(budget_ports):
        if port not in arcs:
            problems.append(f"{path.name} has no pin {port}")
        elif not arcs[port]:
            problems.append(f"{path.name} has no timing arc at {port}")
        else:
            arcs_found += 1

for problem in problems[:20]:
    print(f"views: {problem}", file=sys.stderr)
if len(problems) > 20:
    print(f"views: {len(problems) - 20} more", file=sys.stderr)

verdict = "FAIL" if problems else "PASS"
print(f"CHECK views {verdict} {present} of {len(files)} files, {arcs_found} of {len(budget_ports) * len(CORNERS)} "
      f"port arcs ({len(budget_ports)} ports with a budget, {len(CORNERS)} corners)")
sys.exit(1 if problems else 0)
