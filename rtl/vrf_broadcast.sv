// Micro-op pipeline from the issue register to the eight lanes, and completion pulses back.
module vrf_broadcast
  import vrf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // ISSUE REGISTER
  input  logic                                 issue_valid,
  input  logic [LANE_UOP_W-7:0]                issue_common,   // lane micro-op without count
  input  logic [LANES-1:0][5:0]                issue_count,

  // LANES
  output logic [LANES-1:0]                     spine_uop_valid,
  output logic [LANES-1:0][LANE_UOP_W-1:0]     spine_uop_data,
  input  logic [LANES-1:0][DONE_W-1:0]         spine_done,

  // COMPLETION
  output logic [LANES-1:0][DONE_W-1:0]         done
);

  localparam int PAIRS = LANES / 2;
  localparam int COUNT_LSB = 26;
  localparam int COUNT_W = 6;
  localparam int COMMON_W = LANE_UOP_W - COUNT_W;

  logic [PAIRS-1:0]                   stage_1_valid;
  logic [PAIRS-1:0][COMMON_W-1:0]     stage_1_common;
  logic [PAIRS-1:0][1:0][COUNT_W-1:0] stage_1_count;
  logic [PAIRS-1:0]                   stage_2_valid;
  logic [PAIRS-1:0][COMMON_W-1:0]     stage_2_common;
  logic [PAIRS-1:0][1:0][COUNT_W-1:0] stage_2_count;

  logic [LANES-1:0][DONE_W-1:0] done_pair;
  logic [LANES-1:0][DONE_W-1:0] done_top;

  // MICRO-OP STAGES
  // Every pair has its own two stages. For pairs 1 and 2 the first stage is padding that keeps the
  // arrival edge equal to that of pairs 3 and 4, so synthesis must not merge the copies.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_1_valid[pair] <= 1'b0;
        stage_2_valid[pair] <= 1'b0;
      end else begin
        stage_1_valid[pair] <= issue_valid;
        stage_2_valid[pair] <= stage_1_valid[pair];
      end
    end

    always_ff @(posedge clk) begin
      if (issue_valid) begin
        stage_1_common[pair] <= issue_common;
        stage_1_count[pair][0] <= issue_count[2*pair];
        stage_1_count[pair][1] <= issue_count[2*pair+1];
      end
      if (stage_1_valid[pair]) begin
        stage_2_common[pair] <= stage_1_common[pair];
        stage_2_count[pair] <= stage_1_count[pair];
      end
    end

    for (genvar side = 0; side < 2; side++) begin : g_side
      assign spine_uop_valid[2*pair+side] = stage_2_valid[pair] & rst_n;
      assign spine_uop_data[2*pair+side] = {stage_2_common[pair][COMMON_W-1:COUNT_LSB],
                                            stage_2_count[pair][side],
                                            stage_2_common[pair][COUNT_LSB-1:0]};
    end
  end

  // COMPLETION STAGES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pair <= '0;
      done_top <= '0;
    end else begin
      done_pair <= spine_done;
      done_top <= done_pair;
    end
  end

  assign done = done_top;

endmodule
