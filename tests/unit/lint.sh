#!/usr/bin/env bash
# Lints the RTL of rtl/files.f in Verilator with the kit's cell, pad and SRAM models.
set -u
cd "$(dirname "$0")/../.."

if ! command -v verilator >/dev/null; then
  echo "lint: verilator not found"
  exit 1
fi
if [ -z "${PDK_ROOT:-}" ]; then
  echo "lint: PDK_ROOT is not set"
  exit 1
fi

KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
MODELS=(
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$KIT/sg13g2_io/verilog/sg13g2_io.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

missing=0
while read -r f; do
  [ -z "$f" ] && continue
  if [ ! -f "$f" ]; then
    echo "lint: $f of rtl/files.f is missing"
    missing=1
  fi
done < rtl/files.f
for f in "${MODELS[@]}"; do
  if [ ! -f "$f" ]; then
    echo "lint: kit model $f is missing"
    missing=1
  fi
done
[ "$missing" -eq 0 ] || exit 1

mkdir -p build/lint
LOG=build/lint/lint.log

# Kit models are read as library files with their warnings off, so that
# only the project's own RTL is held to the warnings.
LIBS=()
for f in "${MODELS[@]}"; do
  LIBS+=(-v "$f")
done
CONFIG=build/lint/kit.vlt
{
  echo '`verilator_config'
  for f in "${MODELS[@]}"; do
    echo "lint_off -file \"$f\""
  done
} >"$CONFIG"

verilator --lint-only --timing -Wall -Wno-fatal --top-module lamoni_chip \
  -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  "$CONFIG" -f rtl/files.f "${LIBS[@]}" >"$LOG" 2>&1
status=$?

warnings=$(grep "^%Warning" "$LOG" | grep -vc "$KIT")
errors=$(grep -c "^%Error" "$LOG")
grep "^%" "$LOG" | grep -v "^%Warning.*$KIT" | head -50
echo "lint: $errors errors, $warnings warnings in the project's RTL (full log in $LOG)"
if [ "$status" -ne 0 ] || [ "$errors" -ne 0 ]; then
  exit 1
fi
