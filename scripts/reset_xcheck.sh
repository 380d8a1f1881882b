#!/usr/bin/env bash
# Usage: reset_xcheck.sh [--rtl DIR] [--out DIR] LEVEL
# LEVEL is mimodet or mimodet_lane. --rtl reads the RTL files from DIR instead of rtl/.
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$repo/rtl
out=""
while [ $# -gt 1 ]; do
  case $1 in
    --rtl) rtl_dir=$(cd "$2" && pwd); shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "reset_xcheck: unknown option $1"; exit 2 ;;
  esac
done
[ $# -eq 1 ] || { echo "reset_xcheck: FAIL, no level given"; exit 2; }
level=$1

fail() {
  echo "reset_xcheck: FAIL $level ($1)"
  exit 1
}

case $level in
  mimodet) bench=reset_xcheck_tb ;;
  mimodet_lane) bench=reset_xcheck_lane_tb ;;
  *) fail "unknown level" ;;
esac
out=${out:-${BUILD_ROOT:-$repo/build}/checks/reset_xcheck/$level}
mkdir -p "$out"
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"

# FILE LIST
# The level's own list, with the kit models of the SRAM and clock gate and the bench.
design=$repo/designs/$level.json
[ -f "$design" ] || fail "missing $design"
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read $design"
sources=()
for file in $files; do
  case $file in
    rtl/*) path=$rtl_dir/${file#rtl/} ;;
    *) path=$repo/$file ;;
  esac
  [ -f "$path" ] || fail "missing $path"
  sources+=("$path")
done
for model in "$repo"/tb/models/*.sv; do
  sources+=("$model")
done
sources+=("$repo/tb/$bench.sv")

# The RTL carries no timescale, so the first file sets one for every module.
printf '`timescale 1ns/1ps\n' > "$out/timescale.sv"

# COMPILE
# Icarus notes that some constant selects make a process sensitive to the whole vector. That widens
# sensitivity only, so the note is accepted. Any other "sorry" means a construct was not modelled.
if ! iverilog -g2012 -o "$out/sim.vvp" -s "$bench" "$out/timescale.sv" "${sources[@]}" > "$out/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$out/compile.log" | head -20
  fail "compile error, see $out/compile.log"
fi
unsupported=$(grep 'sorry:' "$out/compile.log" | grep -v 'sorry: constant selects in always_\* processes' || true)
if [ -n "$unsupported" ]; then
  echo "$unsupported" | head -20
  fail "construct not supported by Icarus, see $out/compile.log"
fi

# SIMULATE
status=0
timeout 900 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || status=$?
grep '^reset_xcheck: MISS' "$out/sim.log" || true
[ $status -eq 0 ] || fail "vvp exit status $status, see $out/sim.log"
result=$(grep "^reset_xcheck: \(PASS\|FAIL\) $level " "$out/sim.log" || true)
[ -n "$result" ] || fail "no result line in $out/sim.log"
echo "$result"
case $result in
  "reset_xcheck: PASS $level "*) exit 0 ;;
  *) exit 1 ;;
esac
