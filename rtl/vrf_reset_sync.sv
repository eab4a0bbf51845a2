// Reset synchronizer with asynchronous assertion and release on the second clock edge.
module vrf_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage_1;
  logic stage_2;
  logic functional_mode;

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

  // SCAN BYPASS
  // Kit cells keep the pin path behind a gate that test_mode = 0 closes. Synthesis would otherwise
  // merge the mux into the reset logic, and timing would see the pin reach every reset.
  INVx1_ASAP7_75t_L u_mode_inverter (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_pin_n),
    .B1 (functional_mode),
    .B2 (stage_2),
    .Y  (rst_n)
  );

endmodule
