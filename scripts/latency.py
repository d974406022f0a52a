#!/usr/bin/env python3
"""Eviction to bank write, from the bench logs, against the bound of nine core cycles."""

import argparse
import glob
import re
import sys
from pathlib import Path

BOUND = 9


def fail(message):
    print(f"latency: {message}", file=sys.stderr)
    print("CHECK latency FAIL no figure")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("logs", nargs="*", default=["build/signoff/ecr_chip/bench/run.*.log"],
                    help="bench run logs, globs allowed")
parser.add_argument("--source", default="rtl/ecr_directory_pipeline.sv",
                    help="RTL file that holds the latency assertion")
args = parser.parse_args()

paths = sorted({path for pattern in args.logs for path in glob.glob(pattern)})
if not paths:
    fail(f"no bench log matches {' '.join(args.logs)}")

# Lines of the latency assertion, so that its failure reports can be told from others
try:
    source_lines = Path(args.source).read_text().splitlines()
except OSError as error:
    fail(f"cannot read {args.source}: {error}")
assertion_lines = {number for number, line in enumerate(source_lines, 1)
                   if "assert" in line and "w_latency" in line}
if not assertion_lines:
    fail(f"no latency assertion found in {args.source}")
source_name = Path(args.source).name

figures = {}
assertion_failures = []
for path in paths:
    for line in Path(path).read_text(errors="replace").splitlines():
        match = re.match(r"FIGURE eviction_to_write_cycles (\d+)\s*$", line)
        if match:
            figures.setdefault(path, []).append(int(match.group(1)))
        failure = re.search(rf"{re.escape(source_name)}:(\d+)", line)
        if failure and int(failure.group(1)) in assertion_lines and "ssert" in line:
            assertion_failures.append(f"{Path(path).name}: {line.strip()}")

if not figures:
    fail(f"no FIGURE eviction_to_write_cycles line in {len(paths)} logs")
for failure in assertion_failures[:5]:
    print(failure)

worst = max(value for values in figures.values() for value in values)
verdict = "PASS" if worst <= BOUND and not assertion_failures else "FAIL"
print(f"CHECK latency {verdict} eviction_to_write_cycles {worst} (bound {BOUND}, "
      f"{len(figures)} of {len(paths)} runs print it, {len(assertion_failures)} assertion failures)")
sys.exit(0 if verdict == "PASS" else 1)
