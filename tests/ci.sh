#!/usr/bin/env bash
# Checks of every landing. Each step's verdict is kept, and the script fails
# when any step fails.
set -u
cd "$(dirname "$0")/.."
root=$PWD
out="$root/build/ci"
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - started)) s), last lines of $out/$name.log:"
    tail -n 15 "$out/$name.log"
  fi
}

# A background run's verdict, with its log
finished() {
  wait "$1"
  local status=$?
  tail -n 40 "$2"
  return $status
}

# Lane through global placement, and the top's synthesis, in the background
make lane-global-place NUM_CORES=4 > "$out/lane_flow_run.log" 2>&1 &
lane_flow=$!
make top-netlist TOP_THREADS=2 > "$out/top_netlist_run.log" 2>&1 &
top_synth=$!

# Specification limits
step lock signoff lock

# Function at both levels, on the RTL, side by side
signoff run signoff/symbol_aligner.toml --only lock,design,bench,coverage,mutants -j 5 \
  --out "$out/top_function" > "$out/top_function_run.log" 2>&1 &
top_function=$!
signoff run signoff/aligner_lane.toml --only lock,design,bench,coverage,mutants -j 4 \
  --out "$out/lane_function" > "$out/lane_function_run.log" 2>&1 &
lane_function=$!

# Own simulations and model tests
step model python3 -m pytest -q tests/model
step lane_throughput tests/lane_throughput/run.sh
step divider tests/divider/run.sh
step xprop tests/xprop/run.sh

# Runs started above
step top_function finished $top_function "$out/top_function_run.log"
step lane_function finished $lane_function "$out/lane_function_run.log"
step lane_flow finished $lane_flow "$out/lane_flow_run.log"
step top_synth finished $top_synth "$out/top_netlist_run.log"

# Constraints before routing, and the floorplan and scan targets
lane_results=build/flow_lane/results/asap7/aligner_lane/base
top_results=build/flow_top/results/asap7/symbol_aligner/base
step lane_early signoff run signoff/aligner_lane.toml --early "$lane_results/3_3_place_gp.odb" --out "$out/lane_early"
step top_early signoff run signoff/symbol_aligner.toml --early "$top_results/1_2_yosys_early.v" --out "$out/top_early"
step lane_floorplan make lane-check LANE_CHECK_DB="$root/$lane_results/3_3_place_gp.odb"
step mode_clocks make mode-clocks SCRIPTS_OUT="$out/mode_clocks"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
