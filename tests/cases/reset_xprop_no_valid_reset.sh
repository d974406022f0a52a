#!/bin/sh
# reset_xprop on a scratch copy whose egress valid register has lost its reset; the check must fail
set -e
root=$(git rev-parse --show-toplevel)
scratch=$root/build/checks/reset_xprop_no_valid_reset
rm -rf "$scratch"
mkdir -p "$scratch"
cp -r "$root/design.json" "$root/rtl" "$scratch"

# Drop eg_valid_q from the clk_div2 reset branch
sed -i '/if (!rst_div2_n) begin/,/end else/{/eg_valid_q <= 1.b0;/d}' "$scratch/rtl/ecr_egress.sv"
if grep -q "eg_valid_q <= 1'b0;" "$scratch/rtl/ecr_egress.sv"; then
  echo "reset_xprop_no_valid_reset: the reset line was not removed" >&2
  exit 2
fi

if python3 "$root/scripts/reset_xprop.py" --root "$scratch" --build "$scratch/run"; then
  echo "reset_xprop_no_valid_reset: the check passed on a copy without the reset" >&2
  exit 1
fi
echo "reset_xprop_no_valid_reset: the check failed as it must"
