// Load data path from the top edge to the eight lanes, with the lanes' load credits.
module vrf_load_stage
  import vrf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // TOP EDGE
  input  logic                          ld_valid,
  output logic                          ld_ready,
  input  logic [LANES*ELEM_W-1:0]       ld_data,
  output logic                          ld_taken,

  // LANES
  output logic [LANES-1:0]              spine_ld_valid,
  output logic [LANES-1:0][ELEM_W-1:0]  spine_ld_data,
  input  logic [LANES-1:0]              spine_ld_credit
);

  localparam int PAIRS = LANES / 2;
  localparam int CREDIT_W = $clog2(LD_CREDITS + 1);

  logic                                 input_valid;
  logic [LANES-1:0][ELEM_W-1:0]         input_data;
  logic [PAIRS-1:0]                     stage_1_valid;
  logic [PAIRS-1:0][1:0][ELEM_W-1:0]    stage_1_data;
  logic [PAIRS-1:0]                     stage_2_valid;
  logic [PAIRS-1:0][1:0][ELEM_W-1:0]    stage_2_data;

  logic [LANES-1:0]                     credit_pair;
  logic [LANES-1:0]                     credit_top;
  logic [LANES-1:0][CREDIT_W-1:0]       credit;
  logic [LANES-1:0][CREDIT_W-1:0]       credit_next;
  logic [LANES-1:0]                     credit_left;
  logic                                 ready_q;

  assign ld_taken = ld_valid & ld_ready;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ld_taken;
    end
  end

  // Loaded whenever ready is up, so the late ld_valid does not enable 512 flops. Data taken
  // without valid is never passed on.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      input_data <= ld_data;
    end
  end

  // STAGES TO THE PAIRS
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_1_valid[pair] <= 1'b0;
        stage_2_valid[pair] <= 1'b0;
      end else begin
        stage_1_valid[pair] <= input_valid;
        stage_2_valid[pair] <= stage_1_valid[pair];
      end
    end

    always_ff @(posedge clk) begin
      if (input_valid) begin
        stage_1_data[pair][0] <= input_data[2*pair];
        stage_1_data[pair][1] <= input_data[2*pair+1];
      end
      if (stage_1_valid[pair]) begin
        stage_2_data[pair] <= stage_1_data[pair];
      end
    end

    for (genvar side = 0; side < 2; side++) begin : g_side
      assign spine_ld_valid[2*pair+side] = stage_2_valid[pair] & rst_n;
      assign spine_ld_data[2*pair+side] = stage_2_data[pair][side];
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pair <= '0;
      credit_top <= '0;
    end else begin
      credit_pair <= spine_ld_credit;
      credit_top <= credit_pair;
    end
  end

  // CREDIT COUNTERS
  // Ready takes a transfer as certain whenever ready is up, which keeps ld_valid off the ready
  // path. It costs a cycle only when a lane is down to its last credit.
  // Both outcomes are formed from registers, and the late ld_valid only selects one of them.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_credit
    logic [CREDIT_W-1:0] credit_kept;
    logic [CREDIT_W-1:0] credit_spent;

    assign credit_kept = credit[lane] + CREDIT_W'(credit_top[lane]);
    assign credit_spent = credit_kept - CREDIT_W'(1);
    assign credit_next[lane] = ld_taken ? credit_spent : credit_kept;
    assign credit_left[lane] = credit_kept > CREDIT_W'(ready_q);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[lane] <= CREDIT_W'(LD_CREDITS);
      end else begin
        credit[lane] <= credit_next[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= &credit_left;
    end
  end

  assign ld_ready = ready_q & rst_n;

endmodule
