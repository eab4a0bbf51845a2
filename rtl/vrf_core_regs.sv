// Core-domain registers behind the APB slave: control, error and event counters.
module vrf_core_regs
  import vrf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // APB SLAVE
  input  logic                 request,
  input  logic                 request_write,
  input  logic [2:0]           request_index,
  input  logic [1:0]           request_wdata,   // only CTRL and ERROR take writes
  output logic                 acknowledge,
  output logic                 acknowledge_error,
  output logic [31:0]          acknowledge_rdata,

  // EVENTS
  input  logic                 uop_taken,
  input  logic                 uop_held,
  input  logic                 ld_taken,
  input  logic                 st_taken,
  input  logic                 vl_error,
  input  logic [UOP_TAG_W-1:0] vl_error_tag,
  input  logic                 busy,
  output logic                 busy_q
);

  localparam logic [2:0] INDEX_CTRL = 3'd1;
  localparam logic [2:0] INDEX_ERROR = 3'd3;
  localparam logic [2:0] INDEX_UOP_COUNT = 3'd4;
  localparam logic [2:0] INDEX_HOLD_COUNT = 3'd5;
  localparam logic [2:0] INDEX_LD_COUNT = 3'd6;
  localparam logic [2:0] INDEX_ST_COUNT = 3'd7;

  logic                 request_seen;
  logic                 request_low;   // request_seen low on the edge before
  logic                 armed;
  logic                 access;
  logic                 write_access;
  logic                 count_enable;
  logic                 count_clear;
  logic                 error_clear;
  logic                 error_vl;
  logic [UOP_TAG_W-1:0] error_tag;
  logic [31:0]          uop_count;
  logic [31:0]          hold_count;
  logic [31:0]          ld_count;
  logic [31:0]          st_count;
  logic [31:0]          read_value;

  // HANDSHAKE
  vrf_sync u_request_sync (
    .clk (clk),
    .in  (request),
    .out (request_seen)
  );

  // A request that is already up when the core leaves reset began before the reset. It is answered
  // with an error and not performed, so the slave neither hangs nor writes after the reset. The
  // request needs two edges through its synchronizer, so the core arms only once it has seen the
  // request low on two edges in a row. Armed on the first, it performed a request raised just
  // before the release, which the slave had already answered with an error.
  //
  // The answer registers cross into pclk unsynchronized, so they change only where the acknowledge
  // rises, and the acknowledge falls only once the request has fallen, in reset too. The slave
  // drops the request only after it has taken the answer or refused it, so an answer given before
  // a core reset of any length stays as it was until then, and the request is answered once: the
  // core gives no second answer to a request that it has answered.
  assign access = request_seen & ~acknowledge & armed;
  assign write_access = access & request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_low <= 1'b0;
      armed <= 1'b0;
      if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end else begin
      request_low <= ~request_seen;
      if (!request_seen) begin
        armed <= armed | request_low;
        acknowledge <= 1'b0;
      end else if (!acknowledge) begin
        acknowledge <= 1'b1;
      end
    end
  end

  // ANSWER
  // No reset: they are loaded with the acknowledge's rise, and read only behind it.
  always_ff @(posedge clk) begin
    if (rst_n && request_seen && !acknowledge) begin
      acknowledge_error <= ~armed;
      acknowledge_rdata <= armed ? read_value : 32'd0;
    end
  end

  // READ DATA
  always_comb begin
    case (request_index)
      INDEX_CTRL: read_value = {31'd0, count_enable};
      INDEX_ERROR: read_value = {4'd0, error_tag, 15'd0, error_vl};
      INDEX_UOP_COUNT: read_value = uop_total;
      INDEX_HOLD_COUNT: read_value = hold_total;
      INDEX_LD_COUNT: read_value = ld_total;
      INDEX_ST_COUNT: read_value = st_total;
      default: read_value = 32'd0;
    endcase
  end

  // CONTROL
  assign count_clear = write_access & (request_index == INDEX_CTRL) & request_wdata[1];
  assign error_clear = write_access & (request_index == INDEX_ERROR) & request_wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_enable <= 1'b1;
    end else if (write_access && request_index == INDEX_CTRL) begin
      count_enable <= request_wdata[0];
    end
  end

  // ERROR
  // A new error on the clearing edge is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_vl <= 1'b0;
      error_tag <= '0;
    end else if (vl_error && (!error_vl || error_clear)) begin
      error_vl <= 1'b1;
      error_tag <= vl_error_tag;
    end else if (error_clear) begin
      error_vl <= 1'b0;
      error_tag <= '0;
    end
  end

  // EVENT COUNTERS
  // The events come late from the top edge and the scoreboard, so each is registered first and
  // added one edge later. Reads add the registered event, which gives the same value as a count
  // taken on the event's own edge.
  logic [3:0]  event_q;                 // uop, hold, ld, st
  logic [31:0] uop_total;
  logic [31:0] hold_total;
  logic [31:0] ld_total;
  logic [31:0] st_total;

  always_ff @(posedge clk) begin
    if (!rst_n || count_clear) begin
      event_q <= '0;
      uop_count <= 32'd0;
      hold_count <= 32'd0;
      ld_count <= 32'd0;
      st_count <= 32'd0;
    end else begin
      event_q <= {st_taken, ld_taken, uop_held, uop_taken} & {4{count_enable}};
      uop_count <= uop_total;
      hold_count <= hold_total;
      ld_count <= ld_total;
      st_count <= st_total;
    end
  end

  assign uop_total = uop_count + 32'(event_q[0]);
  assign hold_total = hold_count + 32'(event_q[1]);
  assign ld_total = ld_count + 32'(event_q[2]);
  assign st_total = st_count + 32'(event_q[3]);

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= busy;
    end
  end

endmodule
