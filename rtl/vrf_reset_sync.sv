// Reset synchronizer with asynchronous assertion and release on the second clock edge.
module vrf_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage_1;
  logic stage_2;

  // These are the only registers of the block with an asynchronous reset.
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // Scan drives the reset directly from the pin
  assign rst_n = test_mode ? rst_pin_n : stage_2;

endmodule
