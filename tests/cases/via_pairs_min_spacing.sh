#!/bin/sh
# check_via_pairs on two Via1 cuts of two nets at the kit's minimum spacing of 0.22 um, which must fail,
# and on the same cuts 0.23 um apart, which must pass
root=$(git rev-parse --show-toplevel)
scratch=$root/build/checks/via_pairs_min_spacing
python=${PYTHON_EXE:-python3}
mkdir -p "$scratch"
cd "$root" || exit 2

# Layout and DEF of two routed nets, with the second via moved along x
write_case() {
  "$python" - "$scratch/$1" "$2" <<'PYTHON' || exit 2
import sys

import klayout.db as db

stem, pitch = sys.argv[1], int(sys.argv[2])
origins = {"net_a": (10000, 10000), "net_b": (10000 + pitch, 10000)}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("via_pair")
via = layout.create_cell("VIA_Via1_YY")
via.shapes(layout.layer(8, 0)).insert(db.Box(-105, -145, 105, 145))
via.shapes(layout.layer(19, 0)).insert(db.Box(-95, -95, 95, 95))
via.shapes(layout.layer(10, 0)).insert(db.Box(-100, -145, 100, 145))
for x, y in origins.values():
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(x, y)))
    top.shapes(layout.layer(10, 0)).insert(db.Box(x - 100, y, x + 100, y + 2000))
layout.write(stem + ".gds")

nets = "".join(f"    - {net} + USE SIGNAL\n"
               f"      + ROUTED Metal2 ( {x} {y} ) ( * {y + 2000} )\n"
               f"      NEW Metal1 ( {x} {y} ) Via1_YY ;\n" for net, (x, y) in origins.items())
with open(stem + ".def", "w") as stream:
    stream.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN via_pair ;\n'
                 "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 20000 20000 ) ;\n"
                 f"NETS {len(origins)} ;\n{nets}END NETS\nEND DESIGN\n")
PYTHON
}

# Cut pitch is the 0.19 um cut plus the gap
write_case gap220 410
write_case gap230 420

status=0
"$python" scripts/check_via_pairs.py --gds "$scratch/gap220.gds" --def "$scratch/gap220.def" \
  > "$scratch/gap220.log" 2>&1 && status=1
cat "$scratch/gap220.log"
grep -q "^CHECK via_pairs FAIL 1 pairs" "$scratch/gap220.log" || status=1
grep -q "^Via1 net_a (9.905,9.905;10.095,10.095) net_b (10.315,9.905;10.505,10.095) gap 0.220$" \
  "$scratch/gap220.log" || status=1

"$python" scripts/check_via_pairs.py --gds "$scratch/gap230.gds" --def "$scratch/gap230.def" \
  > "$scratch/gap230.log" 2>&1 || status=1
cat "$scratch/gap230.log"
grep -q "^CHECK via_pairs PASS 0 pairs" "$scratch/gap230.log" || status=1

if [ $status -ne 0 ]; then
  echo "via_pairs_min_spacing: the check missed the 0.22 um pair or failed at 0.23 um (see $scratch)" >&2
  exit 1
fi
echo "via_pairs_min_spacing: the check failed at 0.22 um and passed at 0.23 um as it must"
