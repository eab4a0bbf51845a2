module vrf_store_sink (
  input  logic clk,
  input  logic rst_n,
  input  int   seed,
  input  int   stall,
  input  logic hold,
  input  logic st_valid,
  output logic st_ready
);

  import vrf_ref_model_pkg::*;

  logic [63:0] random_state = 64'h1;
  bit seeded = 0;

  initial st_ready = 1'b0;

  function automatic int draw();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return int'((random_state * 64'h2545f4914f6cdd1d) >> 40);
  endfunction

  always @(posedge rst_n) begin
    st_ready <= 1'b0;
  end

  always @(posedge clk) begin
    if (!seeded) begin
      random_state = mix({32'(seed), 32'h5702e}) | 64'h1;
      seeded = 1;
    end
    if (!rst_n) begin
      st_ready <= !hold;
    end else begin
      st_ready <= !hold && (draw() % 100) >= stall;
    end
  end

endmodule
