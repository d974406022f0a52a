#!/bin/sh
# check_views on the views with the only arc of eg_valid taken out of the slow Liberty; the check must fail
root=$(git rev-parse --show-toplevel)
scratch=$root/build/checks/views_liberty_missing_arc
cd "$root" || exit 2
views=${1:-build/views}
if [ ! -s "$views/ecr_chip_slow.lib" ]; then
  echo "views_liberty_missing_arc: no slow Liberty in $views; run make views first" >&2
  exit 2
fi

# The other views are linked, not copied
rm -rf "$scratch"
mkdir -p "$scratch/views"
for view in "$views"/ecr_chip*; do
  ln -s "$(realpath "$view")" "$scratch/views/$(basename "$view")"
done
rm "$scratch/views/ecr_chip_slow.lib"
python3 - "$views/ecr_chip_slow.lib" "$scratch/views/ecr_chip_slow.lib" <<'PYTHON' || exit 2
import re
import sys

text = open(sys.argv[1]).read()
pin = text.index('pin("eg_valid")')
arc = re.compile(r"\n\s*timing\(\) \{").search(text, pin)
pin_end = text.index("\n    }", pin)
if not arc or arc.start() > pin_end:
    sys.exit("eg_valid has no arc to take out")
depth = 0
for end in range(text.index("{", arc.start()), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
if re.search(r"timing\(\)", text[end:pin_end]):
    sys.exit("eg_valid has more than one arc")
open(sys.argv[2], "w").write(text[:arc.start()] + text[end + 1:])
PYTHON

python3 scripts/check_views.py --views "$scratch/views" > "$scratch/check.log" 2>&1 && status=1 || status=0
grep -q "^CHECK views FAIL" "$scratch/check.log" || status=1
grep -q "ecr_chip_slow.lib has no timing arc at eg_valid" "$scratch/check.log" || status=1
if [ $(grep -c "has no timing arc" "$scratch/check.log") -ne 1 ]; then
  status=1
fi

if [ $status -ne 0 ]; then
  echo "views_liberty_missing_arc: the check passed, or failed for another reason (see $scratch/check.log)" >&2
  exit 1
fi
echo "views_liberty_missing_arc: the check failed as it must"
