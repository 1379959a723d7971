#!/bin/sh
# Runs the window fill unit testbench in Verilator from the repository root.
set -e
out=${BUILD_DIR:-build/unit/winfill}
mkdir -p "$out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module winfill_tb \
  -Mdir "$out" -o winfill_tb \
  rtl/vdec_pkg.sv rtl/vdec_clock_gate.sv rtl/vdec_mvscale.sv rtl/vdec_winfill.sv \
  tests/unit/winfill/icg_model.sv tests/unit/winfill/winfill_tb.sv
"$out/winfill_tb"
