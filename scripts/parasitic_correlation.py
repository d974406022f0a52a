#!/usr/bin/env python3
"""Setup slack at the slow corner and hold slack at the fast one of the worst paths under four parasitic sources, stage by stage: make correlation."""
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "parasitic_correlation.tcl"


def read_checks(path):
    text = Path(path).read_text()
    decoder = json.JSONDecoder()
    checks = []
    index = 0
    while True:
        start = text.find("{", index)
        if start < 0:
            break
        document, index = decoder.raw_decode(text, start)
        checks.extend(document["checks"])
    return checks


def run_session(name, odb, source, mode, out_dir, paths=None, threads=2, caps=None, corner="slow"):
    out_file = out_dir / f"{mode}_{corner}_{name}.json"
    env = dict(os.environ, ECR_MODE=mode, ECR_SOURCE=source, ECR_ODB=str(odb), ECR_OUT=str(out_file),
               ECR_PATHS=str(paths) if paths else "", ECR_CAPS=str(caps) if caps else "", ECR_CORNER=corner)
    log = out_dir / f"{mode}_{corner}_{name}.log"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", str(threads), str(SCRIPT)],
                                env=env, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not out_file.exists():
        sys.exit(f"correlation: session {name} of {mode} at the {corner} corner failed, see {log}")
    checks = read_checks(out_file)
    if not checks:
        sys.exit(f"correlation: session {name} of {mode} reported no path, see {log}")
    return checks


def data_pins(check):
    """Start (instance or port), every pin that the data path enters, and the endpoint."""
    path = check["source_path"]
    start = path[0]["instance"] or path[0]["pin"]
    inputs = [path[index]["pin"] for index in range(1, len(path), 2)]
    return [start] + inputs


def stages(check):
    """Delay from each driver's input to the next cell's input: the cell and the wire it drives."""
    path = check["source_path"]
    result = {}
    for index in range(1, len(path), 2):
        driver, load = path[index - 1], path[index]
        before = path[index - 2]["arrival"] if index >= 2 else driver["arrival"]
        result[load["pin"]] = {
            "net": load.get("net", ""),
            "cell": driver["cell"],
            "delay": (load["arrival"] - before) * 1e9,
            "wire": (load["arrival"] - driver["arrival"]) * 1e9,
            "length": (abs(load["x"] - driver["x"]) + abs(load["y"] - driver["y"])) * 1e6,
        }
    return result


def slack(check):
    return check["slack"] * 1e9


def wire_caps(estimate_file, extracted_file):
    """Extracted over estimated wire capacitance, by size of the estimate."""
    def read(path):
        return {name: float(value) for name, value in
                (line.split("\t") for line in Path(path).read_text().splitlines())}
    estimate, extracted = read(estimate_file), read(extracted_file)
    pairs = [(estimate[name], extracted[name]) for name in estimate
             if name in extracted and estimate[name] > 0 and extracted[name] > 0]
    if not pairs:
        sys.exit("correlation: no net has wire capacitance in both sources")
    lines = [f"Wire capacitance of {len(pairs)} nets, extraction at C x 1.12 over the global route at sign-off RC", "",
             "\t".join(["estimate fF", "nets", "ratio of sums", "median ratio"])]
    bins = [(0, 20), (20, 50), (50, 100), (100, 200), (200, None)]
    for low, high in bins:
        chosen = [(a, b) for a, b in pairs if a * 1e15 >= low and (high is None or a * 1e15 < high)]
        if not chosen:
            continue
        ratios = sorted(b / a for a, b in chosen)
        label = f"{low} to {high}" if high else f"over {low}"
        lines.append("\t".join([label, str(len(chosen)), f"{sum(b for _, b in chosen) / sum(a for a, _ in chosen):.2f}",
                                f"{ratios[len(ratios) // 2]:.2f}"]))
    lines.append("\t".join(["all", str(len(pairs)), f"{sum(b for _, b in pairs) / sum(a for a, _ in pairs):.2f}", ""]))
    return lines + [""]


def scaled_spef(source_file, target_file, scale):
    with open(source_file) as source, open(target_file, "w") as target:
        for line in source:
            if line.startswith("*C_UNIT"):
                unit = line.split()
                line = f"*C_UNIT {float(unit[1]) * scale:g} {unit[2]}\n"
            target.write(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grt-odb", required=True, help="database of the last global route session")
    parser.add_argument("--final-odb", required=True, help="routed database")
    parser.add_argument("--flow-spef", required=True, help="the flow's own extraction of the routed database")
    parser.add_argument("--signoff-spef", help="sign-off's slow-corner SPEF of the same layout")
    parser.add_argument("--signoff-fast-spef", help="sign-off's fast-corner SPEF of the same layout")
    parser.add_argument("--modes", default="func capture")
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    os.environ["ECR_COUNT"] = str(args.count)
    for spef in (args.flow_spef, args.signoff_spef, args.signoff_fast_spef):
        if spef and not Path(spef).exists():
            sys.exit(f"correlation: no SPEF at {spef}")

    # Setup at the slow corner, hold at the fast one. Without sign-off's SPEF
    # the flow's extraction read as sign-off reads the corner stands in for it,
    # since the two agreed on every endpoint of route-6.
    corners = [("slow", "setup", 1.12, args.signoff_spef), ("fast", "hold", 0.88, args.signoff_fast_spef)]
    lines = []
    for corner, role, scale, signoff_spef in corners:
        scaled = out_dir / f"flow_{corner}.spef"
        scaled_spef(args.flow_spef, scaled, scale)
        sources = [
            ("grt_nominal", args.grt_odb, "global_route_nominal", "global route, nominal RC"),
            ("grt_signoff", args.grt_odb, "global_route_signoff", "global route, sign-off RC"),
            ("flow_nominal", args.final_odb, f"spef:{args.flow_spef}", "flow extraction, nominal"),
            ("flow_scaled", args.final_odb, f"spef:{scaled}", f"flow extraction, C x {scale}"),
        ]
        reference_spef = signoff_spef or scaled
        reference_label = "sign-off" if signoff_spef else f"flow extraction, C x {scale} (no sign-off SPEF)"
        for mode in args.modes.split():
            reference = run_session("signoff", args.final_odb, f"spef:{reference_spef}", mode, out_dir,
                                    corner=corner)
            reference = reference[:args.count]
            paths_file = out_dir / f"{mode}_{corner}_paths.tsv"
            paths_file.write_text("".join("\t".join(data_pins(check)) + "\n" for check in reference))
            wanted_caps = mode == "func" and corner == "slow"
            timed = {name: run_session(name, odb, source, mode, out_dir, paths_file,
                                       caps=out_dir / f"{name}_caps.tsv" if wanted_caps else None, corner=corner)
                     for name, odb, source, _ in sources}
            for name, checks in timed.items():
                if len(checks) != len(reference):
                    sys.exit(f"correlation: {name} timed {len(checks)} of {len(reference)} paths in {mode}")

            lines.append(f"Mode {mode}, {corner} corner, the {len(reference)} worst {role} endpoints of "
                         f"{reference_label}")
            lines.append("")
            header = ["endpoint"] + [label for _, _, _, label in sources] + [reference_label]
            lines.append("\t".join(header))
            gaps = []
            untimed = {name: [check["endpoint"] for check in checks if check.get("missing")]
                       for name, checks in timed.items()}
            for index, check in enumerate(reference):
                row = [check["endpoint"]]
                row += ["not timed" if timed[name][index].get("missing") else f"{slack(timed[name][index]):.3f}"
                        for name, _, _, _ in sources]
                row.append(f"{slack(check):.3f}")
                lines.append("\t".join(row))
                if timed["grt_signoff"][index].get("missing"):
                    continue
                signoff_stages = stages(check)
                estimate_stages = stages(timed["grt_signoff"][index])
                for pin, stage in signoff_stages.items():
                    if pin in estimate_stages:
                        gaps.append((stage["delay"] - estimate_stages[pin]["delay"], pin, stage,
                                     estimate_stages[pin]))
            lines.append("")
            for name, _, _, label in sources:
                if untimed[name]:
                    lines.append(f"{mode} {role}: {len(untimed[name])} of {len(reference)} paths not timed under "
                                 f"{label}, since that netlist has no path from their start to their end: "
                                 + ", ".join(untimed[name]))
            compared = [(check, timed["grt_signoff"][index]) for index, check in enumerate(reference)
                        if not timed["grt_signoff"][index].get("missing")]
            if not compared:
                sys.exit(f"correlation: no path of {mode} at the {corner} corner was timed on the global route")
            worst = min(slack(check) - slack(estimate) for check, estimate in compared)
            lines.append(f"{mode} {role}: the reference reads at most {-worst:.3f} ns below the global route at "
                         f"sign-off RC, over the {len(compared)} paths timed there")
            lines.append("")
            lines.append(f"Stages of {mode} {role} with the largest gap between the reference and the global "
                         f"route at sign-off RC")
            lines.append("")
            lines.append("\t".join(["load pin", "net", "driver", "length um", "global route ns", "reference ns",
                                    "gap ns"]))
            seen = set()
            for gap, pin, stage, estimate in sorted(gaps, key=lambda item: -abs(item[0])):
                if pin in seen:
                    continue
                seen.add(pin)
                lines.append("\t".join([pin, stage["net"], stage["cell"], f"{stage['length']:.0f}",
                                        f"{estimate['delay']:.3f}", f"{stage['delay']:.3f}", f"{gap:.3f}"]))
                if len(seen) == 15:
                    break
            total = sum(gap for gap, _, _, _ in gaps)
            lines.append("")
            lines.append(f"{mode} {role}: {len(gaps)} stages compared, summed gap {total:.3f} ns over "
                         f"{len(reference)} paths")
            lines.append("")
    lines += wire_caps(out_dir / "grt_signoff_caps.tsv", out_dir / "flow_scaled_caps.tsv")
    (out_dir / "correlation.tsv").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
