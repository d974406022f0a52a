#!/usr/bin/env python3
"""Worst setup and hold slack by mode: global route estimate, the flow's extraction and sign-off, for a run record."""

import argparse
import json
import sys
from pathlib import Path

MODES = ["func", "mbist", "shift", "capture"]
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

parser = argparse.ArgumentParser()
parser.add_argument("--grt", default="build/flow/reports/ihp-sg13g2/ecr_chip/base/5_1_grt_gate.rpt",
                    help="route gate report of the final global route")
parser.add_argument("--eco", default="build/flow/reports/ihp-sg13g2/ecr_chip/eco/6_eco_before.rpt",
                    help="the ECO's timing of the flow's extraction before its repair")
parser.add_argument("--signoff", default="build/signoff/ecr_chip/report.json", help="sign-off's report")
args = parser.parse_args()

missing = []


def worst(pairs):
    """Lowest slack of (value, corner) pairs, as 'value (corner)'."""
    pairs = [pair for pair in pairs if pair[0] is not None]
    if not pairs:
        return "-"
    value, corner = min(pairs)
    return f"{value:+.3f} ({corner})"


def slack_lines(path):
    """(mode, corner) -> (setup, hold) from a report of lines 'mode corner setup tns hold tns'."""
    figures = {}
    if not path.is_file():
        missing.append(str(path))
        return figures
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0] in MODES:
            try:
                figures[(fields[0], fields[1])] = (float(fields[2]), float(fields[4]))
            except ValueError:
                pass
    return figures


grt_path = Path(args.grt)
eco_path = Path(args.eco)
grt = slack_lines(grt_path)
extraction = slack_lines(eco_path)

# Sign-off: every corner, one at a time
figures = {}
signoff_path = Path(args.signoff)
if signoff_path.is_file():
    figures = json.loads(signoff_path.read_text()).get("figures", {})
else:
    missing.append(str(signoff_path))


def signoff_slack(check, mode):
    pairs = []
    for short, name in SIGNOFF_CORNERS.items():
        value = figures.get(f"{check}_slack_{mode}_{name}_ns")
        pairs.append((value, short))
    return worst(pairs)


columns = ["mode", "setup, global route", "setup, extraction", "setup, sign-off",
           "hold, global route", "hold, extraction", "hold, sign-off"]
rows = []
for mode in MODES:
    rows.append([
        mode,
        worst([(grt.get((mode, corner), (None, None))[0], corner) for corner in ("slow", "fast")]),
        worst([(extraction.get((mode, corner), (None, None))[0], corner) for corner in ("slow", "fast")]),
        signoff_slack("setup", mode),
        worst([(grt.get((mode, corner), (None, None))[1], corner) for corner in ("slow", "fast")]),
        worst([(extraction.get((mode, corner), (None, None))[1], corner) for corner in ("slow", "fast")]),
        signoff_slack("hold", mode),
    ])

widths = [max(len(row[index]) for row in rows + [columns]) for index in range(len(columns))]
rule = "  ".join("=" * width for width in widths)
print("Worst slack (ns) and the corner that gives it")
print()
print(rule)
print("  ".join(name.ljust(width) for name, width in zip(columns, widths)))
print(rule)
for row in rows:
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
print(rule)
print()
print(f"global route: {grt_path}")
print(f"extraction: {eco_path}")
print(f"sign-off: {signoff_path}")
if missing:
    print(f"slack_table: missing {', '.join(missing)}", file=sys.stderr)
    sys.exit(1)
