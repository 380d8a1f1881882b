#!/usr/bin/env bash
# Usage: signoff_summary.sh [--expect 'ITEM ...'] RESULTS PENDING
# Ends make signoff. PASS needs SIGNOFF PASS at every level and every own check passing, and OPEN
# means that all that failed is listed. Fails when a level's run fails, when an own check fails
# without a row of its own key (no colon) in PENDING, when such a row covers a check that passed,
# when an expected item did not run, and when nothing ran.
set -euo pipefail

expected=""
if [ "${1:-}" = --expect ]; then
  expected=$2
  shift 2
fi
results=$1
pending=$2
[ -f "$results/items" ] || { echo "make signoff: FAIL, no item was run"; exit 1; }
[ -f "$pending" ] || { echo "make signoff: FAIL, missing $pending"; exit 1; }

listed() {
  awk -v key="$1" '$1 == key { found = 1 } END { exit !found }' "$pending"
}

echo "SIGN-OFF SUMMARY"
failed_levels=()
open_items=()
unlisted=()
stale=()
while read -r kind name status seconds; do
  verdict=$(grep -v '^\s*$' "$results/$name.log" | tail -1)
  [ "$kind" = own ] && verdict=$(grep -E '(PASS|FAIL)' "$results/$name.log" | tail -1 || true)
  if [ "$kind" = level ]; then
    if [ "$status" -ne 0 ]; then
      failed_levels+=("$name")
    elif [[ "$verdict" != "SIGNOFF PASS" && "$verdict" != "SIGNOFF PASS "* ]]; then
      open_items+=("$name")
    fi
    printf '  %-22s %-8s %5s s  %s\n' "$name" level "$seconds" "$verdict"
    continue
  fi
  if [ "$status" -eq 0 ]; then
    state=PASS
    if listed "$name"; then
      stale+=("$name")
      state="PASS, but listed in pending"
    fi
  elif listed "$name"; then
    state="FAIL, pending"
    open_items+=("$name")
  else
    state=FAIL
    unlisted+=("$name")
  fi
  printf '  %-22s %-8s %5s s  %s: %s\n' "$name" own "$seconds" "$state" "${verdict:-no verdict line}"
done < "$results/items"

missing=()
for item in $expected; do
  awk -v name="$item" '$2 == name { found = 1 } END { exit !found }' "$results/items" || missing+=("$item")
done

status=0
if [ ${#missing[@]} -gt 0 ]; then
  echo "make signoff: items that did not run: ${missing[*]}"
  status=1
fi
if [ ${#failed_levels[@]} -gt 0 ]; then
  echo "make signoff: levels that fail: ${failed_levels[*]}"
  status=1
fi
if [ ${#unlisted[@]} -gt 0 ]; then
  echo "make signoff: own checks that fail and are not in $(basename "$pending"): ${unlisted[*]}"
  status=1
fi
if [ ${#stale[@]} -gt 0 ]; then
  echo "make signoff: rows of $(basename "$pending") that cover a passing check, to be removed: ${stale[*]}"
  status=1
fi
if [ $status -ne 0 ]; then
  echo "make signoff: FAIL"
elif [ ${#open_items[@]} -gt 0 ]; then
  echo "make signoff: OPEN, every miss is listed in $(basename "$pending"): ${open_items[*]}"
else
  echo "make signoff: PASS"
fi
exit $status
