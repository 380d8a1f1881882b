#!/usr/bin/env bash
# Usage: same_abstract.sh EARLY ROUTED
# The top is built up to its detailed route on the lane's early abstract, which its database keeps,
# and is then judged against the routed lane's. The two must be equal byte for byte.
set -euo pipefail
[ $# -eq 2 ] || { echo "same_abstract: FAIL, give the early and the routed abstract"; exit 2; }
for file in "$1" "$2"; do
  [ -s "$file" ] || { echo "same_abstract: FAIL, missing or empty $file"; exit 1; }
done
if cmp -s "$1" "$2"; then
  echo "same_abstract: PASS, $(basename "$1") equal to the routed lane's ($(wc -l < "$2") lines)"
else
  echo "same_abstract: FAIL, the early abstract $1 differs from the routed lane's $2:"
  diff "$1" "$2" | head -10
  exit 1
fi
