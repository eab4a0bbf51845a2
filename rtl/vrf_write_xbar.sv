// Write crossbar from the three write buffers to the two banks.
module vrf_write_xbar (
  input  logic [2:0]   write_valid,
  input  logic [5:0]   write_register [3],
  input  logic [2:0]   write_group [3],
  input  logic [3:0]   write_columns [3],
  input  logic [255:0] write_data [3],
  output logic [1:0]   bank_write,
  output logic [7:0]   bank_word,
  output logic [3:0]   bank_columns,
  output logic [255:0] bank_data
);

  // Write ports have their own frame cycles, so at most one is valid and the select is an OR.
  always_comb begin
    bank_write = 2'b00;
    bank_word = '0;
    bank_columns = '0;
    bank_data = '0;
    for (int port = 0; port < 3; port++) begin
      if (write_valid[port]) begin
        bank_write[write_group[port][0]] = 1'b1;
        bank_word = bank_word | {write_register[port], write_group[port][2:1]};
        bank_columns = bank_columns | write_columns[port];
        bank_data = bank_data | write_data[port];
      end
    end
  end

endmodule
