{
  "top": "mfec",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x48.sv",
    "rtl/rs_encoder.sv",
    "rtl/ingress_fifo.sv",
    "rtl/frame_gearbox.sv",
    "rtl/frame_scrambler.sv",
    "rtl/frame_assembler.sv",
    "rtl/replay_ring.sv",
    "rtl/replay_ctrl.sv",
    "rtl/output_merge.sv",
    "rtl/bc_parser.sv",
    "rtl/bc_msg_fifo.sv",
    "rtl/csr.sv",
    "rtl/vbus_pipe.sv",
    "rtl/mfec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "bc_clk",
      "period_ns": 26.667,
      "target_ns": 26.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "bc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mfec_tb",
    "files": [
      "tb/mfec_tb_pkg.sv",
      "tb/bc_driver.sv",
      "tb/mfec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=nak_latency",
      "+test=ring_full",
      "+test=window",
      "+test=nak_ack",
      "+test=fill",
      "+test=packets",
      "+test=reset_clk",
      "+test=reset_bc",
      "+test=reset_both",
      "+test=mixed",
      "+test=nak_duplicate"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mfec_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mfec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_frame",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
