#!/bin/sh
# mbist_netlist on a copy of the final netlist with bit 5 of bank 3's read data cut from the macro and
# tied low; the check must fail on bank 3
root=$(git rev-parse --show-toplevel)
scratch=$root/build/checks/mbist_netlist_bank_read_cut
mkdir -p "$scratch"
cd "$root" || exit 2
results=build/flow/results/ihp-sg13g2/ecr_chip/eco
odb=${1:-$results/6_final.odb}
netlist=${2:-$results/6_final.v}
[ $# -gt 2 ] && shift 2 || set -- build/views/ecr_chip_slow.spef $results/6_final.spef
if [ ! -f "$netlist" ]; then
  echo "mbist_netlist_bank_read_cut: no netlist at $netlist" >&2
  exit 2
fi

python3 - "$netlist" "$scratch/ecr_chip_cut.v" <<'PYTHON' || exit 2
import re
import sys

text = open(sys.argv[1]).read()
macro = re.search(r"RM_IHPSG13_1P_\w+ \\?u_core\.u_bank3\.u_sram\s*\(.*?\);", text, re.DOTALL)
dout = re.search(r"\.A_DOUT\(\{(.*?)\}\)", macro.group(0), re.DOTALL)
bits = dout.group(1).split(",")
net = bits[63 - 5].strip()
bits[63 - 5] = " bank3_dout5_cut"
instance = macro.group(0).replace(dout.group(0), ".A_DOUT({" + ",".join(bits) + "})")
text = text[:macro.start()] + instance + text[macro.end():]
header = text.index(";", text.index("module ecr_chip")) + 1
ending = text.rindex("endmodule")
text = (text[:header] + "\n wire bank3_dout5_cut;" + text[header:ending] + f" assign {net} = 1'b0;\n"
        + text[ending:])
print(f"bank 3 read data bit 5 ({net}) tied low")
open(sys.argv[2], "w").write(text)
PYTHON

# MBIST_PERIOD_NS runs the march slower, where timing misses of the layout would hide the fault
python3 scripts/mbist_netlist.py --odb "$odb" --netlist "$scratch/ecr_chip_cut.v" --spef "$@" \
  --period-ns "${MBIST_PERIOD_NS:-8.696}" --build "$scratch/run" > "$scratch/report.txt"
status=$?
cat "$scratch/report.txt"
if [ $status -eq 0 ]; then
  echo "mbist_netlist_bank_read_cut: the check passed with bank 3's read data cut" >&2
  exit 1
fi
if ! grep -Eq "^MBIST bank 3 +FAIL$" "$scratch/report.txt"; then
  echo "mbist_netlist_bank_read_cut: the check failed without naming bank 3" >&2
  exit 1
fi
echo "mbist_netlist_bank_read_cut: the check failed on bank 3 as it must"
