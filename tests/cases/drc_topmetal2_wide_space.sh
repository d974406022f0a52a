#!/bin/sh
# signoff/rules/topmetal2.drc (TM2.bR) on TopMetal2 line pairs 200 um long: two 10 um lines 4.0 um apart and
# a 4 um line 4.0 um beside a 10 um line must each give one marker; the 10 um lines 5.0 um apart and two
# 4 um lines 3.0 um apart must give none. The kit's own deck, with its recommended rules, runs on the first
# case too, and the script prints what it finds there.
root=$(git rev-parse --show-toplevel)
scratch=$root/build/checks/drc_topmetal2_wide_space
python=${PYTHON_EXE:-python3}
kit_drc=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc
rm -rf "$scratch"
mkdir -p "$scratch"
cd "$root" || exit 2

# Case: name, width of the lower line, width of the upper line, gap (nm)
write_case() {
  "$python" - "$scratch/$1.gds" "$2" "$3" "$4" <<'PYTHON' || exit 2
import sys

import klayout.db as db

path, lower, upper, gap = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), int(sys.argv[4])
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("line_pair")
topmetal2 = layout.layer(134, 0)
top.shapes(topmetal2).insert(db.Box(0, 0, 200000, lower))
top.shapes(topmetal2).insert(db.Box(0, lower + gap, 200000, lower + gap + upper))
layout.write(path)
PYTHON
}

status=0
check_case() {
  name=$1
  expected=$2
  klayout -b -r signoff/rules/topmetal2.drc -rd input="$scratch/$name.gds" -rd top_cell=line_pair \
    -rd report="$scratch/$name.lyrdb" > "$scratch/$name.log" 2>&1 || { echo "$name: the deck failed to run"; status=1; return; }
  markers=$(grep -c "<item>" "$scratch/$name.lyrdb")
  echo "$name: $markers TM2.bR markers, $expected expected"
  [ "$markers" -eq "$expected" ] || status=1
}

write_case wide_wide_gap4000 10000 10000 4000
write_case wide_narrow_gap4000 10000 4000 4000
write_case wide_wide_gap5000 10000 10000 5000
write_case narrow_narrow_gap3000 4000 4000 3000
check_case wide_wide_gap4000 1
check_case wide_narrow_gap4000 1
check_case wide_wide_gap5000 0
check_case narrow_narrow_gap3000 0

# The kit's deck on the first case, for the record only
python3 "$kit_drc/run_drc.py" --path="$scratch/wide_wide_gap4000.gds" --topcell=line_pair \
  --run_dir="$scratch/kit" --mp=2 --table=topmetal2 --disable_extra_rules --no_density > "$scratch/kit.log" 2>&1
if ls "$scratch"/kit/*.lyrdb > /dev/null 2>&1; then
  kit_markers=$(cat "$scratch"/kit/*.lyrdb | grep -c "<item>")
  echo "kit deck (table topmetal2, recommended rules on) on wide_wide_gap4000: $kit_markers markers"
else
  echo "kit deck (table topmetal2) on wide_wide_gap4000: did not run, no report (see $scratch/kit.log)"
fi

if [ $status -ne 0 ]; then
  echo "drc_topmetal2_wide_space: the deck missed a pair closer than 5.0 um beside a wide line, or flagged a legal one (see $scratch)" >&2
  exit 1
fi
echo "drc_topmetal2_wide_space: the deck flagged both pairs 4.0 um beside a 10 um line and passed the legal ones, as it must"
