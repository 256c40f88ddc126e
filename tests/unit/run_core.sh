#!/bin/sh
# Builds and runs the compute core's unit testbenches, or those named; exits nonzero on any failure
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/core-unit}
rtl=${RTL_DIR:-$root/rtl}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
jobs=${UNIT_JOBS:-4}
names=" $* "
ran=" "
status=0

run_test() {
  name=$1
  shift
  case $names in
    "  " | *" $name "*) ;;
    *) return ;;
  esac
  ran="$ran$name "
  mkdir -p "$build/$name"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      -j "$jobs" --top-module "$name" -Mdir "$build/$name" \
      "$root/tests/unit/$name.sv" "$@" > "$build/$name/build.log" 2>&1; then
    echo "FAIL $name (build, see $build/$name/build.log)"
    status=1
    return
  fi
  "$build/$name/V$name" > "$build/$name/run.log" 2>&1
  if grep -q "^PASS $name" "$build/$name/run.log"; then
    grep "^PASS $name" "$build/$name/run.log"
  else
    grep FAIL "$build/$name/run.log" | head -n 20
    echo "FAIL $name"
    status=1
  fi
}

run_test recip_tb "$rtl/giu_recip.v" "$rtl/giu_icg.v" -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
run_test lane_tb "$rtl/giu_lane.v" "$rtl/giu_icg.v" -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
run_test reduce_tb "$rtl/giu_reduce.v" "$rtl/giu_icg.v" -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
run_test vector_tb "$rtl/giu_vector.v" "$rtl/giu_icg.v" -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"

for name in "$@"; do
  case $ran in
    *" $name "*) ;;
    *) echo "FAIL $name (no such testbench)"; status=1 ;;
  esac
done

exit $status
