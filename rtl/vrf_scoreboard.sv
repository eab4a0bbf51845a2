// Chaining scoreboard: holds, chain tags, instance numbers and completion counting.
module vrf_scoreboard
  import vrf_pkg::*;
#(
  parameter int HEAD_W = UOP_VL_LSB + 9 + UOP_TAG_W
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // LINK
  input  logic                          head_valid,
  input  logic [HEAD_W-1:0]             head_data,      // unit to vl, then tag
  output logic                          head_take,

  // ISSUE REGISTER
  output logic                          issue_valid,
  output logic [LANE_UOP_W-7:0]         issue_common,   // lane micro-op without count
  output logic [LANES-1:0][5:0]         issue_count,

  // COMPLETION
  input  logic [LANES-1:0][DONE_W-1:0]  done,

  // STATUS
  output logic                          held,
  output logic                          in_flight,
  output logic                          vl_error,
  output logic [UOP_TAG_W-1:0]          vl_error_tag
);

  localparam int STREAMS = DONE_W;
  localparam int WRITERS = 3;

  // Write streams in the order of their chain tag port numbers
  localparam int WRITE_STREAM [WRITERS] = '{DONE_FMA_RES, DONE_ALU_RES, DONE_LOAD};

  // HEAD FIELDS
  logic [1:0]           unit;
  logic [5:0]           vd;
  logic [5:0]           source [3];
  logic [8:0]           vl;
  logic [UOP_TAG_W-1:0] tag;
  logic [2:0]           reads;                  // sources the unit reads
  logic                 writes;
  logic [STREAMS-1:0]   uses;

  assign unit = head_data[UOP_UNIT_LSB +: 2];
  assign vd = head_data[UOP_VD_LSB +: 6];
  assign source[0] = head_data[UOP_VA_LSB +: 6];
  assign source[1] = head_data[UOP_VB_LSB +: 6];
  assign source[2] = head_data[UOP_VC_LSB +: 6];
  assign vl = head_data[UOP_VL_LSB +: 9];
  assign tag = head_data[UOP_VL_LSB + 9 +: UOP_TAG_W];

  always_comb begin
    reads = 3'b000;
    uses = '0;
    case (unit)
      UNIT_FMA: begin
        reads = 3'b111;
        uses[DONE_FMA_OP] = 1'b1;
        uses[DONE_FMA_RES] = 1'b1;
      end
      UNIT_ALU: begin
        reads = 3'b011;
        uses[DONE_ALU_OP] = 1'b1;
        uses[DONE_ALU_RES] = 1'b1;
      end
      UNIT_LOAD: begin
        uses[DONE_LOAD] = 1'b1;
      end
      default: begin
        reads = 3'b001;
        uses[DONE_STORE] = 1'b1;
      end
    endcase
  end

  assign writes = unit != UNIT_STORE;

  // IN-FLIGHT STATE
  // Slot 0 of a stream is its oldest instruction, and a slot is valid below the stream's count.
  logic [STREAMS-1:0][1:0]              count;
  logic [STREAMS-1:0][1:0]              slot_valid;
  logic [5:0]                           fma_source [2][3];
  logic [5:0]                           alu_source [2][2];
  logic [5:0]                           store_source [2];
  logic [5:0]                           writer_vd [WRITERS][2];
  logic [1:0]                           writer_instance [WRITERS][2];
  logic [1:0]                           next_instance [WRITERS];
  logic [STREAMS-1:0][LANES-1:0][1:0]   pending;
  logic [STREAMS-1:0]                   retire;
  logic [STREAMS-1:0]                   push;

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_valid
    assign slot_valid[stream][0] = count[stream] != 2'd0;
    assign slot_valid[stream][1] = count[stream] == 2'd2;
  end

  // HOLD RULES
  logic busy_port;
  logic write_after_write;
  logic write_after_read;

  always_comb begin
    busy_port = 1'b0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (uses[stream] && count[stream] == 2'd2) begin
        busy_port = 1'b1;
      end
    end
  end

  always_comb begin
    write_after_write = 1'b0;
    for (int writer = 0; writer < WRITERS; writer++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_valid[WRITE_STREAM[writer]][slot] && writer_vd[writer][slot] == vd) begin
          write_after_write = 1'b1;
        end
      end
    end
    write_after_write = write_after_write & writes;
  end

  always_comb begin
    write_after_read = 1'b0;
    for (int slot = 0; slot < 2; slot++) begin
      for (int index = 0; index < 3; index++) begin
        if (slot_valid[DONE_FMA_OP][slot] && fma_source[slot][index] == vd) begin
          write_after_read = 1'b1;
        end
      end
      for (int index = 0; index < 2; index++) begin
        if (slot_valid[DONE_ALU_OP][slot] && alu_source[slot][index] == vd) begin
          write_after_read = 1'b1;
        end
      end
      if (slot_valid[DONE_STORE][slot] && store_source[slot] == vd) begin
        write_after_read = 1'b1;
      end
    end
    write_after_read = write_after_read & writes;
  end

  assign held = head_valid & (busy_port | write_after_write | write_after_read);
  assign head_take = head_valid & ~held;
  assign push = uses & {STREAMS{head_take}};

  // CHAIN TAGS
  // Write after write holds keep one writer per register, so at most one slot matches a source.
  chain_tag_t chain [3];

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      chain[index] = '0;
      for (int writer = 0; writer < WRITERS; writer++) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (reads[index] && slot_valid[WRITE_STREAM[writer]][slot]
              && writer_vd[writer][slot] == source[index]) begin
            chain[index].chained = 1'b1;
            chain[index].port = chain[index].port | 2'(writer);
            chain[index].instance_id = chain[index].instance_id | writer_instance[writer][slot];
          end
        end
      end
    end
  end

  // LANE FIELDS
  logic       vl_over;
  logic [8:0] vl_limited;
  logic [5:0] quotient;
  logic [2:0] remainder;
  logic [5:0] beats;
  logic [1:0] dest_instance;

  assign vl_over = vl[8] & (vl[7:0] != 8'd0);
  assign vl_limited = vl_over ? 9'd256 : vl;
  assign quotient = vl_limited[8:3];
  assign remainder = vl_limited[2:0];
  assign beats = quotient + 6'(remainder != 3'd0);

  always_comb begin
    case (unit)
      UNIT_FMA: dest_instance = next_instance[WPORT_FMA];
      UNIT_ALU: dest_instance = next_instance[WPORT_ALU];
      UNIT_LOAD: dest_instance = next_instance[WPORT_LOAD];
      default: dest_instance = 2'd0;
    endcase
  end

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      vl_error <= 1'b0;
    end else begin
      issue_valid <= head_take;
      vl_error <= head_take & vl_over;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      issue_common <= {chain[2], chain[1], chain[0], dest_instance, beats,
                       source[2], source[1], source[0], vd, unit};
      vl_error_tag <= tag;
      for (int lane = 0; lane < LANES; lane++) begin
        issue_count[lane] <= quotient + 6'(3'(lane) < remainder);
      end
    end
  end

  // COMPLETION COUNTING
  // Pulses of each lane are counted until the stream's oldest instruction has finished in all
  // eight lanes. It retires in the cycle the last pulse arrives and takes one pulse from every lane.
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
    logic [LANES-1:0] lane_finished;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign lane_finished[lane] = pending[stream][lane] != 2'd0 || done[lane][stream];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pending[stream][lane] <= 2'd0;
        end else begin
          pending[stream][lane] <= pending[stream][lane] + 2'(done[lane][stream])
                                   - 2'(retire[stream]);
        end
      end
    end

    assign retire[stream] = &lane_finished;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[stream] <= 2'd0;
      end else begin
        count[stream] <= count[stream] + 2'(push[stream]) - 2'(retire[stream]);
      end
    end
  end

  assign in_flight = count != '0;

  // SLOT CONTENTS
  // A retire moves slot 1 down, and a push fills the first slot that is free after it.
  logic [STREAMS-1:0] push_slot;

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_push_slot
    assign push_slot[stream] = (count[stream] - 2'(retire[stream])) != 2'd0;
  end

  // When a retire empties a stream, a push in the same cycle fills slot 0 instead of the move.
  always_ff @(posedge clk) begin
    if (push[DONE_FMA_OP] && !push_slot[DONE_FMA_OP]) begin
      fma_source[0] <= source;
    end else if (retire[DONE_FMA_OP]) begin
      fma_source[0] <= fma_source[1];
    end
    if (push[DONE_FMA_OP] && push_slot[DONE_FMA_OP]) begin
      fma_source[1] <= source;
    end

    if (push[DONE_ALU_OP] && !push_slot[DONE_ALU_OP]) begin
      alu_source[0][0] <= source[0];
      alu_source[0][1] <= source[1];
    end else if (retire[DONE_ALU_OP]) begin
      alu_source[0] <= alu_source[1];
    end
    if (push[DONE_ALU_OP] && push_slot[DONE_ALU_OP]) begin
      alu_source[1][0] <= source[0];
      alu_source[1][1] <= source[1];
    end

    if (push[DONE_STORE] && !push_slot[DONE_STORE]) begin
      store_source[0] <= source[0];
    end else if (retire[DONE_STORE]) begin
      store_source[0] <= store_source[1];
    end
    if (push[DONE_STORE] && push_slot[DONE_STORE]) begin
      store_source[1] <= source[0];
    end
  end

  for (genvar writer = 0; writer < WRITERS; writer++) begin : g_writer
    localparam int STREAM = WRITE_STREAM[writer];

    always_ff @(posedge clk) begin
      if (push[STREAM] && !push_slot[STREAM]) begin
        writer_vd[writer][0] <= vd;
        writer_instance[writer][0] <= next_instance[writer];
      end else if (retire[STREAM]) begin
        writer_vd[writer][0] <= writer_vd[writer][1];
        writer_instance[writer][0] <= writer_instance[writer][1];
      end
      if (push[STREAM] && push_slot[STREAM]) begin
        writer_vd[writer][1] <= vd;
        writer_instance[writer][1] <= next_instance[writer];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_instance[writer] <= 2'd0;
      end else if (push[STREAM]) begin
        next_instance[writer] <= next_instance[writer] + 2'd1;
      end
    end
  end

endmodule
