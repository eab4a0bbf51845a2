// Simulation model of the 128x64 two-port register file macro, with the pins of its LEF and Liberty.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:127];
  logic [6:0] write_addr_q;
  logic write_done_q;
  realtime write_time_q;
  logic [6:0] read_addr_q;
  logic read_done_q;
  realtime read_time_q;
  realtime read_before_q;       // read clock edge before the last one
  realtime read_drop_time;      // last fall of ren_in
  logic read_seen_q = 1'b0;
  logic [63:0] read_data_q;
  logic collision;
  logic collision_q;

  // WRITE PORT
  always @(posedge wclk) begin
    write_done_q <= wen_in;
    write_addr_q <= waddr_in;
    write_time_q <= $realtime;
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    read_done_q <= ren_in;
    read_addr_q <= raddr_in;
    read_before_q <= read_time_q;
    read_time_q <= $realtime;
    if (ren_in) begin
      read_data_q <= mem[raddr_in];
      read_seen_q <= 1'b1;
    end
  end

  // Both ports have settled by the falling edge, so a read and a write of one word on the same
  // edge are found here in any order of evaluation. The macro gives no defined data then.
  // A simulation may start every variable at random or at all ones, and the clock can fall at
  // time 0, so only an edge stamp from before the falling edge counts.
  always @(negedge rclk) begin
    collision = read_done_q && write_done_q && read_time_q == write_time_q
                && read_time_q < $realtime && read_addr_q == write_addr_q;
    collision_q <= collision;
    if (collision) begin
      $error("fakeregfile_128x64 %m: word %0d read and written on one edge", read_addr_q);
    end
  end

  // READ CLOCK GATE
  // The lane gates a row's read clock with the enable behind ren_in, so a read clock edge with
  // ren_in low is an error. A reset or scan_en that drops ren_in between edges lets one edge
  // through, since the gate has latched the enable by then. In shift both gates are open and both
  // clocks rise on every edge with both enables low. A zero-delay netlist raises the two clocks in
  // different delta cycles of one time step, so the edge is judged at the falling edge. The check
  // starts at the first read, because before the first reset the gate and ren_in can disagree.
  // The columns of a row share its write gate while wen_in also holds the column enable, so a
  // write clock edge with wen_in low is normal and is not checked.
  always @(negedge ren_in) begin
    read_drop_time = $realtime;
  end

  always @(negedge rclk) begin
    if (read_seen_q && !read_done_q
        && !(read_drop_time > read_before_q && read_drop_time <= read_time_q)
        && !(write_time_q == read_time_q && !write_done_q)) begin
      $error("fakeregfile_128x64 %m: read clock edge with ren_in low");
    end
  end

  assign rdata_out = collision_q ? 'x : read_data_q;

endmodule
