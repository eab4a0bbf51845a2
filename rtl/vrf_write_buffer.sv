// Result port register and two group buffers of one write port.
module vrf_write_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         accept,          // result taken into the result port register
  input  logic [63:0]  accept_data,
  input  logic [5:0]   element_count,   // elements of the active instruction
  input  logic         clear,           // active instruction retires
  input  logic         slot,            // this port's write cycle
  output logic [5:0]   received,
  output logic         result_valid,
  output logic [4:0]   result_index,
  output logic [63:0]  result_data,
  output logic         room,
  output logic         empty,
  output logic         write_valid,
  output logic [2:0]   write_group,
  output logic [3:0]   write_columns,
  output logic [255:0] write_data
);

  logic [5:0]   received_q;
  logic         result_valid_q;
  logic [4:0]   result_index_q;
  logic [63:0]  result_data_q;
  logic [255:0] group_data_q [2];
  logic [3:0]   group_mask_q [2];
  logic [2:0]   group_index_q [2];
  logic [1:0]   group_last_q;
  logic         oldest_q;
  logic [3:0]   held_q;
  logic         group_ready;
  logic         go;
  logic [2:0]   written;
  logic         entering;
  logic [5:0]   next_index;

  // RESULT PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received_q <= '0;
      result_valid_q <= 1'b0;
    end else begin
      received_q <= clear ? 6'd0 : received_q + {5'd0, accept};
      result_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      result_index_q <= received_q[4:0];
      result_data_q <= accept_data;
    end
  end

  // GROUP BUFFERS
  assign entering = result_valid_q;
  assign next_index = {1'b0, result_index_q} + 6'd1;
  assign group_ready = group_mask_q[oldest_q] == 4'hf || group_last_q[oldest_q];
  assign go = slot && group_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_mask_q[0] <= '0;
      group_mask_q[1] <= '0;
      group_last_q <= '0;
      oldest_q <= 1'b0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (go && oldest_q == buffer[0]) begin
          group_mask_q[buffer] <= '0;
          group_last_q[buffer] <= 1'b0;
        end else if (entering && result_index_q[2] == buffer[0]) begin
          group_mask_q[buffer][result_index_q[1:0]] <= 1'b1;
          group_last_q[buffer] <= next_index == element_count;
        end
      end
      // Group 0 of the next instruction goes to buffer 0, so the oldest buffer restarts there.
      if (clear) begin
        oldest_q <= 1'b0;
      end else if (go) begin
        oldest_q <= ~oldest_q;
      end
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic take;

    assign take = entering && result_index_q[2] == buffer[0];

    always_ff @(posedge clk) begin
      if (take) begin
        group_index_q[buffer] <= result_index_q[4:2];
      end
    end

    for (genvar column = 0; column < 4; column++) begin : g_column
      always_ff @(posedge clk) begin
        if (take && result_index_q[1:0] == column[1:0]) begin
          group_data_q[buffer][64*column +: 64] <= result_data_q;
        end
      end
    end
  end

  // OCCUPANCY
  assign written = go ? 3'(group_mask_q[oldest_q][0]) + 3'(group_mask_q[oldest_q][1])
                        + 3'(group_mask_q[oldest_q][2]) + 3'(group_mask_q[oldest_q][3]) : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
    end else begin
      held_q <= held_q + {3'd0, entering} - {1'b0, written};
    end
  end

  // A group written on this edge frees its space in time for the result taken on the same edge.
  assign room = ({1'b0, held_q} + {4'd0, result_valid_q}) < (go ? 5'd12 : 5'd8);
  assign empty = held_q == '0 && !result_valid_q;

  // OUTPUTS
  assign received = received_q;
  assign result_valid = result_valid_q;
  assign result_index = result_index_q;
  assign result_data = result_data_q;
  assign write_valid = go;
  assign write_group = group_index_q[oldest_q];
  assign write_columns = group_mask_q[oldest_q];
  assign write_data = group_data_q[oldest_q];

endmodule
