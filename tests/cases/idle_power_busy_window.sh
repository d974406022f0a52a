#!/bin/sh
# idle_power with the idle window moved onto the records that the idle run sends after its quiet stretch;
# the check must fail
root=$(git rev-parse --show-toplevel)
cd "$root" || exit 2
logs=${1:-build/signoff/ecr_chip/bench}
end=$(sed -n 's/^FIGURE idle_end_ns //p' "$logs/run.test=idle.log")
if [ -z "$end" ]; then
  echo "idle_power_busy_window: no idle window in $logs" >&2
  exit 2
fi

if python3 scripts/idle_power.py --bench-logs "$logs" --idle-window "$end" $((end + 4000)) --build build/checks/idle_power_busy; then
  echo "idle_power_busy_window: the check passed with the idle window on traffic" >&2
  exit 1
fi
echo "idle_power_busy_window: the check failed as it must"
