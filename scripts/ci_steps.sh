#!/bin/sh
# CI steps with one summary line; the function checks run beside the flow
mkdir -p build/ci
passed=0
failed=0

step() {
  name=$1
  shift
  echo "== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (build/ci/$name.log)"
  fi
  tail -n 25 "build/ci/$name.log"
}

# The function checks use two cores and the flow eight, so they run side by side
make ci-function > build/ci/function.log 2>&1 &
function_pid=$!

step flow make ci-flow
step test-clocks make check-test-clocks
step scan-reset make check-scan-reset
step early make ci-early
step floorplan make ci-floorplan
step drc-topmetal2 sh tests/cases/drc_topmetal2_wide_space.sh

echo "== function"
if wait "$function_pid"; then
  passed=$((passed + 1))
  echo "PASS function"
else
  failed=$((failed + 1))
  echo "FAIL function (build/ci/function.log)"
fi
tail -n 40 build/ci/function.log

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
