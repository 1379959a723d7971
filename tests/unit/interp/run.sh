#!/bin/sh
# run from the project root; the kit's cell models supply the clock gate cell
set -e

build=${BUILD_DIR:-build/unit/interp}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
common="rtl/vdec_pkg.sv rtl/vdec_clock_gate.sv $cells"
mkdir -p "$build"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --Mdir "$build/window" --top-module window_tb \
  $common macros/fakeregfile_128x64/fakeregfile_128x64.sv rtl/vdec_sram_2p.sv rtl/vdec_window.sv \
  tests/unit/interp/window_tb.sv
"$build/window/Vwindow_tb" +verilator+seed+1

for lanes in 4 8; do
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
    --Mdir "$build/interp_$lanes" --top-module interp_tb -GLANES=$lanes \
    $common rtl/vdec_interp_lane.sv rtl/vdec_interp.sv \
    tests/unit/interp/interp_tb.sv
  "$build/interp_$lanes/Vinterp_tb" +verilator+seed+1
done
