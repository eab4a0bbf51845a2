rtl/vrf_pkg.sv
rtl/sempach_vrf.sv
rtl/vrf_apb_regs.sv
rtl/vrf_bank.sv
rtl/vrf_broadcast.sv
rtl/vrf_bypass.sv
rtl/vrf_clock_gate.sv
rtl/vrf_collector.sv
rtl/vrf_core_regs.sv
rtl/vrf_lane.sv
rtl/vrf_lane_arbiter.sv
rtl/vrf_lane_load_queue.sv
rtl/vrf_lane_seq.sv
rtl/vrf_lane_stream.sv
rtl/vrf_link.sv
rtl/vrf_load_stage.sv
rtl/vrf_read_xbar.sv
rtl/vrf_reset_sync.sv
rtl/vrf_scoreboard.sv
rtl/vrf_sram_128x64.sv
rtl/vrf_store_stage.sv
rtl/vrf_sync.sv
rtl/vrf_write_buffer.sv
rtl/vrf_write_xbar.sv
model/fakeregfile_128x64.sv
model/cells/AO22x1_ASAP7_75t_L.sv
model/cells/ICGx1_ASAP7_75t_L.sv
model/cells/INVx1_ASAP7_75t_L.sv
model/vrf_ref_model.sv
tb/vrf_pipe_model.sv
tb/vrf_load_source.sv
tb/vrf_store_sink.sv
tb/vrf_apb_driver.sv
tb/sempach_vrf_tb.sv
