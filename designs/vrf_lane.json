{
  "top": "vrf_lane",
  "files": [
    "rtl/vrf_pkg.sv",
    "rtl/vrf_lane.sv",
    "rtl/vrf_lane_seq.sv",
    "rtl/vrf_lane_stream.sv",
    "rtl/vrf_lane_arbiter.sv",
    "rtl/vrf_lane_load_queue.sv",
    "rtl/vrf_bank.sv",
    "rtl/vrf_sram_128x64.sv",
    "rtl/vrf_clock_gate.sv",
    "rtl/vrf_read_xbar.sv",
    "rtl/vrf_collector.sv",
    "rtl/vrf_bypass.sv",
    "rtl/vrf_write_buffer.sv",
    "rtl/vrf_write_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.041667,
      "target_ns": 1.041667
    }
  ],
  "reset": {
    "port": "spine_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sempach_vrf_tb",
    "files": [
      "rtl/sempach_vrf.sv",
      "rtl/vrf_apb_regs.sv",
      "rtl/vrf_broadcast.sv",
      "rtl/vrf_core_regs.sv",
      "rtl/vrf_link.sv",
      "rtl/vrf_load_stage.sv",
      "rtl/vrf_reset_sync.sv",
      "rtl/vrf_scoreboard.sv",
      "rtl/vrf_store_stage.sv",
      "rtl/vrf_sync.sv",
      "model/vrf_ref_model.sv",
      "tb/vrf_pipe_model.sv",
      "tb/vrf_load_source.sv",
      "tb/vrf_store_sink.sv",
      "tb/vrf_apb_driver.sv",
      "tb/sempach_vrf_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane_0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vrf_lane_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
