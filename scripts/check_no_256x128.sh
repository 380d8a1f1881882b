#!/usr/bin/env bash
# Usage: check_no_256x128.sh FILE...
# Fails when a netlist, a LEF or a list of LEFs names the withdrawn 256x128 memory. Each argument is
# a netlist, a LEF, a folder of views or a text file listing LEF paths; all must exist.
set -euo pipefail

shape=256x128
status=0
[ $# -gt 0 ] || { echo "check_no_256x128: nothing to check" >&2; exit 1; }

for item in "$@"; do
  if [ ! -e "$item" ]; then
    echo "check_no_256x128: $item is missing"
    status=1
    continue
  fi

  # view files by name
  named=$(find "$item" -name "*${shape}*" 2>/dev/null || true)
  if [ -n "$named" ]; then
    echo "check_no_256x128: views named $shape: $named"
    status=1
  fi

  # instances, cell references and list entries
  hits=$(grep -rIn -- "$shape" "$item" 2>/dev/null || true)
  if [ -n "$hits" ]; then
    echo "check_no_256x128: $item names $shape:"
    echo "$hits" | head -20
    status=1
  fi

  # each LEF that a list names is read too
  if [ -f "$item" ]; then
    for lef in $(grep -oE '[^[:space:]]+\.lef' "$item" || true); do
      if [ -f "$lef" ] && grep -q -- "$shape" "$lef"; then
        echo "check_no_256x128: $lef from $item names $shape"
        status=1
      fi
    done
  fi
done

if [ $status -eq 0 ]; then
  echo "check_no_256x128: PASS ($*)"
else
  echo "check_no_256x128: FAIL"
fi
exit $status
