#!/bin/sh
# run from the project root; the kit's cell models supply the clock gate cell
set -e

build=${BUILD_DIR:-build/unit/support}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$build"

# the kit ships RVT models only, so the LVT multiplexer cells come from a renamed copy
cells=$build/cells.v
cat $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v > "$cells"
cat $kit/asap7sc7p5t_AO_RVT_TT_201020.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' >> "$cells"

# a run passes on exit 0 with SUPPORT PASS in its log
judge() {
  log=$1
  shift
  if "$@" > "$log" 2>&1 && grep -q "^SUPPORT PASS" "$log"; then
    echo "$log: SUPPORT PASS"
  else
    cat "$log"
    echo "$log: failed"
    exit 1
  fi
}

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j 2 \
  --x-initial unique --x-assign unique \
  --Mdir "$build/verilator" --top-module support_tb \
  -f tests/unit/support/support.f -v "$cells" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }
for seed in 1 2 3; do
  judge "$build/seed$seed.log" "$build/verilator/Vsupport_tb" +verilator+seed+$seed +verilator+rand+reset+2
done

judge "$build/fourstate.log" tools/fourstate_run tests/unit/support/support.f support_tb 1 "$cells"
