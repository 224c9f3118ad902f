#!/usr/bin/env bash
# Proves a gate netlist of the chip equal to its RTL with eqcheck.
#   tools/equivalence.sh NETLIST FOLDER
# TOP, FILELIST and PDK_ROOT come from the environment; HINTS may name the
# synthesis hints folder. Exits with eqcheck's own code: only 0 passes.
set -euo pipefail

netlist=$1
folder=$2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
)

# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real folder with its inputs one folder below.
rm -rf "$folder"
mkdir -p "$folder/in"
work=$(realpath "$folder")
cp tools/eqcheck_pads.v "$work/in/pads.v"
cp "$netlist" "$work/in/netlist.v"

# REFERENCE
# The pads are read as the plain logic of tools/eqcheck_pads.v on both sides,
# since eqcheck would compare them as boxes and lose the scan_en constant.
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
gatesyn ref --top "$TOP" "${lib_flags[@]}" -o "$work/in/ref.v" --findings "$work/in/ref.found" \
  "$work/in/pads.v" -f "$FILELIST" > "$work/ref.log" 2>&1

hints=""
if [ -n "${HINTS:-}" ] && [ -d "$HINTS" ]; then
  cp -r "$HINTS" "$work/in/hints"
  hints="hints: ['in/hints']"
fi

# JOB
# Three clocks, so control_rule is off and crossings and glitches stay
# unchecked here. Scan is held off by scan_en = 0; the chains end on the
# functional link_tx flops, so no output needs removing.
quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/pads.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_link', 'spi_sck']
control_rule: off
constants: {scan_en: 0}
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1800
threads: ${THREADS:-8}
$hints
EOF

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
grep -E "Verdict|diagnosis" run.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | cut -c1-400
exit $status
