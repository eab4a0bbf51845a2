// One register bank of eight macros, four element columns by two rows.
module vrf_bank
  import vrf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read_request,
  input  logic [$clog2(BANK_WORDS)-1:0] read_word,
  output logic [255:0] read_data,
  input  logic         write_request,
  input  logic [$clog2(BANK_WORDS)-1:0] write_word,
  input  logic [3:0]   write_columns,
  input  logic [255:0] write_data
);

  localparam int ADDRESS_W = $clog2(MACRO_WORDS);

  logic [1:0]   row_read_q;       // row read on the next edge
  logic [ADDRESS_W-1:0] read_address_q;
  logic         read_row_q;       // row of the data now at the macro outputs
  logic [1:0]   row_write_q;      // row written on the next edge
  logic [3:0]   column_write_q;
  logic [ADDRESS_W-1:0] write_address_q;
  logic [255:0] write_data_q;
  logic [1:0]   read_clk;
  logic [1:0]   write_clk;
  logic [255:0] row_data [2];
  logic         macro_access;

  // READ REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_read_q <= '0;
    end else begin
      row_read_q[0] <= read_request & ~read_word[ADDRESS_W];
      row_read_q[1] <= read_request & read_word[ADDRESS_W];
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_address_q <= read_word[ADDRESS_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (row_read_q != 2'b00) begin
      read_row_q <= row_read_q[1];
    end
  end

  // WRITE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_write_q <= '0;
      column_write_q <= '0;
    end else begin
      row_write_q[0] <= write_request & ~write_word[ADDRESS_W];
      row_write_q[1] <= write_request & write_word[ADDRESS_W];
      column_write_q <= write_request ? write_columns : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      write_address_q <= write_word[ADDRESS_W-1:0];
      write_data_q <= write_data;
    end
  end

  // MACRO ACCESS
  // Shift opens the gates and fills the enable registers with scan data, and the enable registers
  // hold any value until the first reset edge. The enables are held low in both cases, so the
  // macro contents survive and no word is read and written on one edge.
  assign macro_access = rst_n & ~scan_en;

  // MACRO ROWS
  for (genvar row = 0; row < 2; row++) begin : g_row
    vrf_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (row_read_q[row]),
      .test_enable (scan_en),
      .gated_clk   (read_clk[row])
    );

    vrf_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (row_write_q[row]),
      .test_enable (scan_en),
      .gated_clk   (write_clk[row])
    );

    for (genvar column = 0; column < 4; column++) begin : g_column
      vrf_sram_128x64 u_sram (
        .read_clk      (read_clk[row]),
        .write_clk     (write_clk[row]),
        .read_enable   (row_read_q[row] & macro_access),
        .read_address  (read_address_q),
        .read_data     (row_data[row][64*column +: 64]),
        .write_enable  (row_write_q[row] & column_write_q[column] & macro_access),
        .write_address (write_address_q),
        .write_data    (write_data_q[64*column +: 64])
      );
    end
  end

  // ROW SELECT
  assign read_data = read_row_q ? row_data[1] : row_data[0];

endmodule
