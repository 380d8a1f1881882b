#!/usr/bin/env bash
# Usage: scan_shift.sh [--out DIR] [--top MODULE] [--timeout SECONDS] DESIGN [BLOCK_NETLIST...]
# DESIGN is a stitched netlist (.v) or database (.odb); block netlists fill in hardened blocks.
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
out=""
top=()
timeout=1800
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --top) top=(--top "$2"); shift 2 ;;
    --timeout) timeout=$2; shift 2 ;;
    *) break ;;
  esac
done
[ $# -ge 1 ] || { echo "scan_shift: FAIL, no design given"; exit 2; }
design=$1
shift
blocks=("$@")

fail() {
  echo "scan_shift: FAIL $design ($1)"
  exit 1
}

[ -f "$design" ] || fail "missing file"
for block in "${blocks[@]}"; do
  [ -f "$block" ] || fail "missing block netlist $block"
done
out=${out:-${BUILD_ROOT:-$repo/build}/checks/scan_shift/$(basename "${design%.*}")}
mkdir -p "$out"
for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# NETLIST
case $design in
  *.odb)
    command -v openroad >/dev/null || fail "openroad not found"
    netlist=$out/netlist.v
    printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$out/write_netlist.tcl"
    openroad -no_init -no_splash -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
      || { tail -5 "$out/write_netlist.log"; fail "openroad could not write the netlist"; }
    ;;
  *.v) netlist=$design ;;
  *) fail "expected a .v or .odb file" ;;
esac

# CELL MODELS
# The platform models only RVT cells; the LVT and SLVT copies are made here at run time.
python3 "$repo/scripts/scan_models.py" "$flow_home/platforms/asap7/verilog/stdcell" "$out/cells.v" \
  || fail "cell models"

# CHAINS FROM THE NETLIST
if ! python3 "$repo/scripts/scan_chains.py" "$netlist" "${blocks[@]}" "${top[@]}" \
    --chains "$out/chains.txt" --wrapper "$out/scan_shift_dut.sv" | tee "$out/chains.log"; then
  fail "chain trace"
fi
chains=$(wc -l < "$out/chains.txt")
[ "$chains" -gt 0 ] || fail "no chain"

# COMPILE
# The kit's models carry specify paths that Icarus does not model. Delays are not simulated here,
# so that note is accepted; any other "sorry" fails the run.
if ! iverilog -g2012 -DSCAN_CHAINS="$chains" -o "$out/sim.vvp" -s scan_shift_tb "$out/cells.v" \
    "$repo/tb/models/fakeram_256x64.sv" "$netlist" "${blocks[@]}" "$out/scan_shift_dut.sv" \
    "$repo/tb/scan_shift_tb.sv" > "$out/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$out/compile.log" | head -20
  fail "compile error, see $out/compile.log"
fi
unsupported=$(grep 'sorry:' "$out/compile.log" | grep -v 'sorry: ifnone with an edge-sensitive path' || true)
if [ -n "$unsupported" ]; then
  echo "$unsupported" | head -20
  fail "construct not supported by Icarus, see $out/compile.log"
fi

# SHIFT
status=0
timeout "$timeout" vvp -n "$out/sim.vvp" +chains="$out/chains.txt" > "$out/sim.log" 2>&1 || status=$?
grep '^scan_shift: \(MISS\|chain\)' "$out/sim.log" | head -100 || true
[ $status -eq 0 ] || fail "vvp exit status $status, see $out/sim.log"
result=$(grep '^scan_shift: \(PASS\|FAIL\)' "$out/sim.log" || true)
[ -n "$result" ] || fail "no result line in $out/sim.log"
echo "$result"
case $result in
  "scan_shift: PASS "*) exit 0 ;;
  *) exit 1 ;;
esac
