#!/usr/bin/env bash
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/fault_test}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM=$KIT/sg13g2_sram/verilog
CELLS=$KIT/sg13g2_stdcell/verilog
JOBS=${JOBS:-2}

cd "$ROOT" || exit 1
mkdir -p "$BUILD"

# Build
mapfile -t RTL < <(python3 -c 'import json; print("\n".join(json.load(open("designs/dentil_cgra.json"))["files"]))')
start=$(date +%s)
if ! verilator --binary --timing -j "$JOBS" --build-jobs "$JOBS" -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-INITIALDLY \
    --timescale 1ns/1ps -DFUNCTIONAL -Itests/fault \
    --Mdir "$BUILD/obj" --top-module stuck_product_tb -o stuck_product_tb \
    "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    -v "$CELLS/sg13g2_stdcell.v" -v "$CELLS/sg13g2_udp.v" \
    "${RTL[@]}" tb/dentil_tb_pkg.sv tb/dentil_apb_master.sv tests/fault/stuck_product_tb.sv \
    > "$BUILD/build.log" 2>&1; then
  tail -20 "$BUILD/build.log"
  echo "fault test: build failed, see $BUILD/build.log"
  exit 1
fi
echo "build $(( $(date +%s) - start )) s"

# Cases
passed=0
failed=0

run_case() {
  local name=$1 want=$2
  shift 2
  local log=$BUILD/$name.log
  local begin=$(date +%s%N)
  "$BUILD/obj/stuck_product_tb" "$@" > "$log" 2>&1
  local milliseconds=$(( ($(date +%s%N) - begin) / 1000000 ))
  local verdict=bad
  case $want in
    pass)
      grep -q '^FAULT TEST PASS' "$log" && ! grep -q '^FAULT TEST FAIL' "$log" && verdict=good ;;
    fatal)
      grep -q '^FAULT TEST PASS' "$log" && ! grep -q '^FAULT TEST FAIL' "$log" \
        && grep -q 'fatal 1' "$log" && verdict=good ;;
    fail)
      grep -q '^FAULT TEST FAIL' "$log" && ! grep -q '^FAULT TEST PASS' "$log" && verdict=good ;;
  esac
  if [ $verdict = good ]; then
    passed=$((passed + 1))
    printf '%-22s ok    %5d ms  %s\n' "$name" "$milliseconds" "$(grep -m1 '^FAULT TEST' "$log")"
  else
    failed=$((failed + 1))
    printf '%-22s WRONG %5d ms  wanted %s\n' "$name" "$milliseconds" "$want"
    sed 's/^/    /' "$log"
  fi
}

run_case none pass +fault=none
run_case product pass +fault=product
run_case out_east pass +fault=out_east
run_case out_west pass +fault=out_west
run_case two_columns fatal +fault=two_columns
# A wrong expectation must be caught
run_case product_expect_clean fail +fault=product +expect=clean

# Every bit of the datapath registers stuck at 0 and at 1: each must retire column 2 alone
scan_missed=0
while read -r fault; do
  case $fault in //*) continue ;; esac
  "$BUILD/obj/stuck_product_tb" +fault="$fault" > "$BUILD/scan.log" 2>&1
  if ! grep -q '^FAULT TEST PASS' "$BUILD/scan.log" || grep -q '^FAULT TEST FAIL' "$BUILD/scan.log"; then
    scan_missed=$((scan_missed + 1))
    echo "scan: $fault $(grep -m1 'FAULT_MAP' "$BUILD/scan.log")"
  fi
done < tests/fault/scan_faults.txt
scan_total=$(grep -vc '^//' tests/fault/scan_faults.txt)
echo "fault scan: $((scan_total - scan_missed)) of $scan_total stuck faults retire column 2 alone"
[ $scan_missed -eq 0 ] || failed=$((failed + 1))

echo "fault test: $passed of $((passed + failed)) cases as required$([ $failed -eq 0 ] || echo ", $failed wrong")"
[ $failed -eq 0 ]
