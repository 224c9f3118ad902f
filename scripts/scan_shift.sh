#!/usr/bin/env bash
# Shift simulation of every scan chain of the stitched netlist.
#   scan_shift.sh NETLIST.v CELLS.v OUT_DIR
# SCAN_SIM names the four-state simulator wrapper. CELLS.v holds cell models from the
# Liberty files, whose flops update as nonblocking assignments: with the kit's UDP
# models a flop on a clock with more gates in its path than its predecessor's takes
# the new value in a zero-delay run, and the chain looks one flop short.
set -u
netlist=$1
cells=$2
out=$3
sim=${SCAN_SIM:-tools/four_state_sim.sh}

fail() {
  echo "FAIL scan-shift: $1"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -s "$netlist" ] || fail "no stitched netlist at $netlist"
[ -s "$cells" ] || fail "no cell models at $cells"
[ -x "$sim" ] || fail "simulator wrapper $sim is missing"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
      $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
      $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib"
mkdir -p "$out"

# CHAINS AS STITCHED
python3 scripts/scan_shift.py trace "$netlist" $libs > "$out/trace.txt"
trace_status=$?
longest=$(sed -n 's/^longest //p' "$out/trace.txt")
[ -n "$longest" ] && [ "$longest" -gt 0 ] || { cat "$out/trace.txt"; fail "no chain traced in $netlist"; }

# SHIFT
list=$out/sim_files.f
{
  echo "-v $cells"
  for model in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
               RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
    echo "-v $kit/sg13g2_sram/verilog/$model.v"
  done
  echo "$netlist"
  echo "scripts/scan_shift.sv"
} > "$list"
cycles=$((longest + 256))
"$sim" scan_shift_tb 1 "$list" "$out/shift.log" "+cycles=$cycles" || fail "the simulation exited with an error, see $out/shift.log"

# CHECK
python3 scripts/scan_shift.py check "$netlist" "$out/shift.log" $libs | tee "$out/result.txt"
status=${PIPESTATUS[0]}
if [ "$trace_status" -ne 0 ] && [ "$status" -eq 0 ]; then
  fail "the stitched chains are broken, see $out/trace.txt"
fi
exit "$status"
