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

  logic [ELEM_W-1:0]                    buffer [LANES][ST_CREDITS];
  logic [LANES-1:0][INDEX_W-1:0]        write_index;
  logic [LANES-1:0][COUNT_W-1:0]        count;
  logic [LANES-1:0]                     filled_if_pop;
  logic [LANES-1:0]                     filled_if_kept;
  logic [LANES-1:0]                     filled_q;      // every lane holds an entry, one copy a lane
  logic [LANES-1:0]                     lane_pop;
  logic [LANES-1:0][ST_CREDITS-1:0]     next_select;   // one-hot entry after the head
  logic [LANES-1:0][ELEM_W-1:0]         next_entry;
  logic [LANES-1:0][ELEM_W-1:0]         head;          // copy of the head entry
  logic                                 pop;

  logic                                 output_valid;
  logic [LANES-1:0][ELEM_W-1:0]         output_data;
  logic                                 skid_valid;
  logic [LANES-1:0][ELEM_W-1:0]         skid_data;
  logic                                 output_load;

  logic                                 credit_q;
  logic [PAIRS-1:0]                     credit_stage_1;
  logic [PAIRS-1:0]                     credit_stage_2;

  // STAGE AT THE PAIR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= '0;
    end else begin
      pair_valid <= spine_st_valid;
    end
  end

  // The buffers sit at their pairs, and their head registers climb the spine to the output stage
  // in the cycle that they are popped.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (spine_st_valid[lane]) begin
        pair_data[lane] <= spine_st_data[lane];
      end
    end

    // STORE BUFFER
    // A lane sends only against credits, so its buffer never overflows.
    always_ff @(posedge clk) begin
      if (pair_valid[lane]) begin
        buffer[lane][write_index[lane]] <= pair_data[lane];
      end
    end

    logic [COUNT_W-1:0] count_kept;
    logic [COUNT_W-1:0] count_popped;

    assign count_kept = count[lane] + COUNT_W'(pair_valid[lane]);
    assign count_popped = count_kept - COUNT_W'(1);
    assign filled_if_pop[lane] = count_kept > COUNT_W'(1);
    assign filled_if_kept[lane] = count_kept != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_index[lane] <= '0;
        count[lane] <= '0;
      end else begin
        if (pair_valid[lane]) begin
          write_index[lane] <= (write_index[lane] == INDEX_W'(ST_CREDITS - 1)) ? '0
                               : write_index[lane] + 1'b1;
        end
        if (lane_pop[lane]) begin
          count[lane] <= count_popped;
        end else begin
          count[lane] <= count_kept;
        end
      end
    end

    // HEAD REGISTER
    // The head entry is kept in a register of its own, so that the climb to the output stage starts
    // from a flop. A pop loads the entry after the head, which is either stored or arriving now.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_select[lane] <= ST_CREDITS'(2);
      end else if (lane_pop[lane]) begin
        next_select[lane] <= {next_select[lane][ST_CREDITS-2:0], next_select[lane][ST_CREDITS-1]};
      end
    end

    always_comb begin
      next_entry[lane] = '0;
      for (int entry = 0; entry < ST_CREDITS; entry++) begin
        if (next_select[lane][entry]) begin
          next_entry[lane] = next_entry[lane] | buffer[lane][entry];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (lane_pop[lane]) begin
        head[lane] <= (count[lane] == COUNT_W'(1)) ? pair_data[lane] : next_entry[lane];
      end else if (count[lane] == '0 && pair_valid[lane]) begin
        head[lane] <= pair_data[lane];
      end
    end

    // Each lane decides the pop from its own copy of the filled flag and the skid register's flag,
    // both registers, so st_ready reaches no buffer. Every copy pops on the same edge.
    assign lane_pop[lane] = filled_q[lane] & ~skid_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filled_q[lane] <= 1'b0;
      end else begin
        filled_q[lane] <= lane_pop[lane] ? &filled_if_pop : &filled_if_kept;
      end
    end
  end

  // OUTPUT STAGE
  // An output register and a skid register under the st_* pins. The buffers pop whenever the skid
  // register is empty, so st_ready acts only here: a popped beat that finds the output register
  // held waits in the skid register, and the pops stop until it has moved on.
  assign pop = lane_pop[0];
  assign output_load = ~output_valid | st_ready;
  assign st_taken = st_valid & st_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= skid_valid | pop;
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      output_data <= skid_valid ? skid_data : head;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= head;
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
