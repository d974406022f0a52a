#!/bin/sh
# The ECO route's stop on unrouted nets, on a routed database that lost the wires of one net; the stop must fail
root=$(git rev-parse --show-toplevel)
scratch=$root/build/checks/eco_route_unrouted
mkdir -p "$scratch"
cd "$root" || exit 2
odb=${ECR_ODB:-build/flow/results/ihp-sg13g2/ecr_chip/eco/5_route.odb}
if [ ! -f "$odb" ]; then
  echo "eco_route_unrouted: no routed database at $odb" >&2
  exit 2
fi

ECR_ODB=$odb openroad -exit -no_splash -threads 1 tests/cases/eco_route_unrouted.tcl > "$scratch/run.log" 2>&1
status=$?
if [ $status -eq 0 ] || ! grep -q "the design has unrouted nets" "$scratch/run.log"; then
  echo "eco_route_unrouted: the stop passed, or failed for another reason (see $scratch/run.log)" >&2
  exit 1
fi
echo "eco_route_unrouted: the stop failed as it must"
