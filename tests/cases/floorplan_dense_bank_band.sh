#!/bin/sh
# check_floorplan on route-8's placement, whose channel strips held 56% in the band in front of the bank pins;
# the band density check must fail
root=$(git rev-parse --show-toplevel)
scratch=$root/build/checks/floorplan_dense_bank_band
mkdir -p "$scratch"
cd "$root" || exit 2
source_odb=${ECR_DENSE_ODB:-/var/cache/ecr_release/flow/results/ihp-sg13g2/ecr_chip/base/3_place.odb}
if [ ! -f "$source_odb" ]; then
  echo "floorplan_dense_bank_band: no placed database of route-8 at $source_odb" >&2
  exit 2
fi

# The source folder is read-only, so the check reads a copy
cp "$source_odb" "$scratch/dense.odb" || exit 2
ECR_ODB=$scratch/dense.odb openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > "$scratch/run.log" 2>&1
status=$?
rm -f "$scratch/dense.odb"
grep -E "^(FAIL|PASS) (band|fence)_density" "$scratch/run.log"
if [ $status -eq 0 ] || ! grep -q "^FAIL band_density" "$scratch/run.log"; then
  echo "floorplan_dense_bank_band: the check passed, or failed for another reason (see $scratch/run.log)" >&2
  exit 1
fi
echo "floorplan_dense_bank_band: the check failed as it must"
