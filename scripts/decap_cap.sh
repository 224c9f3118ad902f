#!/bin/bash
# Supply capacitance and leakage of the kit's decap cells, and of the most
# common logic cells held quiet with every input at one rail, from the kit's
# transistor netlist on its compact models (ngspice).
# Usage: scripts/decap_cap.sh WORK_FOLDER
set -euo pipefail
work=${1:?usage: scripts/decap_cap.sh WORK_FOLDER}
export PDK=ihp-sg13g2
mkdir -p "$work"
cp "$PDK_ROOT/$PDK/libs.tech/ngspice/.spiceinit" "$work/"

# Output pin first. RESET_B stays high, so that the flop holds its state.
CELLS=("decap_4" "decap_8" "inv_1 Y A" "buf_1 X A" "nand2_1 Y A B" "o21ai_1 Y A1 A2 B1"
       "a22oi_1 Y A1 A2 B1 B2" "sdfrbpq_1 Q CLK D RESET_B SCD SCE")
FREQUENCY=120e6

# DECK
deck() {
  local corner=$1 temperature=$2 supply=$3 cell name pins pin state nodes
  echo "* Supply capacitance of decap and quiet cells, mos_$corner, $temperature C, $supply V"
  echo ".lib cornerMOSlv.lib mos_$corner"
  echo ".include sg13g2_stdcell.spice"
  echo ".temp $temperature"
  for cell in "${CELLS[@]}"; do
    read -r name pins <<< "$cell"
    for state in low high; do
      [[ $name == decap_* && $state == high ]] && continue
      nodes=""
      for pin in $pins; do
        if [[ $pin == "${pins%% *}" ]]; then nodes+=" out_${name}_$state"
        elif [[ $pin == RESET_B || $state == high ]]; then nodes+=" vdd_${name}_$state"
        else nodes+=" 0"
        fi
      done
      echo "v_${name}_$state vdd_${name}_$state 0 dc $supply ac 1"
      echo "x_${name}_$state$nodes vdd_${name}_$state 0 sg13g2_$name"
    done
  done
  echo ".control"
  echo "op"
  for cell in "${CELLS[@]}"; do
    read -r name pins <<< "$cell"
    echo "let leak = -v_${name}_low#branch * $supply * 1e12"
    echo "echo \"leakage_pw $name \$&leak\""
  done
  echo "ac lin 1 $FREQUENCY $FREQUENCY"
  for cell in "${CELLS[@]}"; do
    read -r name pins <<< "$cell"
    for state in low high; do
      [[ $name == decap_* && $state == high ]] && continue
      echo "let cap = -imag(v_${name}_$state#branch) / (2 * pi * $FREQUENCY) * 1e15"
      echo "echo \"capacitance_ff $name $state \$&cap\""
    done
  done
  echo ".endc"
  echo ".end"
}

# CORNERS
# The typical and slow models at the nominal 1.2 V, and the slow models at
# the slow corner's own 1.08 V.
status=0
for corner in "tt 25 1.2" "ss 125 1.2" "ss 125 1.08"; do
  set -- $corner
  stem=decap_$1_$3
  deck "$@" > "$work/$stem.spice"
  if ! (cd "$work" && ngspice -b "$stem.spice") > "$work/$stem.log" 2>&1; then
    echo "FAIL decap_cap: ngspice stopped on $stem (see $work/$stem.log)"
    status=1
    continue
  fi
  count=$(grep -c '^\(leakage_pw\|capacitance_ff\) ' "$work/$stem.log" || true)
  if [[ $count -ne $(( 3 * ${#CELLS[@]} - 2 )) ]]; then
    echo "FAIL decap_cap: $stem printed $count of $(( 3 * ${#CELLS[@]} - 2 )) figures"
    status=1
    continue
  fi
  grep '^\(leakage_pw\|capacitance_ff\) ' "$work/$stem.log" | sed "s/^/$stem /"
done
exit $status
