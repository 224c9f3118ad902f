#!/usr/bin/env bash
# Builds the input-side bench in Verilator and runs every scenario, once as written and once on a broken input.
set -u
cd "$(dirname "$0")/../../.."

BUILD=build/buf
SRAM=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TESTS="route two_byte review random_keep random_keep2 cfg_redraw full_load min_packets credit flush flush_early latency table_busy engine bist idle"
if [ $# -gt 0 ]; then
  TESTS="$*"
fi

passed=0
failed=0

if ! command -v verilator >/dev/null; then
  echo "verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi
for model in RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  if [ ! -f "$SRAM/$model" ]; then
    echo "kit SRAM model $SRAM/$model not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

mkdir -p "$BUILD"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
    --top-module buf_tb -Mdir "$BUILD/obj" -Itests/unit/buf \
    "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    rtl/lamoni_pkg.sv rtl/sram_2p_512x32.sv rtl/sram_1p_64x64.sv rtl/buf_group.sv rtl/lookup.sv \
    rtl/hdr_unit.sv rtl/buf_ctrl.sv tests/unit/buf/buf_tb.sv >"$BUILD/build.log" 2>&1; then
  tail -20 "$BUILD/build.log"
  echo "FAIL buf_tb: build failed, see $BUILD/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

for test in $TESTS; do
  log=$BUILD/$test.log
  timeout 900 "$BUILD/obj/Vbuf_tb" +test="$test" >"$log" 2>&1
  if grep -q "^TEST PASS $test" "$log" && ! grep -q "^ERROR" "$log"; then
    grep "^LATENCY\|^FULL\|^MIN\|^CREDIT\|^TABLE\|^ENGINE" "$log"
    echo "PASS $test"
    passed=$((passed + 1))
  else
    grep -m 8 "^ERROR\|^TEST\|%Error" "$log"
    echo "FAIL $test, see $log"
    failed=$((failed + 1))
  fi
  # the same scenario on a broken input must fail
  blog=$BUILD/$test.broken.log
  timeout 900 "$BUILD/obj/Vbuf_tb" +test="$test" +break >"$blog" 2>&1
  if grep -q "^TEST FAIL $test" "$blog"; then
    echo "PASS $test fails on a broken input"
    passed=$((passed + 1))
  else
    echo "FAIL $test passes on a broken input, see $blog"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
