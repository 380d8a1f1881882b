#!/usr/bin/env bash
# Usage: check_log.sh LOG PREFIX
# Passes only when LOG ends in 'PREFIX PASS', holds no error, and no STA warning was given while
# the constraints were read (between 'PREFIX: reading' and 'PREFIX: constraints read').
set -euo pipefail
log=$1
prefix=$2

[ -f "$log" ] || { echo "$prefix: no log $log"; exit 1; }
last=$(grep -v '^\s*$' "$log" | grep -v '^Elapsed time\|^Log \|^[0-9a-z_]* *[0-9]* *[0-9]* *[0-9a-f]*$' | tail -1 || true)
if grep -q '^\[ERROR' "$log"; then
  grep '^\[ERROR' "$log" | head
  echo "$prefix: the run stopped on an error"
  exit 1
fi
if grep -q "^$prefix: reading" "$log"; then
  sdc_warnings=$(sed -n "/^$prefix: reading/,/^$prefix: constraints read/p" "$log" | grep 'WARNING STA\|ERROR' || true)
  if [ -n "$sdc_warnings" ]; then
    echo "$sdc_warnings"
    echo "$prefix: the constraints name something that does not exist"
    exit 1
  fi
  if ! grep -q "^$prefix: constraints read" "$log"; then
    echo "$prefix: the constraints were not read to the end"
    exit 1
  fi
fi
grep "^$prefix: " "$log" | grep -v 'reading\|constraints read' || true
if [ "$last" != "$prefix PASS" ]; then
  echo "$prefix: the log ends in '$last'"
  exit 1
fi
echo "$prefix: PASS"
