{
  "top": "bsr_part",
  "files": [
    "rtl/bsr_clk_gate.sv",
    "rtl/bsr_tie.sv",
    "rtl/bsr_sram_256x64.sv",
    "rtl/bsr_sram_rf64x64.sv",
    "rtl/bsr_sram_rf128x64.sv",
    "rtl/bsr_mbist_collar.sv",
    "rtl/bsr_pole_tree.sv",
    "rtl/bsr_gain.sv",
    "rtl/bsr_row_causal.sv",
    "rtl/bsr_row_anticausal.sv",
    "rtl/bsr_transpose.sv",
    "rtl/bsr_col_causal.sv",
    "rtl/bsr_col_anticausal.sv",
    "rtl/bsr_weights.sv",
    "rtl/bsr_resample.sv",
    "rtl/bsr_part_ctrl.sv",
    "rtl/bsr_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bsr_tb",
    "files": [
      "rtl/bsr_sync.sv",
      "rtl/bsr_rst_sync.sv",
      "rtl/bsr_sram_256x128.sv",
      "rtl/bsr_capbuf.sv",
      "rtl/bsr_dispatch.sv",
      "rtl/bsr_compare.sv",
      "rtl/bsr_defect_queue.sv",
      "rtl/bsr_regs.sv",
      "rtl/bsr_tap.sv",
      "rtl/bsr_mbist_ctrl.sv",
      "rtl/bsr_passthru.sv",
      "rtl/bsr_top.sv",
      "tb/bsr_tb_model.sv",
      "tb/bsr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=virus",
      "+test=stream",
      "+test=offsets",
      "+test=checker",
      "+test=resets",
      "+test=backpressure",
      "+test=framing",
      "+test=overflow",
      "+test=saturation",
      "+test=regs",
      "+test=bist"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/specification.rst",
  "model": "model/bsr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bsr_part/config.mk",
    "sdc": [
      "constraints/bsr_part/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_compared_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
