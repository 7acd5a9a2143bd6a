#!/usr/bin/env bash
# Four-state simulation of the whole top in Icarus: no control output is unknown after reset.
set -u
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/xprop}
mkdir -p "$build"
checks=4

# RTL of the design description, in its order (packages first)
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

if ! iverilog -g2012 -gsupported-assertions -o "$build/xprop.vvp" -s symbol_aligner_xprop_tb \
    tests/xprop/xprop_tb.sv "${rtl[@]}" \
    sim/fakeram_256x64.sv sim/cells/*.sv sim/cells/*.v > "$build/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$build/compile.log" | head -20
  echo "0 passed, $checks failed"
  exit 1
fi

timeout 1200 vvp -n "$build/xprop.vvp" > "$build/xprop.log" 2>&1
status=$?
cat "$build/xprop.log"
passed=$(grep -c '^PASS ' "$build/xprop.log")
failed=$((checks - passed))
echo "$passed passed, $failed failed"
[ "$status" -eq 0 ] && [ "$failed" -eq 0 ]
