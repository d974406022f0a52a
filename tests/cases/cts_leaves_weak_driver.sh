#!/bin/sh
# The clock leaf check on a tree database whose leaves are all driven by sg13g2_buf_2; the check must fail
root=$(git rev-parse --show-toplevel)
scratch=$root/build/checks/cts_leaves_weak_driver
mkdir -p "$scratch"
cd "$root" || exit 2
odb=${ECR_ODB:-build/flow/results/ihp-sg13g2/ecr_chip/base/4_cts.odb}
if [ ! -f "$odb" ]; then
  echo "cts_leaves_weak_driver: no tree database at $odb" >&2
  exit 2
fi

ECR_ODB=$odb PDK_ROOT=${PDK_ROOT:-/opt/pdk} FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
  openroad -exit -no_splash -threads 1 tests/cases/cts_leaves_weak_driver.tcl > "$scratch/run.log" 2>&1
status=$?
if [ $status -eq 0 ] || ! grep -q "clock leaves over 200.0 um are driven by sg13g2_buf_2" "$scratch/run.log"; then
  echo "cts_leaves_weak_driver: the check passed, or failed for another reason (see $scratch/run.log)" >&2
  exit 1
fi
echo "cts_leaves_weak_driver: the check failed as it must"
