#!/usr/bin/env bash
# Usage: signoff_record.sh RESULTS KIND NAME COMMAND...
# Runs one item of make signoff, keeps its log and exit status under RESULTS, and prints its last
# PASS or FAIL line. KIND is level (a run of the sign-off command) or own (a project check).
set -uo pipefail

results=$1
kind=$2
name=$3
shift 3
mkdir -p "$results"
log=$results/$name.log

start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
end=$(date +%s)
echo "$kind $name $status $(( end - start ))" >> "$results/items"
if [ -n "${STAGE_TIMELINE:-}" ]; then
  echo "$kind/$name $start $end" >> "$STAGE_TIMELINE"
fi

# The item's own verdict: the sign-off command's last line, or a script's last PASS or FAIL line.
if [ "$kind" = level ]; then
  verdict=$(grep -v '^\s*$' "$log" | tail -1)
else
  verdict=$(grep -E '(PASS|FAIL)' "$log" | tail -1)
fi
echo "$name: $([ $status -eq 0 ] && echo PASS || echo FAIL), ${verdict:-no verdict line} (exit $status)"
exit 0
