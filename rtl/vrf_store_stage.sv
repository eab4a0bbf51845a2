// Store data path from the eight lanes to the top edge, with the lanes' store credits.
module vrf_store_stage
  import vrf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // TOP EDGE
  output logic                          st_valid,
  input  logic                          st_ready,
  output logic [LANES*ELEM_W-1:0]       st_data,
  output logic                          st_taken,

  // LANES
  input  logic [LANES-1:0]              spine_st_valid,
  input  logic [LANES-1:0][ELEM_W-1:0]  spine_st_data,
  output logic [LANES-1:0]              spine_st_credit
);

  localparam int PAIRS = LANES / 2;
  localparam int INDEX_W = $clog2(ST_CREDITS);
  localparam int COUNT_W = $clog2(ST_CREDITS + 1);

  logic [LANES-1:0]                     pair_valid;
  logic [LANES-1:0][ELEM_W-1:0]         pair_data;
  logic [LANES-1:0]                     top_valid;
  logic [LANES-1:0][ELEM_W-1:0]         top_data;

  logic [ELEM_W-1:0]                    buffer [LANES][ST_CREDITS];
  logic [LANES-1:0][INDEX_W-1:0]        write_index;
  logic [LANES-1:0][INDEX_W-1:0]        read_index;
  logic [LANES-1:0][COUNT_W-1:0]        count;
  logic [LANES-1:0]                     filled_if_pop;
  logic [LANES-1:0]                     filled_if_kept;
  logic [LANES-1:0]                     filled_q;      // every lane holds an entry, one copy a lane
  logic [LANES-1:0]                     output_held_q; // copies of output_valid
  logic [LANES-1:0]                     lane_pop;
  logic                                 pop;

  logic                                 output_valid;
  logic [LANES-1:0][ELEM_W-1:0]         output_data;

  logic                                 credit_q;
  logic [PAIRS-1:0]                     credit_stage_1;
  logic [PAIRS-1:0]                     credit_stage_2;

  // STAGES FROM THE LANES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= '0;
      top_valid <= '0;
    end else begin
      pair_valid <= spine_st_valid;
      top_valid <= pair_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (spine_st_valid[lane]) begin
        pair_data[lane] <= spine_st_data[lane];
      end
      if (pair_valid[lane]) begin
        top_data[lane] <= pair_data[lane];
      end
    end

    // STORE BUFFER
    // A lane sends only against credits, so its buffer never overflows.
    always_ff @(posedge clk) begin
      if (top_valid[lane]) begin
        buffer[lane][write_index[lane]] <= top_data[lane];
      end
    end

    // The late st_ready reaches pop, so pop only selects between values formed from registers.
    logic [INDEX_W-1:0] read_index_next;
    logic [COUNT_W-1:0] count_kept;
    logic [COUNT_W-1:0] count_popped;

    assign read_index_next = (read_index[lane] == INDEX_W'(ST_CREDITS - 1)) ? '0 : read_index[lane] + 1'b1;
    assign count_kept = count[lane] + COUNT_W'(top_valid[lane]);
    assign count_popped = count_kept - COUNT_W'(1);
    assign filled_if_pop[lane] = count_kept > COUNT_W'(1);
    assign filled_if_kept[lane] = count_kept != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_index[lane] <= '0;
        read_index[lane] <= '0;
        count[lane] <= '0;
      end else begin
        if (top_valid[lane]) begin
          write_index[lane] <= (write_index[lane] == INDEX_W'(ST_CREDITS - 1)) ? '0
                               : write_index[lane] + 1'b1;
        end
        if (lane_pop[lane]) begin
          read_index[lane] <= read_index_next;
          count[lane] <= count_popped;
        end else begin
          count[lane] <= count_kept;
        end
      end
    end

    // Selected by compare, so the read stays in range for any ST_CREDITS.
    logic [ELEM_W-1:0] head;

    always_comb begin
      head = buffer[lane][0];
      for (int entry = 1; entry < ST_CREDITS; entry++) begin
        if (read_index[lane] == INDEX_W'(entry)) begin
          head = buffer[lane][entry];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (lane_pop[lane]) begin
        output_data[lane] <= head;
      end
    end

    // Each lane decides the pop from its own copies, so st_ready drives eight small loads. Every
    // copy pops on the same edge, so one lane's pop selects the flag for all of them.
    assign lane_pop[lane] = filled_q[lane] & (~output_held_q[lane] | st_ready);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filled_q[lane] <= 1'b0;
        output_held_q[lane] <= 1'b0;
      end else begin
        filled_q[lane] <= lane_pop[lane] ? &filled_if_pop : &filled_if_kept;
        output_held_q[lane] <= lane_pop[lane] | (output_held_q[lane] & ~st_ready);
      end
    end
  end

  // OUTPUT REGISTER
  assign pop = lane_pop[0];
  assign st_taken = st_valid & st_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else if (pop) begin
      output_valid <= 1'b1;
    end else if (st_ready) begin
      output_valid <= 1'b0;
    end
  end

  assign st_valid = output_valid & rst_n;
  assign st_data = output_data;

  // CREDITS TO THE LANES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credit_stage_1 <= '0;
      credit_stage_2 <= '0;
    end else begin
      credit_q <= pop;
      credit_stage_1 <= {PAIRS{credit_q}};
      credit_stage_2 <= credit_stage_1;
    end
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    assign spine_st_credit[2*pair] = credit_stage_2[pair] & rst_n;
    assign spine_st_credit[2*pair+1] = credit_stage_2[pair] & rst_n;
  end

endmodule
