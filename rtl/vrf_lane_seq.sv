// Lane micro-op queues, chain pointers, frame counter, credits and completion of the six ports.
module vrf_lane_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spine_uop_valid,
  input  logic [vrf_pkg::LANE_UOP_W-1:0] spine_uop_data,
  input  logic        spine_st_credit,
  output logic [5:0]  spine_done,
  output logic        spine_ld_credit,
  output logic [1:0]  frame,
  // operand ports
  input  logic [2:0]  port_load,
  input  logic [1:0]  port_transfer,
  output logic [2:0]  allow,
  output logic [2:0]  start_count [3],
  output logic        store_zero,
  // read streams
  output logic [5:0]  stream_activate,
  output logic [5:0]  stream_active,
  output logic [5:0]  stream_count [6],
  output logic [5:0]  stream_register [6],
  output logic [5:0]  stream_writer_active,
  output logic [5:0]  stream_writer_queued,
  output logic [1:0]  stream_writer_port [6],
  output logic [5:0]  stream_writer_count [6],
  output logic [3:0]  stream_writer_committed [6],
  output logic [5:0]  stream_writer_produced [6],
  // write ports
  input  logic [5:0]  received [3],
  input  logic [2:0]  result_valid,
  input  logic [2:0]  room,
  input  logic [2:0]  buffer_empty,
  input  logic [2:0]  group_written,
  input  logic        load_waiting,
  output logic [1:0]  result_ready,     // FMA and ALU result ready before reset gating
  output logic        load_pop,
  output logic        accept_load,
  output logic [2:0]  write_slot,
  output logic [2:0]  write_clear,
  output logic [5:0]  write_count [3],
  output logic [5:0]  write_register [3]
);

  import vrf_pkg::*;

  localparam int PORT_OF [6] = '{0, 0, 0, 1, 1, 2};
  localparam int SOURCE_OF [6] = '{0, 1, 2, 0, 1, 0};

  lane_uop_t uop;
  logic      uop_valid;

  assign uop = lane_uop_t'(spine_uop_data);
  assign uop_valid = spine_uop_valid && rst_n;

  // A LOAD or STORE has at most one beat more than the lane has elements.
  logic new_extra;

  assign new_extra = uop.beats != uop.count;

  // FRAME COUNTER
  logic [1:0] frame_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_q <= '0;
    end else begin
      frame_q <= frame_q + 2'd1;
    end
  end

  assign frame = frame_q;

  // WRITE PORT ENTRIES
  logic [2:0] write_new;
  logic [2:0] write_active_q;
  logic [1:0] write_instance_q [3];
  logic [5:0] write_vd_q [3];
  logic [5:0] write_elements_q [3];
  logic [2:0] write_extra_q;
  logic [2:0] write_queued_q;
  logic [1:0] write_queued_instance_q [3];
  logic [5:0] write_queued_vd_q [3];
  logic [5:0] write_queued_elements_q [3];
  logic [2:0] write_queued_extra_q;
  logic [3:0] write_retire;             // entry 3 of these stands for no writer port
  logic [2:0] write_take_up;
  logic [3:0] write_active_next;
  logic [1:0] write_instance_next [4];
  logic [3:0] write_queued_next;
  logic [1:0] write_queued_instance_next [4];
  logic [3:0] committed_q [3];
  logic [2:0] commit_pending_q;
  logic [5:0] beats_q;
  logic [3:0] write_groups [3];

  assign write_new[0] = uop_valid && uop.unit == UNIT_FMA;
  assign write_new[1] = uop_valid && uop.unit == UNIT_ALU;
  assign write_new[2] = uop_valid && uop.unit == UNIT_LOAD;
  assign write_retire[3] = 1'b0;
  assign write_active_next[3] = 1'b0;
  assign write_instance_next[3] = '0;
  assign write_queued_next[3] = 1'b0;
  assign write_queued_instance_next[3] = '0;

  for (genvar port = 0; port < 3; port++) begin : g_write
    logic beats_done;

    assign write_groups[port] = 4'((write_elements_q[port] + 6'd3) >> 2);
    assign beats_done = port != 2
                        || beats_q == write_elements_q[port] + {5'd0, write_extra_q[port]};
    assign write_retire[port] = write_active_q[port] && committed_q[port] == write_groups[port]
                                && received[port] == write_elements_q[port] && buffer_empty[port]
                                && !commit_pending_q[port] && beats_done;
    assign write_take_up[port] = write_retire[port] || !write_active_q[port];

    always_comb begin
      write_active_next[port] = write_active_q[port];
      write_instance_next[port] = write_instance_q[port];
      write_queued_next[port] = write_queued_q[port];
      write_queued_instance_next[port] = write_queued_instance_q[port];
      if (write_take_up[port]) begin
        write_active_next[port] = write_queued_q[port] || write_new[port];
        write_instance_next[port] = write_queued_q[port] ? write_queued_instance_q[port] : uop.dest_instance;
        write_queued_next[port] = write_queued_q[port] && write_new[port];
        write_queued_instance_next[port] = uop.dest_instance;
      end else if (!write_queued_q[port]) begin
        write_queued_next[port] = write_new[port];
        write_queued_instance_next[port] = uop.dest_instance;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_active_q[port] <= 1'b0;
        write_queued_q[port] <= 1'b0;
        committed_q[port] <= '0;
        commit_pending_q[port] <= 1'b0;
      end else begin
        write_active_q[port] <= write_active_next[port];
        write_queued_q[port] <= write_queued_next[port];
        commit_pending_q[port] <= group_written[port];
        if (write_retire[port]) begin
          committed_q[port] <= '0;
        end else begin
          committed_q[port] <= committed_q[port] + {3'd0, commit_pending_q[port]};
        end
      end
    end

    always_ff @(posedge clk) begin
      write_instance_q[port] <= write_instance_next[port];
      write_queued_instance_q[port] <= write_queued_instance_next[port];
      if (write_take_up[port]) begin
        write_vd_q[port] <= write_queued_q[port] ? write_queued_vd_q[port] : uop.vd;
        write_elements_q[port] <= write_queued_q[port] ? write_queued_elements_q[port] : uop.count;
        write_extra_q[port] <= write_queued_q[port] ? write_queued_extra_q[port] : new_extra;
      end
      if (write_new[port] && (write_queued_q[port] || !write_take_up[port])) begin
        write_queued_vd_q[port] <= uop.vd;
        write_queued_elements_q[port] <= uop.count;
        write_queued_extra_q[port] <= new_extra;
      end
    end

    assign write_slot[port] = frame_q == 2'(port);
    assign write_clear[port] = write_retire[port];
    assign write_count[port] = write_elements_q[port];
    assign write_register[port] = write_vd_q[port];
  end

  // RESULT AND LOAD ACCEPT
  logic load_keep;

  assign result_ready[0] = write_active_q[0] && received[0] < write_elements_q[0] && room[0];
  assign result_ready[1] = write_active_q[1] && received[1] < write_elements_q[1] && room[1];
  assign load_keep = beats_q < write_elements_q[2];
  assign load_pop = write_active_q[2] && load_waiting
                    && beats_q < write_elements_q[2] + {5'd0, write_extra_q[2]}
                    && (!load_keep || room[2]);
  assign accept_load = load_pop && load_keep;

  always_ff @(posedge clk) begin
    if (!rst_n || write_retire[2]) begin
      beats_q <= '0;
    end else begin
      beats_q <= beats_q + {5'd0, load_pop};
    end
  end

  // OPERAND PORT ENTRIES
  logic [2:0]  read_new;
  logic [2:0]  read_active_q;
  logic [2:0]  read_queued_q;
  logic [5:0]  read_elements_q [3];
  logic [5:0]  read_queued_elements_q [3];
  logic [2:0]  read_extra_q;
  logic [2:0]  read_queued_extra_q;
  logic [2:0]  start_q [3];
  logic [2:0]  queued_start_q [3];
  logic [5:0]  source_q [3][3];
  logic [5:0]  queued_source_q [3][3];
  logic [1:0]  pointer_port_q [3][3];
  logic [1:0]  queued_pointer_port_q [3][3];
  logic [2:0]  pointer_active_q [3];
  logic [2:0]  pointer_queued_q [3];
  logic [2:0]  queued_pointer_active_q [3];
  logic [2:0]  queued_pointer_queued_q [3];
  logic [2:0]  read_retire;
  logic [2:0]  read_take_up;
  logic [5:0]  loaded_q [3];
  logic [5:0]  transferred_q [3];
  logic [3:0]  credits_q;

  assign read_new[0] = uop_valid && uop.unit == UNIT_FMA;
  assign read_new[1] = uop_valid && uop.unit == UNIT_ALU;
  assign read_new[2] = uop_valid && uop.unit == UNIT_STORE;

  // Pointers are resolved against the writer state after this edge, so a writer that retires on
  // the arrival edge is already counted as complete.
  chain_tag_t tag [3];
  logic [5:0] new_source [3];
  logic [2:0] new_active;
  logic [2:0] new_queued;

  assign tag[0] = uop.chain_a;
  assign tag[1] = uop.chain_b;
  assign tag[2] = uop.chain_c;
  assign new_source[0] = uop.va;
  assign new_source[1] = uop.vb;
  assign new_source[2] = uop.vc;

  for (genvar source = 0; source < 3; source++) begin : g_resolve
    logic [1:0] port;
    logic       known;

    assign port = tag[source].port;
    assign known = tag[source].chained;
    assign new_active[source] = known && write_active_next[port]
                                && write_instance_next[port] == tag[source].instance_id;
    assign new_queued[source] = known && !new_active[source] && write_queued_next[port]
                                && write_queued_instance_next[port] == tag[source].instance_id;
  end

  for (genvar port = 0; port < 3; port++) begin : g_read
    logic [5:0] total;
    logic [2:0] active_updated;
    logic [2:0] queued_from_active;
    logic [2:0] queued_active_updated;
    logic [2:0] queued_queued_updated;

    assign total = read_elements_q[port] + {5'd0, port == 2 && read_extra_q[port]};
    assign read_retire[port] = read_active_q[port]
                               && (port == 2 ? loaded_q[port] == total : transferred_q[port] == total);
    assign read_take_up[port] = read_retire[port] || !read_active_q[port];

    // Pointer moves when a writer retires: active becomes complete, queued becomes active.
    for (genvar source = 0; source < 3; source++) begin : g_pointer
      logic retiring;
      logic queued_retiring;

      assign retiring = write_retire[pointer_port_q[port][source]];
      assign queued_retiring = write_retire[queued_pointer_port_q[port][source]];
      assign active_updated[source] = retiring ? pointer_queued_q[port][source] : pointer_active_q[port][source];
      assign queued_from_active[source] = retiring ? 1'b0 : pointer_queued_q[port][source];
      assign queued_active_updated[source] = queued_retiring ? queued_pointer_queued_q[port][source]
                                                             : queued_pointer_active_q[port][source];
      assign queued_queued_updated[source] = queued_retiring ? 1'b0 : queued_pointer_queued_q[port][source];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_active_q[port] <= 1'b0;
        read_queued_q[port] <= 1'b0;
        pointer_active_q[port] <= '0;
        pointer_queued_q[port] <= '0;
        queued_pointer_active_q[port] <= '0;
        queued_pointer_queued_q[port] <= '0;
        start_q[port] <= '0;
        queued_start_q[port] <= '0;
      end else begin
        queued_start_q[port] <= queued_start_q[port] - {2'd0, queued_start_q[port] != '0};
        queued_pointer_active_q[port] <= queued_active_updated;
        queued_pointer_queued_q[port] <= queued_queued_updated;
        if (read_take_up[port]) begin
          read_active_q[port] <= read_queued_q[port] || read_new[port];
          read_queued_q[port] <= read_queued_q[port] && read_new[port];
          if (read_queued_q[port]) begin
            start_q[port] <= queued_start_q[port] - {2'd0, queued_start_q[port] != '0};
            pointer_active_q[port] <= queued_active_updated;
            pointer_queued_q[port] <= queued_queued_updated;
          end else begin
            start_q[port] <= 3'd7;
            pointer_active_q[port] <= new_active;
            pointer_queued_q[port] <= new_queued;
          end
          if (read_queued_q[port] && read_new[port]) begin
            queued_start_q[port] <= 3'd7;
            queued_pointer_active_q[port] <= new_active;
            queued_pointer_queued_q[port] <= new_queued;
          end
        end else begin
          start_q[port] <= start_q[port] - {2'd0, start_q[port] != '0};
          pointer_active_q[port] <= active_updated;
          pointer_queued_q[port] <= queued_from_active;
          if (!read_queued_q[port] && read_new[port]) begin
            read_queued_q[port] <= 1'b1;
            queued_start_q[port] <= 3'd7;
            queued_pointer_active_q[port] <= new_active;
            queued_pointer_queued_q[port] <= new_queued;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (read_take_up[port]) begin
        read_elements_q[port] <= read_queued_q[port] ? read_queued_elements_q[port] : uop.count;
        read_extra_q[port] <= read_queued_q[port] ? read_queued_extra_q[port] : new_extra;
        for (int source = 0; source < 3; source++) begin
          source_q[port][source] <= read_queued_q[port] ? queued_source_q[port][source] : new_source[source];
          pointer_port_q[port][source] <= read_queued_q[port] ? queued_pointer_port_q[port][source]
                                                              : tag[source].port;
        end
      end
      if (read_new[port] && (read_queued_q[port] || !read_take_up[port])) begin
        read_queued_elements_q[port] <= uop.count;
        read_queued_extra_q[port] <= new_extra;
        for (int source = 0; source < 3; source++) begin
          queued_source_q[port][source] <= new_source[source];
          queued_pointer_port_q[port][source] <= tag[source].port;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || read_take_up[port]) begin
        loaded_q[port] <= '0;
        transferred_q[port] <= '0;
      end else begin
        loaded_q[port] <= loaded_q[port] + {5'd0, port_load[port]};
        transferred_q[port] <= transferred_q[port] + (port < 2 ? {5'd0, port_transfer[port < 2 ? port : 0]} : 6'd0);
      end
    end
  end

  // PORT LOAD PERMISSION
  assign start_count = start_q;
  assign allow[0] = read_active_q[0] && start_q[0] == '0 && loaded_q[0] < read_elements_q[0];
  assign allow[1] = read_active_q[1] && start_q[1] == '0 && loaded_q[1] < read_elements_q[1];
  assign allow[2] = read_active_q[2] && start_q[2] == '0 && credits_q != '0
                    && loaded_q[2] < read_elements_q[2] + {5'd0, read_extra_q[2]};
  assign store_zero = loaded_q[2] >= read_elements_q[2];

  // STORE CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 4'(ST_CREDITS);
    end else begin
      credits_q <= credits_q - {3'd0, port_load[2]} + {3'd0, spine_st_credit};
    end
  end

  // WRITER STATE BY PORT
  logic [5:0] writer_elements [4];
  logic [5:0] writer_queued_elements [4];
  logic [3:0] writer_committed [4];
  logic [5:0] writer_produced [4];

  for (genvar port = 0; port < 3; port++) begin : g_writer
    assign writer_elements[port] = write_elements_q[port];
    assign writer_queued_elements[port] = write_queued_elements_q[port];
    assign writer_committed[port] = committed_q[port];
    assign writer_produced[port] = received[port] - {5'd0, result_valid[port]};
  end

  assign writer_elements[3] = '0;
  assign writer_queued_elements[3] = '0;
  assign writer_committed[3] = '0;
  assign writer_produced[3] = '0;

  // STREAM VIEW
  for (genvar stream = 0; stream < 6; stream++) begin : g_stream
    localparam int PORT = PORT_OF[stream];
    localparam int SOURCE = SOURCE_OF[stream];
    logic [1:0] writer;

    assign writer = pointer_port_q[PORT][SOURCE];
    assign stream_activate[stream] = read_take_up[PORT] && (read_queued_q[PORT] || read_new[PORT]);
    assign stream_active[stream] = read_active_q[PORT];
    assign stream_count[stream] = read_elements_q[PORT];
    assign stream_register[stream] = source_q[PORT][SOURCE];
    assign stream_writer_active[stream] = pointer_active_q[PORT][SOURCE];
    assign stream_writer_queued[stream] = pointer_queued_q[PORT][SOURCE];
    assign stream_writer_port[stream] = writer;
    assign stream_writer_count[stream] = pointer_queued_q[PORT][SOURCE] ? writer_queued_elements[writer]
                                                                         : writer_elements[writer];
    assign stream_writer_committed[stream] = writer_committed[writer];
    assign stream_writer_produced[stream] = writer_produced[writer];
  end

  // COMPLETION
  logic [5:0] done_q;
  logic       credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= '0;
      credit_q <= 1'b0;
    end else begin
      done_q[DONE_FMA_OP] <= read_retire[0];
      done_q[DONE_ALU_OP] <= read_retire[1];
      done_q[DONE_STORE] <= read_retire[2];
      done_q[DONE_FMA_RES] <= write_retire[0];
      done_q[DONE_ALU_RES] <= write_retire[1];
      done_q[DONE_LOAD] <= write_retire[2];
      credit_q <= load_pop;
    end
  end

  assign spine_done = done_q & {6{rst_n}};
  assign spine_ld_credit = credit_q && rst_n;

endmodule
