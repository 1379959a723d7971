#!/bin/sh
# run from the project root
set -e

build=${BUILD_DIR:-build/unit/pll}
mkdir -p "$build"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --Mdir "$build/verilator" --top-module pll_tb -f tests/unit/pll/pll.f
"$build/verilator/Vpll_tb" +sequence=good

# the model stops at its first $error unless the limit is raised, and each fault must be counted
"$build/verilator/Vpll_tb" +sequence=bad +verilator+error+limit+100 > "$build/bad.log" 2>&1 || { cat "$build/bad.log"; exit 1; }
grep -c 'Assertion failed' "$build/bad.log" | grep -qx 5 || { cat "$build/bad.log"; echo "expected 5 errors from the model"; exit 1; }
grep -v 'Assertion failed' "$build/bad.log"

tools/fourstate_run tests/unit/pll/pll.f pll_tb 1
