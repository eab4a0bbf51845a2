// Two-stage synchronizer for one bit.
module vrf_sync (
  input  logic clk,
  input  logic in,
  output logic out
);

  logic stage_1;
  logic stage_2;

  // No reset, so the output follows the source through a reset of this domain.
  always_ff @(posedge clk) begin
    stage_1 <= in;
    stage_2 <= stage_1;
  end

  assign out = stage_2;

endmodule
