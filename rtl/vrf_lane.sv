// Lane partition: two banks, six read streams with collectors and bypass, three write ports.
module vrf_lane #(
  parameter int COLLECTOR_DEPTH = vrf_pkg::COLLECTOR_DEPTH_DEFAULT
) (
  input  logic        clk,
  input  logic        spine_rst_n,
  input  logic        spine_uop_valid,
  input  logic [vrf_pkg::LANE_UOP_W-1:0] spine_uop_data,
  output logic [5:0]  spine_done,
  input  logic        spine_ld_valid,
  input  logic [63:0] spine_ld_data,
  output logic        spine_ld_credit,
  output logic        spine_st_valid,
  output logic [63:0] spine_st_data,
  input  logic        spine_st_credit,
  output logic        fma_op_valid,
  input  logic        fma_op_ready,
  output logic [63:0] fma_op_a,
  output logic [63:0] fma_op_b,
  output logic [63:0] fma_op_c,
  output logic        alu_op_valid,
  input  logic        alu_op_ready,
  output logic [63:0] alu_op_a,
  output logic [63:0] alu_op_b,
  input  logic        fma_res_valid,
  output logic        fma_res_ready,
  input  logic [63:0] fma_res_data,
  input  logic        alu_res_valid,
  output logic        alu_res_ready,
  input  logic [63:0] alu_res_data,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  logic rst_n;

  assign rst_n = spine_rst_n;

  // SEQUENCER
  logic [1:0]   frame;
  logic [2:0]   port_load;
  logic [1:0]   port_transfer;
  logic [2:0]   allow;
  logic [2:0]   start_count [3];
  logic         store_zero;
  logic [5:0]   stream_activate;
  logic [5:0]   stream_active;
  logic [5:0]   stream_count [6];
  logic [5:0]   stream_register [6];
  logic [5:0]   stream_writer_active;
  logic [5:0]   stream_writer_queued;
  logic [1:0]   stream_writer_port [6];
  logic [5:0]   stream_writer_count [6];
  logic [3:0]   stream_writer_committed [6];
  logic [5:0]   stream_writer_produced [6];
  logic [5:0]   received [3];
  logic [2:0]   result_valid;
  logic [4:0]   result_index [3];
  logic [63:0]  result_data [3];
  logic [2:0]   room;
  logic [2:0]   buffer_empty;
  logic [2:0]   group_written;
  logic         load_waiting;
  logic [63:0]  load_data;
  logic [1:0]   result_ready;
  logic         load_pop;
  logic         accept_load;
  logic [2:0]   write_slot;
  logic [2:0]   write_clear;
  logic [5:0]   write_count [3];
  logic [5:0]   write_register [3];

  vrf_lane_seq u_seq (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .spine_uop_valid         (spine_uop_valid),
    .spine_uop_data          (spine_uop_data),
    .spine_st_credit         (spine_st_credit),
    .spine_done              (spine_done),
    .spine_ld_credit         (spine_ld_credit),
    .frame                   (frame),
    .port_load               (port_load),
    .port_transfer           (port_transfer),
    .allow                   (allow),
    .start_count             (start_count),
    .store_zero              (store_zero),
    .stream_activate         (stream_activate),
    .stream_active           (stream_active),
    .stream_count            (stream_count),
    .stream_register         (stream_register),
    .stream_writer_active    (stream_writer_active),
    .stream_writer_queued    (stream_writer_queued),
    .stream_writer_port      (stream_writer_port),
    .stream_writer_count     (stream_writer_count),
    .stream_writer_committed (stream_writer_committed),
    .stream_writer_produced  (stream_writer_produced),
    .received                (received),
    .result_valid            (result_valid),
    .room                    (room),
    .buffer_empty            (buffer_empty),
    .group_written           (group_written),
    .load_waiting            (load_waiting),
    .result_ready            (result_ready),
    .load_pop                (load_pop),
    .accept_load             (accept_load),
    .write_slot              (write_slot),
    .write_clear             (write_clear),
    .write_count             (write_count),
    .write_register          (write_register)
  );

  // READ STREAMS
  logic [5:0]   want;
  logic [5:0]   bank_select;
  logic [7:0]   word [6];
  logic [5:0]   request_first [6];
  logic [1:0]   request_start [6];
  logic [2:0]   request_count [6];
  logic [4:0]   buffered [6];
  logic [5:0]   bypass_enable;
  logic [5:0]   next_index [6];
  logic [3:0]   collector_count [6];
  logic [63:0]  head_data [6];
  logic [5:0]   grant;
  logic [5:0]   drop;
  logic [5:0]   drop_first [6];
  logic [3:0]   drop_elements [6];
  logic [5:0]   take;
  logic [5:0]   single_write;
  logic [63:0]  bypass_data [6];
  logic [5:0]   lose;
  logic [5:0]   pop;

  for (genvar stream = 0; stream < 6; stream++) begin : g_stream
    vrf_lane_stream #(
      .COLLECTOR_DEPTH (COLLECTOR_DEPTH)
    ) u_stream (
      .clk              (clk),
      .rst_n            (rst_n),
      .activate         (stream_activate[stream]),
      .active           (stream_active[stream]),
      .element_count    (stream_count[stream]),
      .source_register  (stream_register[stream]),
      .writer_active    (stream_writer_active[stream]),
      .writer_queued    (stream_writer_queued[stream]),
      .writer_count     (stream_writer_count[stream]),
      .writer_committed (stream_writer_committed[stream]),
      .writer_produced  (stream_writer_produced[stream]),
      .collector_count  (collector_count[stream]),
      .grant            (grant[stream]),
      .drop             (drop[stream]),
      .drop_first       (drop_first[stream]),
      .drop_elements    (drop_elements[stream]),
      .take             (take[stream]),
      .single_write     (single_write[stream]),
      .lose             (lose[stream]),
      .pop              (pop[stream]),
      .want             (want[stream]),
      .bank             (bank_select[stream]),
      .word             (word[stream]),
      .request_first    (request_first[stream]),
      .request_start    (request_start[stream]),
      .request_count    (request_count[stream]),
      .buffered         (buffered[stream]),
      .bypass_enable    (bypass_enable[stream]),
      .next_index       (next_index[stream])
    );
  end

  // ARBITRATION
  logic [1:0]   read_request;
  logic [7:0]   read_word [2];
  logic [1:0]   land_valid;
  logic [2:0]   land_stream [2];
  logic [1:0]   land_start [2];
  logic [2:0]   land_count [2];

  vrf_lane_arbiter #(
    .COLLECTOR_DEPTH (COLLECTOR_DEPTH)
  ) u_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .frame           (frame),
    .want            (want),
    .bank            (bank_select),
    .buffered        (buffered),
    .start_count     (start_count),
    .word            (word),
    .request_first   (request_first),
    .request_start   (request_start),
    .request_count   (request_count),
    .collector_count (collector_count),
    .grant           (grant),
    .read_request    (read_request),
    .read_word       (read_word),
    .land_valid      (land_valid),
    .land_stream     (land_stream),
    .land_start      (land_start),
    .land_count      (land_count),
    .drop            (drop),
    .drop_first      (drop_first),
    .drop_elements   (drop_elements)
  );

  // BANKS
  logic [255:0] bank_data [2];
  logic [1:0]   bank_write;
  logic [7:0]   bank_word;
  logic [3:0]   bank_columns;
  logic [255:0] bank_write_data;

  for (genvar side = 0; side < 2; side++) begin : g_bank
    vrf_bank u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .read_request  (read_request[side]),
      .read_word     (read_word[side]),
      .read_data     (bank_data[side]),
      .write_request (bank_write[side]),
      .write_word    (bank_word),
      .write_columns (bank_columns),
      .write_data    (bank_write_data)
    );
  end

  // COLLECTORS
  logic [5:0]   group_write;
  logic [255:0] group_data [6];
  logic [1:0]   group_start [6];
  logic [2:0]   group_count [6];

  vrf_read_xbar u_read_xbar (
    .bank_data   (bank_data),
    .land_valid  (land_valid),
    .land_stream (land_stream),
    .land_start  (land_start),
    .land_count  (land_count),
    .group_write (group_write),
    .group_data  (group_data),
    .group_start (group_start),
    .group_count (group_count)
  );

  for (genvar stream = 0; stream < 6; stream++) begin : g_collector
    vrf_collector #(
      .COLLECTOR_DEPTH (COLLECTOR_DEPTH)
    ) u_collector (
      .clk          (clk),
      .rst_n        (rst_n),
      .group_write  (group_write[stream]),
      .group_data   (group_data[stream]),
      .group_start  (group_start[stream]),
      .group_count  (group_count[stream]),
      .single_write (single_write[stream]),
      .single_data  (bypass_data[stream]),
      .pop          (pop[stream]),
      .count        (collector_count[stream]),
      .head_data    (head_data[stream])
    );
  end

  // BYPASS AND OPERAND PORTS
  vrf_bypass #(
    .COLLECTOR_DEPTH (COLLECTOR_DEPTH)
  ) u_bypass (
    .clk             (clk),
    .rst_n           (rst_n),
    .result_valid    (result_valid),
    .result_index    (result_index),
    .result_register (write_register),
    .result_data     (result_data),
    .bypass_enable   (bypass_enable),
    .source_register (stream_register),
    .next_index      (next_index),
    .writer_port     (stream_writer_port),
    .collector_count (collector_count),
    .head_data       (head_data),
    .allow           (allow),
    .store_zero      (store_zero),
    .fma_op_ready    (fma_op_ready),
    .alu_op_ready    (alu_op_ready),
    .take            (take),
    .single_write    (single_write),
    .bypass_data     (bypass_data),
    .lose            (lose),
    .pop             (pop),
    .port_load       (port_load),
    .port_transfer   (port_transfer),
    .fma_op_valid    (fma_op_valid),
    .fma_op_a        (fma_op_a),
    .fma_op_b        (fma_op_b),
    .fma_op_c        (fma_op_c),
    .alu_op_valid    (alu_op_valid),
    .alu_op_a        (alu_op_a),
    .alu_op_b        (alu_op_b),
    .spine_st_valid  (spine_st_valid),
    .spine_st_data   (spine_st_data)
  );

  // WRITE PORTS
  logic [2:0]   accept;
  logic [63:0]  accept_data [3];
  logic [2:0]   write_valid;
  logic [2:0]   write_group [3];
  logic [3:0]   write_columns [3];
  logic [255:0] write_data [3];

  assign fma_res_ready = result_ready[0] && rst_n;
  assign alu_res_ready = result_ready[1] && rst_n;
  assign accept[0] = fma_res_valid && fma_res_ready;
  assign accept[1] = alu_res_valid && alu_res_ready;
  assign accept[2] = accept_load;
  assign accept_data[0] = fma_res_data;
  assign accept_data[1] = alu_res_data;
  assign accept_data[2] = load_data;

  for (genvar port = 0; port < 3; port++) begin : g_write
    vrf_write_buffer u_write_buffer (
      .clk           (clk),
      .rst_n         (rst_n),
      .accept        (accept[port]),
      .accept_data   (accept_data[port]),
      .element_count (write_count[port]),
      .clear         (write_clear[port]),
      .slot          (write_slot[port]),
      .received      (received[port]),
      .result_valid  (result_valid[port]),
      .result_index  (result_index[port]),
      .result_data   (result_data[port]),
      .room          (room[port]),
      .empty         (buffer_empty[port]),
      .write_valid   (write_valid[port]),
      .write_group   (write_group[port]),
      .write_columns (write_columns[port]),
      .write_data    (write_data[port])
    );
  end

  assign group_written = write_valid;

  vrf_write_xbar u_write_xbar (
    .write_valid    (write_valid),
    .write_register (write_register),
    .write_group    (write_group),
    .write_columns  (write_columns),
    .write_data     (write_data),
    .bank_write     (bank_write),
    .bank_word      (bank_word),
    .bank_columns   (bank_columns),
    .bank_data      (bank_write_data)
  );

  // LOAD QUEUE
  vrf_lane_load_queue u_load_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (spine_ld_valid && rst_n),
    .push_data (spine_ld_data),
    .pop       (load_pop),
    .ready     (load_waiting),
    .head_data (load_data)
  );

  // Chains are stitched after the floorplan.
  assign scan_out = '0;

  // RESET RELEASE
  // The false paths from spine_rst_n to the outputs hold only because every register behind a
  // gated output is already 0 by the edge on which the reset is released.
  assert property (@(posedge clk) !spine_rst_n |=> {u_bypass.fma_valid_q, u_bypass.alu_valid_q,
                   u_bypass.store_valid_q, result_ready, u_seq.done_q, u_seq.credit_q} == '0);

endmodule
