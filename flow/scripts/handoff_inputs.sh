#!/usr/bin/env bash
# Usage: handoff_inputs.sh [--same FILE COPY]... [--signed REPORT FILE]... FILE...
# Every FILE must exist and hold data. --same requires COPY to equal FILE byte for byte. --signed
# requires FILE to be the one that sign-off read, by the SHA-256 in its report.json.
set -euo pipefail

files=()
same=()
signed=()
while [ $# -gt 0 ]; do
  case $1 in
    --same) same+=("$2" "$3"); shift 3 ;;
    --signed) signed+=("$2" "$3"); shift 3 ;;
    -*) echo "handoff: FAIL, unknown option $1"; exit 2 ;;
    *) files+=("$1"); shift ;;
  esac
done

# PRESENCE
# Every problem is listed before the run stops, so that one rebuild can fix them all.
problems=()
for file in "${files[@]}" "${same[@]}" "${signed[@]}"; do
  if [ ! -e "$file" ]; then
    problems+=("missing $file")
  elif [ ! -s "$file" ]; then
    problems+=("empty $file")
  fi
done
if [ ${#problems[@]} -gt 0 ]; then
  printf 'handoff: FAIL, %s\n' "${problems[@]}" | sort -u
  exit 1
fi

# SIGN-OFF'S OWN COPIES
for ((i = 0; i < ${#same[@]}; i += 2)); do
  cmp -s "${same[i]}" "${same[i + 1]}" || problems+=("${same[i + 1]} differs from ${same[i]}")
done

# FILES THAT SIGN-OFF READ
# The report names each input by its path from the repository, so a file is found by its level
# folder and name.
for ((i = 0; i < ${#signed[@]}; i += 2)); do
  report=${signed[i]}
  file=${signed[i + 1]}
  suffix=/$(basename "$(dirname "$(dirname "$file")")")/$(basename "$(dirname "$file")")/$(basename "$file")
  expected=$(python3 -c '
import json, sys
inputs = json.load(open(sys.argv[1])).get("inputs", {})
print(" ".join(value for key, value in inputs.items() if ("/" + key).endswith(sys.argv[2])))' "$report" "$suffix") ||
    { problems+=("cannot read $report"); continue; }
  if [ "$(echo "$expected" | wc -w)" -ne 1 ]; then
    problems+=("$report names no single input ending in $suffix")
  elif [ "$(sha256sum < "$file" | cut -c1-64)" != "$expected" ]; then
    problems+=("$file is not the file that sign-off read ($report)")
  fi
done

if [ ${#problems[@]} -gt 0 ]; then
  printf 'handoff: FAIL, %s\n' "${problems[@]}"
  exit 1
fi
echo "handoff: ${#files[@]} inputs present, $((${#same[@]} / 2)) equal to sign-off's copies, $((${#signed[@]} / 2)) as sign-off read them"
