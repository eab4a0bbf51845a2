// Operand collector of one read stream, a ring of elements filled by groups or single results.
module vrf_collector #(
  parameter int COLLECTOR_DEPTH = vrf_pkg::COLLECTOR_DEPTH_DEFAULT
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         group_write,
  input  logic [255:0] group_data,
  input  logic [1:0]   group_start,    // first element of the group that is kept
  input  logic [2:0]   group_count,    // elements kept, 1 to 4
  input  logic         single_write,
  input  logic [63:0]  single_data,
  input  logic         pop,
  output logic [3:0]   count,
  output logic [63:0]  head_data
);

  localparam int POINTER_W = 3;
  localparam logic [POINTER_W-1:0] LAST = POINTER_W'(COLLECTOR_DEPTH - 1);

  logic [63:0]          entry_q [COLLECTOR_DEPTH];
  logic [POINTER_W-1:0] write_pointer_q;
  logic [POINTER_W-1:0] read_pointer_q;
  logic [3:0]           count_q;
  logic [3:0]           write_count;

  // ENTRY WRITES
  for (genvar entry = 0; entry < COLLECTOR_DEPTH; entry++) begin : g_entry
    logic [POINTER_W:0] distance;
    logic [POINTER_W:0] offset;
    logic [1:0]         element;
    logic               write_this;

    assign distance = {1'b0, POINTER_W'(entry)} - {1'b0, write_pointer_q};
    assign offset = distance[POINTER_W] ? distance + (POINTER_W+1)'(COLLECTOR_DEPTH) : distance;
    assign element = group_start + offset[1:0];
    assign write_this = group_write ? (offset < {1'b0, group_count}) : (single_write && offset == '0);

    always_ff @(posedge clk) begin
      if (write_this) begin
        entry_q[entry] <= group_write ? group_data[64*element +: 64] : single_data;
      end
    end
  end

  // POINTERS
  assign write_count = group_write ? {1'b0, group_count} : {3'b000, single_write};

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer, input logic [3:0] step);
    logic [POINTER_W+1:0] sum;
    sum = {2'b00, pointer} + {1'b0, step};
    if (sum > {2'b00, LAST}) begin
      sum = sum - (POINTER_W+2)'(COLLECTOR_DEPTH);
    end
    return sum[POINTER_W-1:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      write_pointer_q <= advance(write_pointer_q, write_count);
      read_pointer_q <= advance(read_pointer_q, {3'b000, pop});
      count_q <= count_q + write_count - {3'b000, pop};
    end
  end

  assign count = count_q;
  assign head_data = entry_q[read_pointer_q];

endmodule
