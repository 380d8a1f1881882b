#!/usr/bin/env bash
# Usage: check_listed.sh PENDING KEY PATTERN COMMAND...
# Runs a check that prints its misses as lines of 'PREFIX: ...'. A failing check passes here only
# when PENDING has a row for KEY and each of its miss lines matches PATTERN, so a listed miss does
# not hide a new one. A passing check with a row fails, since the row is stale.
set -uo pipefail
pending=$1
key=$2
pattern=$3
shift 3

[ -f "$pending" ] || { echo "$key: no pending list $pending"; exit 1; }
output=$("$@" 2>&1)
status=$?
echo "$output"
listed=$(awk -v key="$key" '$1 == key' "$pending")

if [ $status -eq 0 ]; then
  if [ -n "$listed" ]; then
    echo "$key: passes, but $(basename "$pending") lists it: remove the row"
    exit 1
  fi
  exit 0
fi
[ -n "$listed" ] || exit 1

# Miss lines are the check's own, less the summary line that the log checker adds.
misses=$(echo "$output" | grep -E '^[A-Z][A-Z ]+: ' | grep -v ": the log ends in \|: PASS$" || true)
if [ -z "$misses" ]; then
  echo "$key: the check failed without a miss line, which the row cannot cover"
  exit 1
fi
unlisted=$(echo "$misses" | grep -v -- "$pattern" || true)
if [ -n "$unlisted" ]; then
  echo "$unlisted"
  echo "$key: misses beyond the row's ($pattern)"
  exit 1
fi
echo "$key: FAIL, listed in $(basename "$pending"): $(echo "$listed" | sed 's/^[^ ]* *//' | cut -c1-160)"
