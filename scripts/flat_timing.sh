#!/usr/bin/env bash
# Usage: flat_timing.sh [--out DIR] [--kit DIR] [--sdc FILE] [--sessions 'MODE:CORNER ...'] [--lanes 'INSTANCE ...']
#                       [--ideal-clocks] [--no-parasitics] TOP LANE
# TOP and LANE are each a sign-off output folder (layout/final.v, parasitics/CORNER.spef) or, with
# --no-parasitics, a netlist.
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
out=""
kit=${KIT_DIR:-${BUILD_ROOT:-$repo/build}/kit/asap7}
sdc=$repo/constraints/mimodet.sdc
sessions="func:SS func:FF shift:SS shift:FF"
lanes="u_lane0 u_lane1 u_lane2 u_lane3"
parasitics=1
propagated=1
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --kit) kit=$2; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --sessions) sessions=$2; shift 2 ;;
    --lanes) lanes=$2; shift 2 ;;
    --no-parasitics) parasitics=0; propagated=0; shift ;;
    --ideal-clocks) propagated=0; shift ;;
    -*) echo "flat_timing: FAIL, unknown option $1"; exit 2 ;;
    *) break ;;
  esac
done
[ $# -eq 2 ] || { echo "flat_timing: FAIL, give the top and the lane"; exit 2; }
top=$1
lane=$2

fail() {
  echo "flat_timing: FAIL ($1)"
  exit 1
}

out=${out:-${BUILD_ROOT:-$repo/build}/checks/flat_timing}
mkdir -p "$out"
command -v sta >/dev/null || fail "sta not found"
command -v perl >/dev/null || fail "perl not found"
[ -f "$sdc" ] || fail "missing constraints $sdc"
[ -d "$kit/lib/NLDM" ] || fail "no kit libraries in $kit"

# INPUTS
netlist() {
  if [ $parasitics = 1 ]; then
    echo "$1/layout/final.v"
  else
    echo "$1"
  fi
}
top_netlist=$(netlist "$top")
lane_netlist=$(netlist "$lane")
[ -f "$top_netlist" ] || fail "missing top netlist $top_netlist"
[ -f "$lane_netlist" ] || fail "missing lane netlist $lane_netlist"

# CLOCK GATE VIEWS
# The kit's ICG falling arc carries a condition that disables the default arc when ENA or SE is held
# at 1, so in shift mode the gate would pass no rising edge and its registers would go untimed. A
# copy of the sequential libraries without that condition is read instead.
condition='when : "\(ENA\) \+ \(!ENA \* SE\)";'
arcs() {
  perl -0ne "print scalar(() = /combinational_fall;\\s*$condition/g)" "$1"
}

mend_gates() {
  local corner=$1
  local folder=$out/liberty/$corner
  sequential=$folder
  mkdir -p "$folder"
  for vt in LVT RVT SLVT; do
    local source=$kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    [ -f "$source" ] || fail "missing $source"
    local copy=$folder/$(basename "$source")
    perl -0pe "s/(combinational_fall;\\s*)$condition/\$1/g" "$source" > "$copy"
    [ "$(arcs "$source")" -gt 0 ] || fail "no clock gate arc to mend in $source"
    [ "$(arcs "$copy")" -eq 0 ] || fail "clock gate arcs left unmended in $copy"
  done
}

# PORT BUDGETS
# The sessions read a copy of the SDC in which top_mean_arrival (flat_timing.tcl) stands for
# at_mean_arrival, so that the top's port budgets count from the top's own registers, as sign-off
# counts them. Each call must then report its reference register.
flat_sdc=$out/constraints.sdc
sed 's/\<at_mean_arrival\>/top_mean_arrival/g' "$sdc" > "$flat_sdc"
! grep -q '\<at_mean_arrival\>' "$flat_sdc" || fail "at_mean_arrival left in $flat_sdc"
references=$(grep -c '\<top_mean_arrival\>' "$flat_sdc" || true)

# SESSIONS
# One corner a session, so that no corner's clock arrival leaks into another's. The sessions read
# the same files and run side by side; the mended libraries are written first.
for corner in $(for session in $sessions; do echo "${session#*:}"; done | sort -u); do
  mend_gates "$corner"
done
declare -A pids
for session in $sessions; do
  mode=${session%%:*}
  corner=${session#*:}
  log=$out/${mode}_$corner.log
  sequential=$out/liberty/$corner
  top_spef=""
  lane_spef=""
  if [ $parasitics = 1 ]; then
    top_spef=$top/parasitics/$corner.spef
    lane_spef=$lane/parasitics/$corner.spef
    [ -f "$top_spef" ] || fail "missing $top_spef"
    [ -f "$lane_spef" ] || fail "missing $lane_spef"
  fi
  env SIGNOFF_MODE="$mode" FLAT_CORNER="$corner" KIT_DIR="$kit" FLAT_SEQUENTIAL_DIR="$sequential" \
    FLAT_PARASITICS=$parasitics FLAT_PROPAGATED=$propagated FLAT_LANES="$lanes" \
    TOP_NETLIST="$top_netlist" LANE_NETLIST="$lane_netlist" TOP_SPEF="$top_spef" LANE_SPEF="$lane_spef" \
    TOP_SDC="$flat_sdc" timeout 1800 sta -no_init -no_splash -threads 1 -exit "$repo/scripts/flat_timing.tcl" \
    > "$log" 2>&1 &
  pids[$session]=$!
done

status=0
for session in $sessions; do
  mode=${session%%:*}
  corner=${session#*:}
  log=$out/${mode}_$corner.log
  run=0
  wait "${pids[$session]}" || run=$?

  # Anything the timer warns of, other than the kit's known Liberty notes, fails the session. The
  # SDC's port budgets time the design before its crossing exceptions are read, and the timer keeps
  # the cycle accounting of that pass, so every report warns that clk_core and clk_ingress have no
  # common period. That warning is passed over only where no path between clocks is timed on edges.
  known='^Warning 1212: .*timing group from output port'
  bounded=0
  grep -q '^FLAT TIMING: 0 paths between clocks timed on their edges' "$log" && bounded=1
  [ $bounded = 0 ] || known="$known\|^Warning 1010: No common period was found between clocks"
  warnings=$(grep -i '^\(warning\|error\)' "$log" | grep -v "$known" || true)
  result=$(grep "^FLAT TIMING RESULT $corner " "$log" || true)
  if [ $run -ne 0 ] || [ -z "$result" ]; then
    grep -i '^error' "$log" | head -5 || true
    echo "flat_timing: MISS $mode $corner, the run did not finish (exit $run), see $log"
    status=1
    continue
  fi
  if [ -n "$warnings" ]; then
    echo "$warnings" | head -10
    echo "flat_timing: MISS $mode $corner, the timer warned, see $log"
    status=1
  fi
  if [ $bounded = 0 ]; then
    echo "flat_timing: MISS $mode $corner, paths between clocks timed on their edges, see $log"
    status=1
  fi
  if [ "$(grep -c '^FLAT TIMING: port budgets of ' "$log" || true)" -ne "$references" ]; then
    echo "flat_timing: MISS $mode $corner, $references port budget references expected, see $log"
    status=1
  fi
  if [ $parasitics = 1 ]; then
    grep -q '^FLAT TIMING: every net annotated' "$log" || {
      echo "flat_timing: MISS $mode $corner, nets without parasitics, see $log"
      status=1
    }
  fi

  read -r _ _ _ _ _ setup_wns _ setup_tns _ hold_wns _ hold_tns _ lane_hold _ boundary_hold <<< "$result"
  echo "flat_timing: $mode $corner setup WNS $setup_wns ps TNS $setup_tns ps, hold WNS $hold_wns ps TNS $hold_tns ps" \
    "(inside a lane $lane_hold ps, through a lane's port $boundary_hold ps)"
  for slack in "$setup_wns" "$hold_wns" "$lane_hold" "$boundary_hold"; do
    if ! [[ $slack =~ ^-?[0-9]+\.[0-9]$ ]]; then
      echo "flat_timing: MISS $mode $corner, no path timed on one side"
      status=1
    fi
  done
  for slack in "$setup_wns" "$hold_wns"; do
    if [[ $slack == -* ]]; then
      echo "flat_timing: MISS $mode $corner, negative slack $slack ps"
      status=1
    fi
  done
done

note=""
[ $parasitics = 1 ] || note=", without parasitics"
[ $propagated = 1 ] || note="$note, ideal clocks"
if [ $status -eq 0 ]; then
  echo "flat_timing: PASS ($sessions$note)"
else
  echo "flat_timing: FAIL ($sessions$note)"
fi
exit $status
