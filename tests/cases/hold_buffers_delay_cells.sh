#!/bin/sh
# hold_buffers on a database whose hold cells carry other names than hold<N>; the check must fail
root=$(git rev-parse --show-toplevel)
scratch=$root/build/checks/hold_buffers_delay_cells
mkdir -p "$scratch"
cd "$root" || exit 2
ECR_ODB=${ECR_ODB:-build/flow/results/ihp-sg13g2/ecr_chip/base/3_place.odb} ECR_BAD_ODB=$scratch/bad.odb \
  openroad -exit -no_splash tests/cases/hold_buffers_delay_cells.tcl > "$scratch/make_bad.log" 2>&1 || exit 2

ECR_ODB=$scratch/bad.odb openroad -exit -no_splash scripts/hold_buffers.tcl
status=$?
rm -f "$scratch/bad.odb"
if [ $status -eq 0 ]; then
  echo "hold_buffers_delay_cells: the check passed on a database with too many delay cells and hold drivers" >&2
  exit 1
fi
echo "hold_buffers_delay_cells: the check failed as it must"
