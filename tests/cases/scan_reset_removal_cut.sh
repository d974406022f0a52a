#!/bin/sh
# check-scan-reset with removal from rst_n cut by a false path; the check must fail
root=$(git rev-parse --show-toplevel)
scratch=$root/build/checks/scan_reset_removal_cut
mkdir -p "$scratch"
cd "$root" || exit 2
odb=${1:-build/flow/results/ihp-sg13g2/ecr_chip/base/1_synth.odb}
if [ ! -f "$odb" ]; then
  echo "scan_reset_removal_cut: no database at $odb" >&2
  exit 2
fi

cat > "$scratch/cut.sdc" <<SDC
source $root/constraints/ecr_chip.sdc
set_false_path -hold -from [get_ports rst_n]
SDC

status=0
for mode in shift capture; do
  if ECR_ODB=$odb ECR_MODE=$mode ECR_SDC=$scratch/cut.sdc openroad -exit -no_splash -threads 1 \
       scripts/scan_reset.tcl > "$scratch/$mode.log" 2>&1; then
    echo "scan_reset_removal_cut: the check passed in $mode with removal cut" >&2
    status=1
  fi
  grep "^check-scan-reset" "$scratch/$mode.log"
done
[ $status -eq 0 ] && echo "scan_reset_removal_cut: the check failed as it must"
exit $status
