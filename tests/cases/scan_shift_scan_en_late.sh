#!/bin/sh
# scan_shift with scan_en falling 4 ns before the capture pulse; the protocol check must fail
root=$(git rev-parse --show-toplevel)
scratch=$root/build/checks/scan_shift_scan_en_late
mkdir -p "$scratch"
cd "$root" || exit 2
netlist=${1:-build/checks/scan_shift/ecr_chip_scan.v}
if [ ! -f "$netlist" ]; then
  echo "scan_shift_scan_en_late: no scanned netlist at $netlist; run scan_shift first" >&2
  exit 2
fi

if python3 scripts/scan_shift.py --netlist "$netlist" --build "$scratch/run" --turn-lead 4; then
  echo "scan_shift_scan_en_late: the check passed with scan_en changing beside a pulse" >&2
  exit 1
fi
echo "scan_shift_scan_en_late: the check failed as it must"
