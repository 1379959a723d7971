{
  "top": "vdec",
  "files": [
    "rtl/vdec_pkg.sv",
    "rtl/vdec_sync.sv",
    "rtl/vdec_clock_gate.sv",
    "rtl/vdec_clock_mux.sv",
    "rtl/vdec_reset_mux.sv",
    "rtl/vdec_port_gate.sv",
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
      "+test=workload +pll_config=0032",
      "+test=intra +pll_config=0032",
      "+test=backpressure +seed=1 +pll_config=0032",
      "+test=far_pan +pll_config=0032",
      "+test=far_both +pll_config=0032",
      "+test=far_strip +pll_config=0032",
      "+test=chroma_beats +pll_config=0032",
      "+test=latency +pll_config=0032",
      "+test=warm_reset +pll_config=0032",
      "+test=lock_drop +pll_config=0032",
      "+test=ring_reset +pll_config=0032",
      "+test=config_sets +pll_config=0032"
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
