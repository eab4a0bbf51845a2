// APB slave in the pclk domain, with the handshake to the core-domain registers.
module vrf_apb_regs (
  input  logic        pclk,
  input  logic        rst_n,

  // APB
  // Word accesses only, an access starts on psel alone, and only two data bits are writable
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // CORE DOMAIN
  input  logic        core_rst_n,
  input  logic        core_busy,
  output logic        request,
  output logic        request_write,
  output logic [2:0]  request_index,
  output logic [1:0]  request_wdata,
  input  logic        acknowledge,
  input  logic        acknowledge_error,
  input  logic [31:0] acknowledge_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5652_4601;

  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_STATUS = 3'd2;

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        core_reset_seen;
  logic        core_running;
  logic        busy_seen;
  logic        acknowledge_seen;
  logic        mapped;
  logic        core_register;
  logic [31:0] local_rdata;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  // SYNCHRONIZERS
  vrf_sync u_core_reset_sync (
    .clk (pclk),
    .in  (core_rst_n),
    .out (core_running)
  );

  vrf_sync u_busy_sync (
    .clk (pclk),
    .in  (core_busy),
    .out (busy_seen)
  );

  vrf_sync u_acknowledge_sync (
    .clk (pclk),
    .in  (acknowledge),
    .out (acknowledge_seen)
  );

  assign core_reset_seen = ~core_running;

  // DECODE
  assign mapped = paddr[11:5] == 7'd0;
  assign core_register = mapped & (paddr[4:2] != INDEX_ID) & (paddr[4:2] != INDEX_STATUS);

  always_comb begin
    local_rdata = 32'd0;
    if (mapped & (paddr[4:2] == INDEX_ID)) begin
      local_rdata = ID_VALUE;
    end
    if (mapped & (paddr[4:2] == INDEX_STATUS)) begin
      local_rdata = {30'd0, busy_seen, core_reset_seen};
    end
  end

  // ACCESS SEQUENCE
  // An access starts on psel alone, so one whose setup phase fell in reset still ends.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;
      case (state)
        IDLE: begin
          if (psel) begin
            if (!core_register) begin
              state <= RESPOND;
              pready_q <= 1'b1;
              pslverr_q <= ~mapped;
              prdata_q <= local_rdata;
            end else if (core_reset_seen) begin
              state <= RESPOND;
              pready_q <= 1'b1;
              pslverr_q <= 1'b1;
            end else if (acknowledge_seen) begin
              state <= START;
            end else begin
              state <= WAIT;
              request <= 1'b1;
            end
          end
        end
        START: begin
          if (core_reset_seen) begin
            state <= RESPOND;
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
          end else if (!acknowledge_seen) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (acknowledge_seen) begin
            state <= RESPOND;
            request <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= acknowledge_error;
            prdata_q <= acknowledge_error ? 32'd0 : acknowledge_rdata;
          end else if (core_reset_seen) begin
            state <= RESPOND;
            request <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // REQUEST FIELDS
  // They stay unchanged while the request is up, so the core side samples them without
  // synchronizers.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_index <= 3'd0;
      request_wdata <= 2'd0;
    end else if (state == IDLE && psel) begin
      request_write <= pwrite;
      request_index <= paddr[4:2];
      request_wdata <= pwdata[1:0];
    end
  end

  // APB OUTPUTS
  assign pready = pready_q & rst_n;
  assign pslverr = pslverr_q & rst_n;
  assign prdata = prdata_q & {32{rst_n}};

endmodule
