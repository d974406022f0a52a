#!/bin/sh
# scan_shift with rst_n released 4 ns before the first shift pulse; the protocol check must fail
root=$(git rev-parse --show-toplevel)
scratch=$root/build/checks/scan_shift_reset_late
mkdir -p "$scratch"
cd "$root" || exit 2
netlist=${1:-build/checks/scan_shift/ecr_chip_scan.v}
if [ ! -f "$netlist" ]; then
  echo "scan_shift_reset_late: no scanned netlist at $netlist; run scan_shift first" >&2
  exit 2
fi

if python3 scripts/scan_shift.py --netlist "$netlist" --build "$scratch/run" --reset-lead 4; then
  echo "scan_shift_reset_late: the check passed with rst_n changing beside a pulse" >&2
  exit 1
fi
echo "scan_shift_reset_late: the check failed as it must"
