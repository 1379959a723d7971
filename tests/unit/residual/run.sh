#!/bin/sh
# Unit testbench of the intake, inverse DCT and reconstruction, in Verilator.
# Run from the project root. The kit's cell models give the clock gate cell.
set -e

build=${BUILD_DIR:-build/unit/residual}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --Mdir "$build" --top-module residual_tb \
  rtl/vdec_clock_gate.sv "$cells" \
  rtl/vdec_intake.sv rtl/vdec_idct4_pass.sv rtl/vdec_idct4.sv rtl/vdec_recon.sv \
  tests/unit/residual/residual_tb.sv
"$build/Vresidual_tb" +verilator+seed+${SEED:-1}
