#!/usr/bin/env bash
# Build the top-level testbench once and run every bench entry as sign-off does.
set -u
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/bench}
period=0.941
runs=(
  "+test=workload +seed=101"
  "+test=boundary16 +seed=102"
  "+test=extended_prefix +seed=103"
  "+test=tracking +seed=113"
  "+test=realign_edges +seed=105"
  "+test=zero_flat +seed=106"
  "+test=settle +seed=107"
  "+test=config_change +seed=108"
  "+test=write_collide +seed=109"
  "+test=reset_datapath +seed=110"
  "+test=reset_ahb +seed=111"
  "+test=reset_min +seed=112"
)

# RTL of the design description, in its order (packages first)
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mkdir -p "$build"
verilator --binary --timing --assert -Wno-fatal --top-module symbol_aligner_tb -j 4 --Mdir "$build" \
  -o symbol_aligner_tb \
  tb/aligner_tb_pkg.sv tb/symbol_aligner_tb.sv \
  "${rtl[@]}" sim/fakeram_256x64.sv sim/cells/*.sv sim/cells/*.v \
  > "$build/verilator.log" 2>&1 || { tail -20 "$build/verilator.log"; echo "0 passed, ${#runs[@]} failed"; exit 1; }

passed=0
failed=0
total_start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/symbol_aligner_tb" $entry "+period_ns=$period" > "$log" 2>&1
  end=$(date +%s.%N)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-40s %6.1f s  %s\n' "$name" "$(echo "$end - $start" | bc)" "$last"
done
printf 'all runs %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
