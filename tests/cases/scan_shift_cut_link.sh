#!/bin/sh
# scan_shift on a copy of the scanned netlist with one scan link cut; the check must fail
root=$(git rev-parse --show-toplevel)
scratch=$root/build/checks/scan_shift_cut_link
mkdir -p "$scratch"
cd "$root" || exit 2
netlist=${1:-build/checks/scan_shift/ecr_chip_scan.v}
if [ ! -f "$netlist" ]; then
  echo "scan_shift_cut_link: no scanned netlist at $netlist; run scan_shift first" >&2
  exit 2
fi

# Tie the scan input of the 1000th scan flop in the file low
python3 - "$netlist" "$scratch/ecr_chip_cut.v" <<'PYTHON' || exit 2
import re
import sys

text = open(sys.argv[1]).read()
links = list(re.finditer(r"\.SCD\(([^()]+)\)", text))
link = links[999]
print(f"cut scan link {link.group(1).strip()}")
open(sys.argv[2], "w").write(text[:link.start()] + ".SCD(1'b0)" + text[link.end():])
PYTHON

if python3 scripts/scan_shift.py --netlist "$scratch/ecr_chip_cut.v" --build "$scratch/run"; then
  echo "scan_shift_cut_link: the check passed on a netlist with a cut chain" >&2
  exit 1
fi
echo "scan_shift_cut_link: the check failed as it must"
