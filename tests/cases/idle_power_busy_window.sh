#!/bin/sh
# idle_power with the idle window moved into the workload's traffic; the check must fail
root=$(git rev-parse --show-toplevel)
cd "$root" || exit 2
logs=${1:-build/signoff/ecr_chip/bench}
start=$(sed -n 's/^FIGURE workload_start_ns //p' "$logs/run.test=workload.log")
end=$(sed -n 's/^FIGURE workload_end_ns //p' "$logs/run.test=workload.log")
if [ -z "$start" ] || [ -z "$end" ]; then
  echo "idle_power_busy_window: no workload window in $logs" >&2
  exit 2
fi
middle=$(( (start + end) / 2 ))

if python3 scripts/idle_power.py --bench-logs "$logs" --idle-window $((middle - 4000)) $((middle + 4000)); then
  echo "idle_power_busy_window: the check passed with the idle window inside the workload" >&2
  exit 1
fi
echo "idle_power_busy_window: the check failed as it must"
