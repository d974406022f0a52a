#!/bin/sh
# Antenna rounds on a routed database, a session and a database per round
#
# usage: route_rounds.sh INPUT OUTPUT ROUNDS PREFIX RESULTS REPORTS LOGS ORFS_COMMAND...
#
# INPUT and OUTPUT are database names in RESULTS. Round N reads the last good
# database and writes PREFIX_N.odb. A round that stops with the router's
# connectivity error (DRT-0206) is run once more from the same database with
# the wires of the nets it named removed. A round that stops again, or ends
# with violations, is dropped: the last good database stands, and the rounds
# report says so with the nets still over the ratio. ROUTE_FAULT, a list of
# ROUND/TRY/NET entries, cuts those nets' wires before the route, so that the
# retry and the fallback can be shown on a real router stop.

input=$1 output=$2 rounds=$3 prefix=$4 results=$5 reports=$6 logs=$7
shift 7
flow_dir=$(dirname "$0")
report=$reports/${prefix}_rounds.rpt
good=$input
left=unknown

printf '%-6s %-4s %-8s %8s %s\n' round try status seconds detail > "$report"
round=1
while [ "$round" -le "$rounds" ]; do
  stem=${prefix}_$round
  retry=""
  status=""
  for try in 1 2; do
    faults=$(echo "${ROUTE_FAULT:-}" | tr ' ' '\n' | awk -F/ -v r="$round" -v t="$try" '$1 == r && $2 == t { print $3 }' | tr '\n' ' ')
    rm -f "$results/$stem.odb" "$reports/$stem.txt"
    start=$(date +%s)
    if "$@" run RUN_SCRIPT="$flow_dir/drt_antennas.tcl" RUN_LOG_NAME_STEM="$stem" \
        ANTENNA_INPUT="$good" ANTENNA_OUTPUT="$results/$stem.odb" ANTENNA_ROUND="$round" \
        ROUTE_RETRY_NETS="$retry" ROUTE_FAULT_NETS="$faults" > /dev/null 2>&1; then
      seconds=$(( $(date +%s) - start ))
      if [ ! -f "$results/$stem.odb" ]; then
        status=clean
        left=0
        printf '%-6s %-4s %-8s %8s %s\n' "$round" "$try" clean "$seconds" "no net over the ratio" >> "$report"
        break
      fi
      violations=$(sed -n 's/.* violations \([0-9]*\) .*/\1/p' "$reports/$stem.txt")
      left=$(sed -n 's/.* left \([0-9]*\)$/\1/p' "$reports/$stem.txt")
      if [ "${violations:-x}" = 0 ]; then
        status=ok
        good=$stem.odb
        printf '%-6s %-4s %-8s %8s %s\n' "$round" "$try" ok "$seconds" "$(cat "$reports/$stem.txt")" >> "$report"
      else
        status=dropped
        printf '%-6s %-4s %-8s %8s %s\n' "$round" "$try" dropped "$seconds" \
          "ended with violations: $(cat "$reports/$stem.txt" 2>/dev/null)" >> "$report"
      fi
      break
    fi
    seconds=$(( $(date +%s) - start ))
    cut=$(sed -n 's/.*checkConnectivity break, net \([^ ]*\).*/\1/p' "$logs/$stem.log" | sort -u | tr '\n' ' ')
    error=$(grep -o 'ERROR [A-Z]*-[0-9]*' "$logs/$stem.log" | head -1)
    printf '%-6s %-4s %-8s %8s %s\n' "$round" "$try" stopped "$seconds" "${error:-no error code}, nets cut: ${cut:-none named}" >> "$report"
    cp "$logs/$stem.log" "$logs/${stem}_try$try.log"
    if [ "$try" = 1 ] && [ -n "$cut" ]; then
      retry=$cut
      continue
    fi
    status=dropped
    break
  done
  if [ "$status" != ok ]; then
    break
  fi
  round=$((round + 1))
done

cp "$results/$good" "$results/$output"
if [ "$status" = dropped ]; then
  left=$(grep -c '^Net: ' "$reports/drt_antennas_round_${round}_before.log" 2>/dev/null)
  [ -n "$left" ] || left=unknown
  echo "output: $good, the last good database, since round $round was dropped; nets over the ratio: $left" >> "$report"
else
  echo "output: $good, nets over the ratio: $left" >> "$report"
fi
cat "$report"
