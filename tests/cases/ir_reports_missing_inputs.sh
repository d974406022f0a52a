#!/bin/sh
# The IR reports with a SPEF that is not there, and with a workload activity that is not there;
# each run must fail and name the missing file rather than estimate
root=$(git rev-parse --show-toplevel)
scratch=$root/build/checks/ir_reports_missing_inputs
mkdir -p "$scratch"
cd "$root" || exit 2
odb=${ECR_ODB:-build/flow/results/ihp-sg13g2/ecr_chip/base/3_place.odb}
if [ ! -f "$odb" ]; then
  echo "ir_reports_missing_inputs: no database at $odb" >&2
  exit 2
fi

status=0
python3 scripts/shift_ir.py --odb "$odb" --spef "$scratch/none.spef" --mode shift --build "$scratch/spef" \
  > "$scratch/spef.log" 2>&1 && status=1
grep -q "no parasitics at .*/none.spef" "$scratch/spef.log" || status=1

python3 scripts/shift_ir.py --odb "$odb" --mode func --vcd "$scratch/none.vcd" --build "$scratch/vcd" \
  > "$scratch/vcd.log" 2>&1 && status=1
grep -q "no activity at .*/none.vcd" "$scratch/vcd.log" || status=1

if [ $status -ne 0 ]; then
  echo "ir_reports_missing_inputs: a run passed, or failed for another reason (see $scratch)" >&2
  exit 1
fi
echo "ir_reports_missing_inputs: both runs failed as they must"
