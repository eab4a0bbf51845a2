// Load entries waiting for their LOAD, one for each credit the spine holds.
module vrf_lane_load_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        pop,
  output logic        ready,          // an entry is waiting
  output logic [63:0] head_data
);

  localparam int ENTRIES = vrf_pkg::LD_CREDITS;
  localparam int POINTER_W = $clog2(ENTRIES);

  logic [63:0]          entry_q [ENTRIES];
  logic [POINTER_W-1:0] write_pointer_q;
  logic [POINTER_W-1:0] read_pointer_q;
  logic [POINTER_W:0]   count_q;

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer, input logic step);
    if (!step) begin
      return pointer;
    end
    return pointer == POINTER_W'(ENTRIES - 1) ? '0 : pointer + POINTER_W'(1);
  endfunction

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_pointer_q] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      write_pointer_q <= advance(write_pointer_q, push);
      read_pointer_q <= advance(read_pointer_q, pop);
      count_q <= count_q + (POINTER_W+1)'(push) - (POINTER_W+1)'(pop);
    end
  end

  assign ready = count_q != '0;

  // HEAD SELECT
  // The queue is not a power of two deep, so the head is selected by compare to stay in range.
  always_comb begin
    head_data = entry_q[0];
    for (int entry = 1; entry < ENTRIES; entry++) begin
      if (read_pointer_q == POINTER_W'(entry)) begin
        head_data = entry_q[entry];
      end
    end
  end

endmodule
