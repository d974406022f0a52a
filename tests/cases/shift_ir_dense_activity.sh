#!/bin/sh
# shift_ir on the shift activity squeezed into a hundredth of the time, so the power is a hundred times higher;
# the check must fail
root=$(git rev-parse --show-toplevel)
scratch=$root/build/checks/shift_ir_dense_activity
mkdir -p "$scratch"
cd "$root" || exit 2
vcd=${1:-build/checks/ir/shift.vcd}
if [ ! -f "$vcd" ]; then
  echo "shift_ir_dense_activity: no shift activity at $vcd; run shift_ir first" >&2
  exit 2
fi
grep -q '^\$timescale 1ps \$end' "$vcd" || { echo "shift_ir_dense_activity: $vcd is not in ps" >&2; exit 2; }
sed '1,20s/^\$timescale 1ps \$end/$timescale 10fs $end/' "$vcd" > "$scratch/dense.vcd"

odb=${ECR_ODB:-build/flow/results/ihp-sg13g2/ecr_chip/base/3_place.odb}

status=0
python3 scripts/shift_ir.py --odb "$odb" --vcd "$scratch/dense.vcd" --build "$scratch/run" > "$scratch/run.log" 2>&1 || status=$?
rm -f "$scratch/dense.vcd"
cat "$scratch/run.log"
if [ $status -eq 0 ]; then
  echo "shift_ir_dense_activity: the check passed at a hundred times the shift power" >&2
  exit 1
fi
if ! grep -q "^CHECK shift_ir_drop FAIL [0-9.]*%" "$scratch/run.log"; then
  echo "shift_ir_dense_activity: the check stopped before it measured a drop" >&2
  exit 1
fi
echo "shift_ir_dense_activity: the check failed as it must"
