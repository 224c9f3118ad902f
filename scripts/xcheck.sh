#!/usr/bin/env bash
# Four-state run of the chip from X through reset: no link_tx or spi_miso bit may be unknown.
#   xcheck.sh OUT_DIR [RTL_FILELIST]
# XCHECK_SIM names the simulator wrapper; the kit's cell, pad and SRAM models come from PDK_ROOT.
set -u
out=$1
rtl_list=${2:-rtl/files.f}
sim=${XCHECK_SIM:-tools/four_state_sim.sh}
seed=${XCHECK_SEED:-1}

fail() {
  echo "FAIL xcheck: $1"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -s "$rtl_list" ] || fail "$rtl_list is missing"
[ -x "$sim" ] || fail "simulator wrapper $sim is missing"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# FILE LIST
list=$out/sim_files.f
{
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "-v $kit/sg13g2_io/verilog/sg13g2_io.v"
  for model in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
               RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
    echo "-v $kit/sg13g2_sram/verilog/$model.v"
  done
  sed -e 's|//.*||' "$rtl_list" | grep -v '^\s*$'
  echo "tests/xcheck/xcheck_tb.sv"
} > "$list"
for file in $(sed -e "s/^-v //" "$list"); do
  [ -s "$file" ] || fail "$file is missing"
done

# RUN
log=$out/xcheck.log
"$sim" xcheck_tb "$seed" "$list" "$log"
status=$?
grep -E '^\[.*unknown output|XCHECK|ID read|LINK_STATUS|before reset' "$log" | head -20
if [ $status -ne 0 ]; then
  fail "the simulation exited with $status, see $log"
fi
grep -q '^XCHECK PASS' "$log" || fail "no XCHECK PASS line in $log"
if grep -q 'XCHECK FAIL' "$log"; then
  fail "see $log"
fi
echo "PASS xcheck (seed $seed)"
