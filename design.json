{
  "top": "cavally_egr",
  "files": [
    "rtl/egr_sync.sv",
    "rtl/egr_reset_sync.sv",
    "rtl/egr_clock_gate.sv",
    "rtl/egr_sram_2p_128x64.sv",
    "rtl/egr_sram_2p_64x64.sv",
    "rtl/egr_sram_1p_64x256.sv",
    "rtl/egr_sram_1p_32x46.sv",
    "rtl/egr_skid.sv",
    "rtl/egr_intake.sv",
    "rtl/egr_dup_filter.sv",
    "rtl/egr_bag_tracker.sv",
    "rtl/egr_order_queue.sv",
    "rtl/egr_row_buffer.sv",
    "rtl/egr_reorder.sv",
    "rtl/egr_lane.sv",
    "rtl/egr_accum.sv",
    "rtl/egr_output.sv",
    "rtl/egr_ahb_regs.sv",
    "rtl/egr_cdc_bridge.sv",
    "rtl/egr_core_regs.sv",
    "rtl/cavally_egr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "egr_tb",
    "files": [
      "tb/egr_tb_pkg.sv",
      "tb/egr_tb_ahb.sv",
      "tb/egr_tb_dram.sv",
      "tb/egr_tb_scoreboard.sv",
      "tb/egr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=gaps +seed=1",
      "+test=order +seed=1",
      "+test=sharing +seed=1",
      "+test=errors +seed=1",
      "+test=core_reset +seed=1",
      "+test=fabric_reset +seed=1",
      "+test=both_resets +seed=1",
      "+test=backpressure +seed=1",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/egr_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/cavally_egr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
