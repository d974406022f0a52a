#!/bin/sh
# Run one stage of the build and append its wall time to the stage table
# Usage: stage_time.sh TABLE STAGE COMMAND...
table=$1
stage=$2
shift 2
mkdir -p "$(dirname "$table")"
start=$(date -u +%s)
"$@"
status=$?
end=$(date -u +%s)
if [ ! -f "$table" ]; then
  printf '%-8s  %-20s  %-20s  %8s  %s\n' stage start end seconds status > "$table"
fi
printf '%-8s  %-20s  %-20s  %8d  %d\n' "$stage" "$(date -u -d "@$start" +%Y-%m-%dT%H:%M:%SZ)" \
  "$(date -u -d "@$end" +%Y-%m-%dT%H:%M:%SZ)" $((end - start)) $status >> "$table"
exit $status
