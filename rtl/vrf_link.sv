// Micro-op link register with a two-entry skid buffer in front of the scoreboard.
module vrf_link
  import vrf_pkg::*;
#(
  parameter int HEAD_W = UOP_VL_LSB + 9 + UOP_TAG_W
) (
  input  logic              clk,
  input  logic              rst_n,

  // LINK
  // The pipe function and the scalar fields go to the pipes directly and are not kept.
  input  logic              uop_valid,
  output logic              uop_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [UOP_W-1:0]  uop_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // SCOREBOARD SIDE
  output logic              head_valid,
  output logic [HEAD_W-1:0] head_data,      // unit to vl, then tag
  input  logic              head_take,
  output logic              occupied        // a micro-op is waiting in the link
);

  logic              link_valid;
  logic [HEAD_W-1:0] link_data;
  logic [1:0]        skid_count;
  logic [HEAD_W-1:0] skid_data [2];
  logic             ready_q;

  logic             transfer;
  logic             link_to_skid;
  logic             skid_pop;
  logic [1:0]       skid_count_next;

  assign transfer = uop_valid & uop_ready;

  // HEAD
  assign head_valid = (skid_count != 2'd0) | link_valid;
  assign head_data = (skid_count != 2'd0) ? skid_data[0] : link_data;
  assign occupied = head_valid;

  // SKID BUFFER
  // The link register always empties on the next edge, into the scoreboard or into the buffer.
  assign skid_pop = head_take & (skid_count != 2'd0);
  assign link_to_skid = link_valid & ~(head_take & (skid_count == 2'd0));

  always_comb begin
    skid_count_next = skid_count;
    if (skid_pop) begin
      skid_count_next = skid_count_next - 2'd1;
    end
    if (link_to_skid) begin
      skid_count_next = skid_count_next + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      skid_data[0] <= skid_data[1];
    end
    if (link_to_skid) begin
      if (skid_count_next == 2'd2) begin
        skid_data[1] <= link_data;
      end else begin
        skid_data[0] <= link_data;
      end
    end
  end

  // LINK REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      link_data <= {uop_data[UOP_TAG_LSB +: UOP_TAG_W], uop_data[UOP_VL_LSB + 8:0]};
    end
  end

  // READY
  // Ready is loaded only when the buffer and the link register will hold one micro-op at most, so
  // a transfer on the next edge still finds room if the scoreboard holds.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= ({1'b0, skid_count_next} + {2'b00, transfer}) <= 3'd1;
    end
  end

  assign uop_ready = ready_q & rst_n;

endmodule
