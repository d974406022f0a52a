#!/bin/sh
# check-test-clocks on a netlist whose SPI takes spi_mosi as data in scan mode too; the check must fail
root=$(git rev-parse --show-toplevel)
scratch=$root/build/checks/test_clocks_mosi_data
rm -rf "$scratch"
mkdir -p "$scratch/rtl"
cd "$root" || exit 2

cp rtl/*.sv "$scratch/rtl/"
sed 's/assign mosi_bit = spi_mosi & ~scan_mode;/assign mosi_bit = spi_mosi;/' rtl/ecr_spi.sv \
  > "$scratch/rtl/ecr_spi.sv"
if cmp -s rtl/ecr_spi.sv "$scratch/rtl/ecr_spi.sv"; then
  echo "test_clocks_mosi_data: rtl/ecr_spi.sv has no scan-mode gate on spi_mosi to remove" >&2
  exit 2
fi

# Synthesis alone, about two minutes
make -C "$scratch" -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
  WORK_HOME="$scratch/flow" VERILOG_FILES="$(echo "$scratch"/rtl/*.sv)" NUM_CORES=2 synth \
  > "$scratch/synth.log" 2>&1 || { tail -n 20 "$scratch/synth.log"; exit 2; }

make check-test-clocks TEST_CLOCKS_ODB="$scratch/flow/results/ihp-sg13g2/ecr_chip/base/1_synth.odb" \
  CHECKS_BUILD="$scratch" > "$scratch/check.log" 2>&1
status=$?
for mode in shift capture; do
  verdict="^check-test-clocks $mode: FAIL, .* data pins reached from spi_mosi$"
  if ! grep -q "$verdict" "$scratch/test_clocks/$mode.rpt"; then
    echo "test_clocks_mosi_data: no $mode finding at spi_mosi (see $scratch/check.log)" >&2
    exit 1
  fi
done
if [ $status -eq 0 ]; then
  echo "test_clocks_mosi_data: the check passed on a netlist with spi_mosi on the SPI data inputs" >&2
  exit 1
fi
grep -h "^check-test-clocks" "$scratch"/test_clocks/*.rpt
echo "test_clocks_mosi_data: the check failed as it must"
