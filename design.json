{
  "top": "vdec",
  "files": [
    "rtl/vdec_pkg.sv",
    "rtl/vdec_sync.sv",
    "rtl/vdec_clock_gate.sv",
    "rtl/vdec_clock_mux.sv",
    "rtl/vdec_reset_mux.sv",
    "rtl/vdec_pll.sv",
    "rtl/vdec_clkrst.sv",
    "rtl/vdec_ring.sv",
    "rtl/vdec_regs.sv",
    "rtl/vdec_sram_2p.sv",
    "rtl/vdec_window.sv",
    "rtl/vdec_winfill.sv",
    "rtl/vdec_mvscale.sv",
    "rtl/vdec_intake.sv",
    "rtl/vdec_idct4_pass.sv",
    "rtl/vdec_idct4.sv",
    "rtl/vdec_interp_lane.sv",
    "rtl/vdec_interp.sv",
    "rtl/vdec_recon.sv",
    "rtl/vdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll_ref_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vdec_tb",
    "files": [
      "macros/pll_dec/pll_dec_test_pkg.sv",
      "tb/vdec_tb_pkg.sv",
      "tb/vdec_tb_source.sv",
      "tb/vdec_tb_sink.sv",
      "tb/vdec_tb_fabric.sv",
      "tb/vdec_tb_ring.sv",
      "tb/vdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=intra",
      "+test=backpressure +seed=1",
      "+test=far_pan",
      "+test=far_both",
      "+test=far_strip",
      "+test=chroma_beats",
      "+test=latency",
      "+test=warm_reset",
      "+test=lock_drop",
      "+test=ring_reset",
      "+test=config_sets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vdec_model.py",
  "macros": [
    "fakeregfile_128x64",
    "pll_dec"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
