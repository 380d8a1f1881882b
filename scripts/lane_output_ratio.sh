#!/usr/bin/env bash
# Usage: lane_output_ratio.sh [--out DIR] [--kit DIR] [--sdc FILE] [--corners 'SS TT FF']
#                             [--loads '1 4 8'] [--arrivals DIR] LANE VIEWS
# LANE is the lane's sign-off output folder (layout/final.v, parasitics/CORNER.spef), VIEWS the
# folder of its timing views. With --arrivals, the arrival lists in DIR are read instead of timed.
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
out=${BUILD_ROOT:-$repo/build}/checks/lane_output_ratio
kit=${KIT_DIR:-${BUILD_ROOT:-$repo/build}/kit/asap7}
sdc=$repo/constraints/mimodet.sdc
corners="SS TT FF"
arrivals=""
loads="1 4 8"
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --kit) kit=$2; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --loads) loads=$2; shift 2 ;;
    --arrivals) arrivals=$2; shift 2 ;;
    -*) echo "lane_output_ratio: FAIL, unknown option $1"; exit 2 ;;
    *) break ;;
  esac
done
[ $# -eq 2 ] || { echo "lane_output_ratio: FAIL, give the lane and its views"; exit 2; }
lane=$1
views=$2

fail() {
  echo "lane_output_ratio: FAIL ($1)"
  exit 1
}

# DERATE IN THE TOP'S CONSTRAINTS
[ -f "$sdc" ] || fail "missing constraints $sdc"
derate=$(sed -n 's/^ *set_timing_derate -early -cell_delay \([0-9.]*\) \$lane_views *$/\1/p' "$sdc")
[ "$(echo "$derate" | wc -w)" -eq 1 ] || fail "no single early derate on the lane views in $sdc"

# ARRIVALS
mkdir -p "$out"
if [ -z "$arrivals" ]; then
  arrivals=$out
  command -v sta >/dev/null || fail "sta not found"
  netlist=$lane/layout/final.v
  [ -f "$netlist" ] || fail "missing lane netlist $netlist"

  # The view stands in a wrapper with the lane's own ports.
  wrapper=$out/ratio_wrapper.v
  awk '
    /^module mimodet_lane / { on = 1; sub(/^module mimodet_lane /, "module ratio_wrapper ") }
    !on { next }
    /^ *wire / { exit }
    /^ *(input|output)/ { port = $NF; sub(/;$/, "", port); ports[++count] = port }
    { print }
    END {
      printf " mimodet_lane u_lane (\n"
      for (i = 1; i <= count; i++) printf "  .%s(%s)%s\n", ports[i], ports[i], i < count ? "," : ""
      printf " );\nendmodule\n"
    }' "$netlist" > "$wrapper"
  grep -q 'mimodet_lane u_lane' "$wrapper" || fail "no wrapper written from $netlist"

  pids=""
  for corner in $corners; do
    name=$(echo "$corner" | tr A-Z a-z)
    spef=$lane/parasitics/$corner.spef
    view=$views/mimodet_lane_$name.lib
    [ -f "$spef" ] || fail "missing $spef"
    [ -f "$view" ] || fail "missing $view"
    for side in lane view; do
      # One session for each load (see lane_output_ratio.tcl), one after another.
      (
        : > "$out/${side}_$corner.log"
        for load in $loads; do
          env RATIO_SIDE=$side RATIO_CORNER="$corner" RATIO_LOAD_FF=$load KIT_DIR="$kit" \
            LANE_NETLIST="$netlist" LANE_SPEF="$spef" LANE_SDC="$repo/constraints/mimodet_lane.sdc" \
            LANE_VIEW="$view" RATIO_WRAPPER="$wrapper" RATIO_CLOCK_SLEW_PS=20 SIGNOFF_MODE=func \
            timeout 1800 sta -no_init -no_splash -threads 1 -exit "$repo/scripts/lane_output_ratio.tcl" \
            >> "$out/${side}_$corner.log" 2>&1 || exit 1
        done
      ) &
      pids="$pids $!"
    done
  done
  status=0
  for pid in $pids; do
    wait "$pid" || status=1
  done
  [ $status -eq 0 ] || fail "a timing session did not finish, see $out"
fi

# RATIO
# The smallest ratio at each corner of the lane's early arrival to the view's arc, over every
# output, edge and load that both sides timed.
status=0
for corner in $corners; do
  lane_log=$arrivals/lane_$corner.log
  view_log=$arrivals/view_$corner.log
  [ -f "$lane_log" ] || fail "missing $lane_log"
  [ -f "$view_log" ] || fail "missing $view_log"
  # Each side's arrival at an output rises with the load where it was timed at more than one.
  for log in "$lane_log" "$view_log"; do
    stale=$(awk -f "$repo/scripts/arrivals_follow_load.awk" "$log")
    [ -z "$stale" ] || fail "$(basename "$log"): $stale"
  done
  result=$(awk '
    FNR == NR && $1 == "ARRIVAL" { early[$2 " " $3 " " $4] = $5; next }
    $1 == "ARRIVAL" && ($2 " " $3 " " $4) in early {
      ratio = early[$2 " " $3 " " $4] / $5
      count++
      if (count == 1 || ratio < worst) { worst = ratio; at = sprintf("%s %s at %s fF, early %.1f ps, view %.1f ps", $2, $3, $4, early[$2 " " $3 " " $4], $5) }
    }
    END { if (count) printf "%.4f %d %s\n", worst, count, at }' "$lane_log" "$view_log")
  [ -n "$result" ] || fail "no output timed on both sides at $corner"
  read -r ratio count at <<< "$result"
  echo "lane_output_ratio: $corner smallest ratio $ratio over $count arcs, $at"
  if awk -v d="$derate" -v r="$ratio" 'BEGIN { exit !(d > r) }'; then
    echo "lane_output_ratio: MISS $corner, the constraints' early derate $derate lies above the ratio $ratio"
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "lane_output_ratio: PASS (early derate $derate on the lane views, $corners)"
else
  echo "lane_output_ratio: FAIL (early derate $derate on the lane views, $corners)"
fi
exit $status
