#!/usr/bin/env bash
# Four-state simulation for the project's own checks (X, scan shift, power windows):
#   four_state_sim.sh TOP SEED FILELIST LOG [PLUSARG...]
# The simulator starts every register and memory at X, and exits 1 on $error.
set -u
top=$1
seed=$2
filelist=$3
log=$4
shift 4
poppy sim -f "$filelist" --top "$top" --seed "$seed" -nospecify --threads 1 --build-threads 4 "$@" > "$log" 2>&1
