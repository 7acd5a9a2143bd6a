#!/bin/sh
# Lane-alone throughput test at 8, 16 and 32 search lags, then the timing case with slow and fast banks
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/lane_rtl"
mkdir -p "$build"
status=0

run_case() {
  name=$1
  shift
  directory="$build/throughput_$name"
  echo "== $name $*"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-TIMESCALEMOD +systemverilogext+v \
      --top-module lane_throughput_tb "$@" --Mdir "$directory" \
      "$root/sim/cells/ICGx1_ASAP7_75t_L.v" "$root/rtl/common/aligner_pkg.sv" "$root/rtl/common/clock_gate.sv" "$root"/rtl/lane/*.sv \
      "$root/tests/lane_throughput/lane_throughput_tb.sv" > "$directory.build.log" 2>&1; then
    echo "build failed, see $directory.build.log"
    status=1
    return
  fi
  "$directory/Vlane_throughput_tb" > "$directory.log" 2>&1 || status=1
  grep -E "^(FIGURE|FAIL|[0-9]+ passed)" "$directory.log"
}

run_case lags8 -GSEARCH_LAGS=8
run_case default
run_case lags32 -GSEARCH_LAGS=32
run_case timing -GTIMING_CASE=1
run_case timing_fast_banks -GTIMING_CASE=1 -GFAST_BANKS=1

exit $status
