#!/bin/sh
# latency on a bench log that reports ten cycles; the check must fail
root=$(git rev-parse --show-toplevel)
scratch=$root/build/checks/latency_ten_cycles
mkdir -p "$scratch"
printf '%s\n' "FIGURE eviction_to_write_cycles 8" "BENCH PASS" > "$scratch/run.test=first.log"
printf '%s\n' "FIGURE eviction_to_write_cycles 10" "BENCH PASS" > "$scratch/run.test=second.log"

if python3 "$root/scripts/latency.py" --source "$root/rtl/ecr_directory_pipeline.sv" "$scratch/run.*.log"; then
  echo "latency_ten_cycles: the check passed on a log of ten cycles" >&2
  exit 1
fi
echo "latency_ten_cycles: the check failed as it must"
