#!/usr/bin/env bash
# Usage: reset_xcheck_selftest.sh [--rtl DIR] OUT_DIR
# Plants one reset fault at a time in a copy of the RTL, and passes only when reset_xcheck.sh
# passes the unchanged copy and fails every planted copy with the expected miss.
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$repo/rtl
if [ "${1:-}" = "--rtl" ]; then
  rtl_dir=$(cd "$2" && pwd)
  shift 2
fi
[ $# -eq 1 ] || { echo "reset_xcheck_selftest: FAIL, no output folder given"; exit 2; }
out=$1
check=$repo/scripts/reset_xcheck.sh
status=0

# FAULTS
# name | level | file | sed edit | expected miss
faults=(
  "egress_valid_reset|mimodet|top_egress.sv|/^      out_valid <= 1'b0;\$/d|m_axis_llr_tvalid is x"
  "ready_reset_gate|mimodet|mimodet.sv|s/^    .s_axis_re_tready (s_axis_re_tready),\$/    .s_axis_re_tready (ready_planted),/;/^endmodule\$/i\\  assign s_axis_re_tready = ready_planted \& rst_core_n \& rst_ingress_n;|s_axis_re_tready changed to 0 between clk_ingress edges"
  "reset_two_stages|mimodet|mimodet_reset_sync.sv|s/^  assign reset_out_n = test_mode ? reset_in_n : stage4;\$/  assign reset_out_n = test_mode ? reset_in_n : stage2;/|is 0 before ingress edge 3"
  "ready_not_held|mimodet|top_ingress.sv|s/^    if (!port_run) begin\$/    if (1'b0) begin/|s_axis_re_tready is"
  "lane_valid_reset|mimodet_lane|lane_llr_return.sv|/^      llr_valid <= 1'b0;\$/d|llr_valid is x"
)

rm -rf "$out"
mkdir -p "$out"

# UNCHANGED COPY
# A miss in the clean RTL would hide whether a planted fault was caught.
for level in mimodet mimodet_lane; do
  if "$check" --rtl "$rtl_dir" --out "$out/clean/$level" "$level" > "$out/clean_$level.log" 2>&1; then
    echo "reset_xcheck_selftest: clean $level passes"
  else
    tail -3 "$out/clean_$level.log"
    echo "reset_xcheck_selftest: clean $level does not pass, so no planted fault can be judged"
    status=1
  fi
done

# PLANTED COPIES
for fault in "${faults[@]}"; do
  IFS='|' read -r name level file edit expected <<< "$fault"
  copy=$out/$name/rtl
  mkdir -p "$copy"
  cp "$rtl_dir"/*.sv "$copy/"
  sed -i -e "$edit" "$copy/$file"
  changed=$(diff "$rtl_dir/$file" "$copy/$file" | grep -c '^[<>]' || true)
  if [ "$changed" -lt 1 ] || [ "$changed" -gt 3 ]; then
    echo "reset_xcheck_selftest: $name did not plant ($changed lines changed in $file)"
    status=1
    continue
  fi
  log=$out/$name.log
  if "$check" --rtl "$copy" --out "$out/$name/run" "$level" > "$log" 2>&1; then
    echo "reset_xcheck_selftest: $name was not caught"
    status=1
  elif grep -q "^reset_xcheck: FAIL $level ([0-9]* misses" "$log" && grep -q "MISS.*$expected" "$log"; then
    echo "reset_xcheck_selftest: $name caught: $(grep -m1 "MISS.*$expected" "$log")"
  else
    tail -3 "$log"
    echo "reset_xcheck_selftest: $name failed without the expected miss ($expected)"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "reset_xcheck_selftest: PASS, every planted fault was caught"
else
  echo "reset_xcheck_selftest: FAIL"
fi
exit $status
