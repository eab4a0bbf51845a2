{
  "top": "sempach_vrf",
  "files": [
    "rtl/vrf_pkg.sv",
    "rtl/sempach_vrf.sv",
    "rtl/vrf_apb_regs.sv",
    "rtl/vrf_bank.sv",
    "rtl/vrf_broadcast.sv",
    "rtl/vrf_bypass.sv",
    "rtl/vrf_clock_gate.sv",
    "rtl/vrf_collector.sv",
    "rtl/vrf_core_regs.sv",
    "rtl/vrf_lane.sv",
    "rtl/vrf_lane_arbiter.sv",
    "rtl/vrf_lane_load_queue.sv",
    "rtl/vrf_lane_seq.sv",
    "rtl/vrf_lane_stream.sv",
    "rtl/vrf_link.sv",
    "rtl/vrf_load_stage.sv",
    "rtl/vrf_read_xbar.sv",
    "rtl/vrf_reset_sync.sv",
    "rtl/vrf_scoreboard.sv",
    "rtl/vrf_sram_128x64.sv",
    "rtl/vrf_store_stage.sv",
    "rtl/vrf_sync.sv",
    "rtl/vrf_write_buffer.sv",
    "rtl/vrf_write_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.041667,
      "target_ns": 1.041667
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sempach_vrf_tb",
    "files": [
      "model/vrf_ref_model.sv",
      "tb/vrf_pipe_model.sv",
      "tb/vrf_load_source.sv",
      "tb/vrf_store_sink.sv",
      "tb/vrf_apb_driver.sv",
      "tb/sempach_vrf_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lone",
      "+test=random +seed=1 +operand_stall=30 +result_stall=20 +load_gap=20 +store_stall=20",
      "+test=random +seed=2 +operand_stall=50 +result_stall=40 +load_gap=40 +store_stall=40 +uop_gap=30 +fma_latency=19 +alu_latency=2 +load_early",
      "+test=model_check",
      "+test=short_writer",
      "+test=vector_lengths",
      "+test=store_backpressure",
      "+test=reset",
      "+test=apb",
      "+test=chain_queue",
      "+test=load_burst"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/vrf_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "vrf_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sempach_vrf_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
