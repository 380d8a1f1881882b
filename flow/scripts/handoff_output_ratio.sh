#!/usr/bin/env bash
# Usage: handoff_output_ratio.sh [--out DIR] [--kit DIR] [--sdc FILE] [--corners 'SS TT FF'] TOP LANE VIEWS
# TOP and LANE are sign-off output folders (layout/final.v, parasitics/CORNER.spef), VIEWS the folder
# of the top's timing views. The last line gives the early derate for the top's views: the smallest
# ratio over the corners, rounded down to 0.01.
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_ROOT:-$repo/build}/handoff/logs/output_ratio
kit=${KIT_DIR:-${BUILD_ROOT:-$repo/build}/kit/asap7}
sdc=$repo/constraints/mimodet.sdc
corners="SS TT FF"
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --kit) kit=$2; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    -*) echo "handoff_output_ratio: FAIL, unknown option $1"; exit 2 ;;
    *) break ;;
  esac
done
[ $# -eq 3 ] || { echo "handoff_output_ratio: FAIL, give the top, the lane and the top's views"; exit 2; }
top=$1
lane=$2
views=$3

fail() {
  echo "handoff_output_ratio: FAIL ($1)"
  exit 1
}

command -v sta > /dev/null || fail "sta not found"
[ -f "$sdc" ] || fail "missing constraints $sdc"
top_netlist=$top/layout/final.v
lane_netlist=$lane/layout/final.v
[ -s "$top_netlist" ] || fail "missing top netlist $top_netlist"
[ -s "$lane_netlist" ] || fail "missing lane netlist $lane_netlist"
mkdir -p "$out"

# The view stands in a wrapper with the top's own ports.
wrapper=$out/ratio_wrapper.v
awk '
  /^module mimodet / { on = 1; sub(/^module mimodet /, "module ratio_wrapper ") }
  !on { next }
  /^ *wire / { exit }
  /^ *(input|output)/ { port = $NF; sub(/;$/, "", port); ports[++count] = port }
  { print }
  END {
    printf " mimodet u_top (\n"
    for (i = 1; i <= count; i++) printf "  .%s(%s)%s\n", ports[i], ports[i], i < count ? "," : ""
    printf " );\nendmodule\n"
  }' "$top_netlist" > "$wrapper"
grep -q 'mimodet u_top' "$wrapper" || fail "no wrapper written from $top_netlist"

# ARRIVALS
# One corner and side at a time, since the flat top holds four lanes with their parasitics (about
# 4 GB a session), with its three loads side by side.
for corner in $corners; do
  name=$(echo "$corner" | tr A-Z a-z)
  for file in "$top/parasitics/$corner.spef" "$lane/parasitics/$corner.spef" "$views/mimodet_$name.lib"; do
    [ -s "$file" ] || fail "missing $file"
  done
  for side in flat view; do
    # One session for each load (see handoff_output_ratio.tcl).
    log=$out/${side}_$corner.log
    pids=""
    for load in 1 5 10; do
      env RATIO_SIDE=$side RATIO_CORNER="$corner" RATIO_LOAD_FF=$load KIT_DIR="$kit" TOP_NETLIST="$top_netlist" \
        LANE_NETLIST="$lane_netlist" TOP_SPEF="$top/parasitics/$corner.spef" LANE_SPEF="$lane/parasitics/$corner.spef" \
        TOP_SDC="$sdc" TOP_VIEW="$views/mimodet_$name.lib" RATIO_WRAPPER="$wrapper" \
        RATIO_CLOCK_SLEW_PS=20 SIGNOFF_MODE=func \
        timeout 3600 sta -no_init -no_splash -threads 1 -exit "$repo/flow/scripts/handoff_output_ratio.tcl" \
        > "$log.$load" 2>&1 &
      pids="$pids $!"
    done
    for pid in $pids; do
      wait "$pid" || fail "a $side session at $corner did not finish, see $log.*"
    done
    : > "$log"
    for load in 1 5 10; do
      grep -q "^TOP OUTPUT RATIO $side $corner $load fF: [1-9]" "$log.$load" || fail "no arrival in $log.$load"
      cat "$log.$load" >> "$log"
    done

    # Each arrival rises with the load.
    stale=$(awk -f "$repo/scripts/arrivals_follow_load.awk" "$log")
    [ -z "$stale" ] || fail "$(basename "$log"): $stale"
  done
done

# RATIO
# The smallest ratio at each corner of the flat top's early arrival to the view's arc, over every
# output, edge and load that both sides timed.
smallest=""
for corner in $corners; do
  result=$(awk '
    FNR == NR && $1 == "ARRIVAL" { early[$2 " " $3 " " $4] = $5; next }
    $1 == "ARRIVAL" && ($2 " " $3 " " $4) in early && $5 > 0 {
      ratio = early[$2 " " $3 " " $4] / $5
      count++
      if (count == 1 || ratio < worst) { worst = ratio; at = sprintf("%s %s at %s fF, early %.1f ps, view %.1f ps", $2, $3, $4, early[$2 " " $3 " " $4], $5) }
    }
    END { if (count) printf "%.4f %d %s\n", worst, count, at }' "$out/flat_$corner.log" "$out/view_$corner.log")
  [ -n "$result" ] || fail "no output timed on both sides at $corner"
  read -r ratio count at <<< "$result"
  echo "handoff_output_ratio: $corner smallest ratio $ratio over $count arcs, $at"
  if [ -z "$smallest" ] || awk -v a="$ratio" -v b="$smallest" 'BEGIN { exit !(a < b) }'; then
    smallest=$ratio
  fi
done
derate=$(awk -v r="$smallest" 'BEGIN { printf "%.2f", int(r * 100) / 100 }')
echo "handoff_output_ratio: early derate $derate ($corners, smallest ratio $smallest)"
