// Bypass compare and select, and the six operand port registers.
module vrf_bypass #(
  parameter int COLLECTOR_DEPTH = vrf_pkg::COLLECTOR_DEPTH_DEFAULT
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  result_valid,
  input  logic [4:0]  result_index [3],
  input  logic [5:0]  result_register [3],
  input  logic [63:0] result_data [3],
  input  logic [5:0]  bypass_enable,
  input  logic [5:0]  source_register [6],
  input  logic [5:0]  next_index [6],
  input  logic [1:0]  writer_port [6],
  input  logic [3:0]  collector_count [6],
  input  logic [63:0] head_data [6],
  input  logic [2:0]  allow,           // FMA, ALU and store port may load
  input  logic        store_zero,      // the next store entry carries no element
  input  logic        fma_op_ready,
  input  logic        alu_op_ready,
  output logic [5:0]  take,            // bypassed element taken this cycle
  output logic [5:0]  single_write,    // bypassed element goes to the collector
  output logic [63:0] bypass_data [6],
  output logic [5:0]  lose,
  output logic [5:0]  pop,
  output logic [2:0]  port_load,
  output logic [1:0]  port_transfer,   // FMA and ALU operand transfers
  output logic        fma_op_valid,
  output logic [63:0] fma_op_a,
  output logic [63:0] fma_op_b,
  output logic [63:0] fma_op_c,
  output logic        alu_op_valid,
  output logic [63:0] alu_op_a,
  output logic [63:0] alu_op_b,
  output logic        spine_st_valid,
  output logic [63:0] spine_st_data
);

  localparam int PORT_OF [6] = '{0, 0, 0, 1, 1, 2};

  logic [5:0]  match;
  logic [5:0]  buffered;
  logic [5:0]  available;
  logic [63:0] operand [6];
  logic [1:0]  port_free;
  logic        fma_valid_q;
  logic        alu_valid_q;
  logic        store_valid_q;
  logic [63:0] operand_q [6];

  // RESULT PORT REGISTERS BY WRITER PORT
  logic [3:0]  writer_valid;
  logic [4:0]  writer_index [4];
  logic [5:0]  writer_register [4];
  logic [63:0] writer_data [4];

  for (genvar port = 0; port < 3; port++) begin : g_writer
    assign writer_valid[port] = result_valid[port];
    assign writer_index[port] = result_index[port];
    assign writer_register[port] = result_register[port];
    assign writer_data[port] = result_data[port];
  end

  assign writer_valid[3] = 1'b0;
  assign writer_index[3] = '0;
  assign writer_register[3] = '0;
  assign writer_data[3] = '0;

  // COMPARE AND SELECT
  for (genvar source = 0; source < 6; source++) begin : g_source
    logic [1:0] port;

    assign port = writer_port[source];
    assign match[source] = bypass_enable[source] && writer_valid[port]
                           && writer_register[port] == source_register[source]
                           && {1'b0, writer_index[port]} == next_index[source];
    assign bypass_data[source] = writer_data[port];
    assign buffered[source] = collector_count[source] != '0;
    assign available[source] = buffered[source] | match[source];
    assign operand[source] = buffered[source] ? head_data[source] : bypass_data[source];
  end

  // PORT LOADS
  assign port_free[0] = !fma_valid_q || fma_op_ready;
  assign port_free[1] = !alu_valid_q || alu_op_ready;
  assign port_load[0] = allow[0] && port_free[0] && available[0] && available[1] && available[2];
  assign port_load[1] = allow[1] && port_free[1] && available[3] && available[4];
  assign port_load[2] = allow[2] && (store_zero || available[5]);

  for (genvar source = 0; source < 6; source++) begin : g_take
    logic to_port;
    logic loading;

    assign loading = port_load[PORT_OF[source]] && !(source == 5 && store_zero);
    assign to_port = loading && !buffered[source];
    assign pop[source] = loading && buffered[source];
    assign single_write[source] = match[source] && !to_port
                                  && collector_count[source] != 4'(COLLECTOR_DEPTH);
    assign take[source] = to_port || single_write[source];
    assign lose[source] = match[source] && !take[source];
  end

  // OPERAND PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fma_valid_q <= 1'b0;
      alu_valid_q <= 1'b0;
      store_valid_q <= 1'b0;
    end else begin
      fma_valid_q <= port_load[0] || (fma_valid_q && !fma_op_ready);
      alu_valid_q <= port_load[1] || (alu_valid_q && !alu_op_ready);
      store_valid_q <= port_load[2];
    end
  end

  for (genvar source = 0; source < 5; source++) begin : g_operand
    always_ff @(posedge clk) begin
      if (port_load[PORT_OF[source]]) begin
        operand_q[source] <= operand[source];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_load[2]) begin
      operand_q[5] <= store_zero ? 64'd0 : operand[5];
    end
  end

  // PORT OUTPUTS
  assign fma_op_valid = fma_valid_q && rst_n;
  assign alu_op_valid = alu_valid_q && rst_n;
  assign spine_st_valid = store_valid_q && rst_n;
  assign port_transfer[0] = fma_op_valid && fma_op_ready;
  assign port_transfer[1] = alu_op_valid && alu_op_ready;
  assign fma_op_a = operand_q[0];
  assign fma_op_b = operand_q[1];
  assign fma_op_c = operand_q[2];
  assign alu_op_a = operand_q[3];
  assign alu_op_b = operand_q[4];
  assign spine_st_data = operand_q[5];

endmodule
