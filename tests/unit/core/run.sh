#!/usr/bin/env bash
# Builds and runs the unit testbenches of the central units in Verilator.
set -u
cd "$(dirname "$0")/../../.."

BUILD=build/core/unit
mkdir -p "$BUILD"

if ! command -v verilator >/dev/null; then
  echo "verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

# bench name, then its RTL files
run_bench() {
  local bench=$1
  shift
  local dir=$BUILD/$bench
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$bench" -Mdir "$dir" "$@" "tests/unit/core/$bench.sv" >"$dir/build.log" 2>&1; then
    echo "FAIL $bench: build failed, see $dir/build.log"
    failed=$((failed + 1))
    return
  fi
  if ! timeout 600 "$dir/V$bench" >"$dir/run.log" 2>&1; then
    echo "FAIL $bench: simulation exited with an error, see $dir/run.log"
    failed=$((failed + 1))
    return
  fi
  if grep -q "^ERROR" "$dir/run.log" || ! grep -q "^TEST PASS $bench" "$dir/run.log"; then
    grep -m 10 "^ERROR\|^TEST" "$dir/run.log"
    echo "FAIL $bench"
    failed=$((failed + 1))
    return
  fi
  grep "^TEST PASS" "$dir/run.log"
  passed=$((passed + 1))
}

run_bench arb_tb rtl/lamoni_pkg.sv rtl/prefix_or.sv rtl/round_robin.sv rtl/out_arb.sv rtl/xbar.sv
# The SPI bench takes the kit mux behind clock_mux and the tie cells behind
# metal_revision from the cell models.
CELLS=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
run_bench spi_tb -Wno-SPECIFYIGN -Wno-TIMESCALEMOD rtl/lamoni_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv \
  rtl/clock_mux.sv rtl/metal_revision.sv rtl/event_counter.sv rtl/spi_port.sv rtl/regfile.sv \
  -v "$CELLS/sg13g2_udp.v" -v "$CELLS/sg13g2_stdcell.v"
run_bench mbist_tb rtl/mbist.sv

# The chip bench needs the kit's cell, pad and SRAM models.
if [ -z "${PDK_ROOT:-}" ]; then
  echo "FAIL chip_tb: PDK_ROOT is not set"
  failed=$((failed + 1))
else
  KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
  run_bench chip_tb -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -f rtl/files.f \
    -v "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    -v "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    -v "$KIT/sg13g2_io/verilog/sg13g2_io.v" \
    -v "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    -v "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    -v "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    -v "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    tests/unit/core/link_end.sv
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
