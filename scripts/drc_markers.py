#!/usr/bin/env python3
"""Marker count per rule of a run of the kit's run_drc.py"""

import argparse
import collections
import pathlib
import sys
import xml.etree.ElementTree as ET


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run-dir", type=pathlib.Path, required=True)
    parser.add_argument("--log", type=pathlib.Path, required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of run_drc.py")
    parser.add_argument("--deck", action="append", default=[], help="deck whose log must show it completed")
    args = parser.parse_args()

    problems = []

    # run_drc.py exits 1 both on markers and on a missing report
    if args.status not in (0, 1):
        problems.append(f"run_drc.py exited with status {args.status}")

    # A deck that fails inside the process pool is only logged, and the run then
    # reports on the decks that did finish, so the log is searched for it.
    log_text = args.log.read_text(errors="replace") if args.log.is_file() else ""
    if not log_text:
        problems.append(f"no log at {args.log}")
    for line in log_text.splitlines():
        if "generated an exception" in line or "No valid DRC JSON" in line:
            problems.append(line.strip())

    # Deck logs
    deck_logs = [path for path in args.run_dir.glob("*.log")
                 if not path.name.startswith("drc_run_") and path.resolve() != args.log.resolve()]
    for path in sorted(deck_logs):
        if "completed in" not in path.read_text(errors="replace"):
            problems.append(f"deck did not complete: {path.name}")
    for deck in args.deck:
        if not any(path.stem.endswith("_" + deck) for path in deck_logs):
            problems.append(f"deck did not run: {deck}")

    # Reports
    reports = sorted(args.run_dir.glob("*_full.lyrdb")) or sorted(args.run_dir.glob("*.lyrdb"))
    if not reports:
        problems.append(f"no report database in {args.run_dir}")
    counts = collections.Counter()
    for report in reports:
        items = ET.parse(report).getroot().find("items")
        for item in items if items is not None else []:
            counts[item.findtext("category", "").strip("'")] += 1

    print(f"{'rule':<32} {'markers':>8}")
    for rule, count in sorted(counts.items(), key=lambda pair: (-pair[1], pair[0])):
        print(f"{rule:<32} {count:>8}")
    total = sum(counts.values())
    print(f"{'total':<32} {total:>8}")
    print(f"{len(deck_logs)} deck logs, reports: {' '.join(str(report) for report in reports)}")

    for problem in problems:
        print(f"error: {problem}")
    if problems:
        print("drc-extra: FAIL, the run is incomplete")
        return 1
    if total:
        print(f"drc-extra: FAIL, {total} markers in {len(counts)} rules")
        return 1
    print("drc-extra: PASS, no markers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
