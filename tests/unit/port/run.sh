#!/bin/bash
# Unit tests of the port link side and wrappers, run in Verilator.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/port}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
only=${1:-}
mkdir -p "$build"

if [ ! -f "$cells/sg13g2_stdcell.v" ]; then
  echo "FAIL: kit cell models not found under $cells"
  exit 1
fi

passed=0
failed=0
flags="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD"
rtl_files="$rtl/lamoni_pkg.sv $rtl/sync_2ff.sv $rtl/reset_sync.sv $rtl/clock_gate.sv $rtl/clock_mux.sv
  $rtl/cdc_fifo.sv $rtl/port_reset.sv $rtl/link_rx.sv $rtl/link_tx.sv $rtl/out_ctrl.sv"

# build NAME TOP DEPTH FILES...
build_bench() {
  local name=$1 top=$2 depth=$3
  shift 3
  local dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! verilator $flags --top-module "$top" -GDEPTH="$depth" --Mdir "$dir/obj" \
       $rtl_files "$@" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$dir/build.log" 2>&1; then
    echo "FAIL: $name did not build, see $dir/build.log"
    failed=$((failed + 1))
    return 1
  fi
}

# run NAME TOP ARGS...
run_bench() {
  local name=$1 top=$2
  shift 2
  local log=$build/$name/run$(echo "$*" | tr ' +=/' '____').log
  timeout 600 "$build/$name/obj/V$top" "$@" > "$log" 2>&1
  local rc=$?
  if [ $rc -eq 0 ] && grep -q "^PASS" "$log" && ! grep -q "FAIL" "$log"; then
    passed=$((passed + 1))
    grep -E "^(PASS|throughput|latency)" "$log"
  else
    failed=$((failed + 1))
    echo "FAIL: $name $* (exit $rc), see $log"
    grep -E "FAIL" "$log" | head -5
  fi
}

want() {
  [ -z "$only" ] || [ "$only" = "$1" ]
}

if want wrappers; then
  if build_bench wrappers tb_wrappers 4 "$here/tb_wrappers.sv"; then
    run_bench wrappers tb_wrappers
  fi
fi

if want fifo; then
  for depth in 2 3 4 5 6; do
    if build_bench fifo_$depth tb_cdc_fifo $depth "$here/tb_cdc_fifo.sv"; then
      run_bench fifo_$depth tb_cdc_fifo +LINK_PS=25000
      run_bench fifo_$depth tb_cdc_fifo +LINK_PS=7100
      run_bench fifo_$depth tb_cdc_fifo +LINK_PS=31700
    fi
  done
fi

if want port_reset; then
  if build_bench port_reset tb_port_reset 4 "$here/tb_port_reset.sv"; then
    run_bench port_reset tb_port_reset +LINK_PS=25000
    run_bench port_reset tb_port_reset +LINK_PS=23000
    run_bench port_reset tb_port_reset +LINK_PS=27100
  fi
fi

if want out_ctrl; then
  for depth in 2 4 6; do
    if build_bench out_ctrl_$depth tb_out_ctrl $depth "$here/tb_out_ctrl.sv"; then
      run_bench out_ctrl_$depth tb_out_ctrl
    fi
  done
fi

loop_depths=${LOOP_DEPTHS:-2 4 5 6}
loop_tests=${LOOP_TESTS:-startup data credit quiet errors eep fct_error disable restart throughput latency}
if want loop; then
  for depth in $loop_depths; do
    if build_bench loop_$depth tb_link_loop $depth "$here/port_slice.sv" "$here/tb_link_loop.sv"; then
      for test in $loop_tests; do
        if [ "$test" = latency ]; then
          # a link clock 1.5% slow sweeps the phase between the two clocks
          run_bench loop_$depth tb_link_loop +TEST=latency +LINK_PS=25370
        else
          run_bench loop_$depth tb_link_loop +TEST=$test
        fi
      done
    fi
  done
fi

echo "port: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
