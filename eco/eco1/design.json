{
  "top": "mfec",
  "files": [
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/sram_256x48.sv",
    "build/eco1/src/rtl/rs_encoder.sv",
    "build/eco1/src/rtl/ingress_fifo.sv",
    "build/eco1/src/rtl/frame_gearbox.sv",
    "build/eco1/src/rtl/frame_scrambler.sv",
    "build/eco1/src/rtl/frame_assembler.sv",
    "build/eco1/src/rtl/replay_ring.sv",
    "build/eco1/src/rtl/replay_ctrl.sv",
    "build/eco1/src/rtl/output_merge.sv",
    "build/eco1/src/rtl/bc_parser.sv",
    "build/eco1/src/rtl/bc_msg_fifo.sv",
    "build/eco1/src/rtl/csr.sv",
    "build/eco1/src/rtl/vbus_pipe.sv",
    "build/eco1/src/rtl/mfec.sv"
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
      "build/eco1/src/tb/mfec_tb_pkg.sv",
      "build/eco1/src/tb/bc_driver.sv",
      "build/eco1/src/tb/mfec_tb.sv"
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
  "model": "build/eco1/src/model/mfec_model.py",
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
