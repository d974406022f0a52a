#!/bin/sh
# The route gate on a table whose only miss is a hold slack printed as -0.000; the gate must fail
root=$(git rev-parse --show-toplevel)
scratch=$root/build/checks/route_gate_negative_zero
rm -rf "$scratch"
mkdir -p "$scratch"

echo "step 21 capture hold: overflow 0" > "$scratch/5_1_grt_overflow.txt"
for mode in func mbist shift capture; do
  for corner in slow fast; do
    hold=0.012
    if [ $mode = capture ] && [ $corner = fast ]; then
      hold=-0.000
    fi
    printf '%-8s %-6s %9s %11s %9s %11s\n' $mode $corner 0.212 0.000 $hold 0.000 >> "$scratch/5_1_grt_gate.rpt"
  done
done

ROUTE_GATE_STOP=1 tclsh "$root/flow/route_gate.tcl" "$scratch" > "$scratch/run.log" 2>&1
status=$?
if [ $status -eq 0 ] || ! grep -q "ROUTE GATE NOT MET: capture fast hold -0.000$" "$scratch/run.log"; then
  echo "route_gate_negative_zero: the gate passed -0.000, or failed for another reason (see $scratch/run.log)" >&2
  exit 1
fi
echo "route_gate_negative_zero: the gate failed as it must"
