#!/bin/sh
# Builds and runs the unit testbenches in the simulator; exits nonzero on any failure
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
status=0

run_test() {
  name=$1
  shift
  mkdir -p "$build/$name"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      -j 3 --top-module "$name" -Mdir "$build/$name" \
      "$root/tests/unit/$name.sv" "$@" \
      -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
      -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" > "$build/$name/build.log" 2>&1; then
    echo "FAIL $name (build, see $build/$name/build.log)"
    status=1
    return
  fi
  "$build/$name/V$name" > "$build/$name/run.log" 2>&1
  if tail -n 5 "$build/$name/run.log" | grep -q "^PASS $name"; then
    echo "PASS $name"
  else
    grep FAIL "$build/$name/run.log" | head -n 20
    echo "FAIL $name"
    status=1
  fi
}

rtl=$root/rtl
models=$root/models

run_test ingress_tb "$rtl/giu_ingress.v" "$rtl/giu_icg.v"
run_test apb_tb "$rtl/giu_apb.v" "$rtl/giu_icg.v" "$rtl/giu_sync.v" "$rtl/giu_reset_sync.v"
run_test inv_bank_tb "$rtl/giu_inv_bank.v" "$rtl/giu_icg.v" "$rtl/giu_sram_sp.v" "$models/fakeram_256x128.v"

exit $status
