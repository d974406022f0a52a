#!/bin/sh
# check_floorplan with a copy of the flow's settings whose signal routing stops at Metal5; the top layer
# check must fail
root=$(git rev-parse --show-toplevel)
scratch=$root/build/checks/floorplan_routing_layer
mkdir -p "$scratch"
cd "$root" || exit 2
if [ -z "$ECR_ODB" ] || [ ! -f "$ECR_ODB" ]; then
  echo "floorplan_routing_layer: no database at '$ECR_ODB'" >&2
  exit 2
fi

sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = Metal5/' flow/config.mk > "$scratch/config.mk"
ECR_FLOW_CONFIG=$scratch/config.mk openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > "$scratch/run.log" 2>&1
status=$?
grep -E "^(FAIL|PASS) max_routing_layer" "$scratch/run.log"
if [ $status -eq 0 ] || ! grep -q "^FAIL max_routing_layer" "$scratch/run.log"; then
  echo "floorplan_routing_layer: the check passed, or failed for another reason (see $scratch/run.log)" >&2
  exit 1
fi
echo "floorplan_routing_layer: the check failed as it must"
