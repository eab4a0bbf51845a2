// Top level of the vector register file: the spine and eight lane partitions.
module sempach_vrf
  import vrf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      pclk,
  input  logic                      presetn,

  // MICRO-OP LINK
  input  logic                      uop_valid,
  output logic                      uop_ready,
  input  logic [UOP_W-1:0]          uop_data,

  // LOAD AND STORE DATA
  input  logic                      ld_valid,
  output logic                      ld_ready,
  input  logic [LANES*ELEM_W-1:0]   ld_data,
  output logic                      st_valid,
  input  logic                      st_ready,
  output logic [LANES*ELEM_W-1:0]   st_data,

  // FMA PIPE
  output logic [LANES-1:0]          fma_op_valid,
  input  logic [LANES-1:0]          fma_op_ready,
  output logic [LANES*ELEM_W-1:0]   fma_op_a,
  output logic [LANES*ELEM_W-1:0]   fma_op_b,
  output logic [LANES*ELEM_W-1:0]   fma_op_c,
  input  logic [LANES-1:0]          fma_res_valid,
  output logic [LANES-1:0]          fma_res_ready,
  input  logic [LANES*ELEM_W-1:0]   fma_res_data,

  // ALU PIPE
  output logic [LANES-1:0]          alu_op_valid,
  input  logic [LANES-1:0]          alu_op_ready,
  output logic [LANES*ELEM_W-1:0]   alu_op_a,
  output logic [LANES*ELEM_W-1:0]   alu_op_b,
  input  logic [LANES-1:0]          alu_res_valid,
  output logic [LANES-1:0]          alu_res_ready,
  input  logic [LANES*ELEM_W-1:0]   alu_res_data,

  // APB
  input  logic                      psel,
  input  logic                      penable,
  input  logic                      pwrite,
  input  logic [11:0]               paddr,
  input  logic [31:0]               pwdata,
  output logic [31:0]               prdata,
  output logic                      pready,
  output logic                      pslverr,

  // TEST
  input  logic                      scan_en,
  input  logic                      test_mode,
  // The spine and pclk chains are stitched after the floorplan.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0]     scan_out
);

  localparam int HEAD_W = UOP_VL_LSB + 9 + UOP_TAG_W;

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  vrf_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  vrf_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_pin_n (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  // LINK AND SCOREBOARD
  logic                               head_valid;
  logic [HEAD_W-1:0]                  head_data;
  logic                               head_take;
  logic                               link_occupied;
  logic                               issue_valid;
  logic [LANE_UOP_W-7:0]              issue_common;
  logic [LANES-1:0][5:0]              issue_count;
  logic [LANES-1:0][DONE_W-1:0]       done;
  logic                               uop_held;
  logic                               in_flight;
  logic                               vl_error;
  logic [UOP_TAG_W-1:0]               vl_error_tag;

  vrf_link #(
    .HEAD_W (HEAD_W)
  ) u_link (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .uop_valid  (uop_valid),
    .uop_ready  (uop_ready),
    .uop_data   (uop_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_take  (head_take),
    .occupied   (link_occupied)
  );

  vrf_scoreboard #(
    .HEAD_W (HEAD_W)
  ) u_scoreboard (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_take    (head_take),
    .issue_valid  (issue_valid),
    .issue_common (issue_common),
    .issue_count  (issue_count),
    .done         (done),
    .held         (uop_held),
    .in_flight    (in_flight),
    .vl_error     (vl_error),
    .vl_error_tag (vl_error_tag)
  );

  // BROADCAST
  logic [LANES-1:0]                   spine_uop_valid;
  logic [LANES-1:0][LANE_UOP_W-1:0]   spine_uop_data;
  logic [LANES-1:0][DONE_W-1:0]       spine_done;

  vrf_broadcast u_broadcast (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .issue_valid     (issue_valid),
    .issue_common    (issue_common),
    .issue_count     (issue_count),
    .spine_uop_valid (spine_uop_valid),
    .spine_uop_data  (spine_uop_data),
    .spine_done      (spine_done),
    .done            (done)
  );

  // LOAD AND STORE STAGES
  logic                               ld_taken;
  logic [LANES-1:0]                   spine_ld_valid;
  logic [LANES-1:0][ELEM_W-1:0]       spine_ld_data;
  logic [LANES-1:0]                   spine_ld_credit;
  logic                               st_taken;
  logic [LANES-1:0]                   spine_st_valid;
  logic [LANES-1:0][ELEM_W-1:0]       spine_st_data;
  logic [LANES-1:0]                   spine_st_credit;

  vrf_load_stage u_load_stage (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ld_valid        (ld_valid),
    .ld_ready        (ld_ready),
    .ld_data         (ld_data),
    .ld_taken        (ld_taken),
    .spine_ld_valid  (spine_ld_valid),
    .spine_ld_data   (spine_ld_data),
    .spine_ld_credit (spine_ld_credit)
  );

  vrf_store_stage u_store_stage (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .st_valid        (st_valid),
    .st_ready        (st_ready),
    .st_data         (st_data),
    .st_taken        (st_taken),
    .spine_st_valid  (spine_st_valid),
    .spine_st_data   (spine_st_data),
    .spine_st_credit (spine_st_credit)
  );

  // REGISTERS
  logic                               request;
  logic                               request_write;
  logic [2:0]                         request_index;
  logic [1:0]                         request_wdata;
  logic                               acknowledge;
  logic                               acknowledge_error;
  logic [31:0]                        acknowledge_rdata;
  logic                               core_busy;

  vrf_core_regs u_core_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .request           (request),
    .request_write     (request_write),
    .request_index     (request_index),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_error (acknowledge_error),
    .acknowledge_rdata (acknowledge_rdata),
    .uop_taken         (uop_valid & uop_ready),
    .uop_held          (uop_held),
    .ld_taken          (ld_taken),
    .st_taken          (st_taken),
    .vl_error          (vl_error),
    .vl_error_tag      (vl_error_tag),
    .busy              (link_occupied | in_flight),
    .busy_q            (core_busy)
  );

  vrf_apb_regs u_apb_regs (
    .pclk              (pclk),
    .rst_n             (apb_rst_n),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .core_rst_n        (core_rst_n),
    .core_busy         (core_busy),
    .request           (request),
    .request_write     (request_write),
    .request_index     (request_index),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_error (acknowledge_error),
    .acknowledge_rdata (acknowledge_rdata)
  );

  // LANES
  // Lanes 2p and 2p+1 form pair p, counted from the top edge.
  vrf_lane u_lane_0 (
    .clk             (clk),
    .spine_rst_n     (core_rst_n),
    .spine_uop_valid (spine_uop_valid[0]),
    .spine_uop_data  (spine_uop_data[0]),
    .spine_done      (spine_done[0]),
    .spine_ld_valid  (spine_ld_valid[0]),
    .spine_ld_data   (spine_ld_data[0]),
    .spine_ld_credit (spine_ld_credit[0]),
    .spine_st_valid  (spine_st_valid[0]),
    .spine_st_data   (spine_st_data[0]),
    .spine_st_credit (spine_st_credit[0]),
    .fma_op_valid    (fma_op_valid[0]),
    .fma_op_ready    (fma_op_ready[0]),
    .fma_op_a        (fma_op_a[63:0]),
    .fma_op_b        (fma_op_b[63:0]),
    .fma_op_c        (fma_op_c[63:0]),
    .fma_res_valid   (fma_res_valid[0]),
    .fma_res_ready   (fma_res_ready[0]),
    .fma_res_data    (fma_res_data[63:0]),
    .alu_op_valid    (alu_op_valid[0]),
    .alu_op_ready    (alu_op_ready[0]),
    .alu_op_a        (alu_op_a[63:0]),
    .alu_op_b        (alu_op_b[63:0]),
    .alu_res_valid   (alu_res_valid[0]),
    .alu_res_ready   (alu_res_ready[0]),
    .alu_res_data    (alu_res_data[63:0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  vrf_lane u_lane_1 (
    .clk             (clk),
    .spine_rst_n     (core_rst_n),
    .spine_uop_valid (spine_uop_valid[1]),
    .spine_uop_data  (spine_uop_data[1]),
    .spine_done      (spine_done[1]),
    .spine_ld_valid  (spine_ld_valid[1]),
    .spine_ld_data   (spine_ld_data[1]),
    .spine_ld_credit (spine_ld_credit[1]),
    .spine_st_valid  (spine_st_valid[1]),
    .spine_st_data   (spine_st_data[1]),
    .spine_st_credit (spine_st_credit[1]),
    .fma_op_valid    (fma_op_valid[1]),
    .fma_op_ready    (fma_op_ready[1]),
    .fma_op_a        (fma_op_a[127:64]),
    .fma_op_b        (fma_op_b[127:64]),
    .fma_op_c        (fma_op_c[127:64]),
    .fma_res_valid   (fma_res_valid[1]),
    .fma_res_ready   (fma_res_ready[1]),
    .fma_res_data    (fma_res_data[127:64]),
    .alu_op_valid    (alu_op_valid[1]),
    .alu_op_ready    (alu_op_ready[1]),
    .alu_op_a        (alu_op_a[127:64]),
    .alu_op_b        (alu_op_b[127:64]),
    .alu_res_valid   (alu_res_valid[1]),
    .alu_res_ready   (alu_res_ready[1]),
    .alu_res_data    (alu_res_data[127:64]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  vrf_lane u_lane_2 (
    .clk             (clk),
    .spine_rst_n     (core_rst_n),
    .spine_uop_valid (spine_uop_valid[2]),
    .spine_uop_data  (spine_uop_data[2]),
    .spine_done      (spine_done[2]),
    .spine_ld_valid  (spine_ld_valid[2]),
    .spine_ld_data   (spine_ld_data[2]),
    .spine_ld_credit (spine_ld_credit[2]),
    .spine_st_valid  (spine_st_valid[2]),
    .spine_st_data   (spine_st_data[2]),
    .spine_st_credit (spine_st_credit[2]),
    .fma_op_valid    (fma_op_valid[2]),
    .fma_op_ready    (fma_op_ready[2]),
    .fma_op_a        (fma_op_a[191:128]),
    .fma_op_b        (fma_op_b[191:128]),
    .fma_op_c        (fma_op_c[191:128]),
    .fma_res_valid   (fma_res_valid[2]),
    .fma_res_ready   (fma_res_ready[2]),
    .fma_res_data    (fma_res_data[191:128]),
    .alu_op_valid    (alu_op_valid[2]),
    .alu_op_ready    (alu_op_ready[2]),
    .alu_op_a        (alu_op_a[191:128]),
    .alu_op_b        (alu_op_b[191:128]),
    .alu_res_valid   (alu_res_valid[2]),
    .alu_res_ready   (alu_res_ready[2]),
    .alu_res_data    (alu_res_data[191:128]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  vrf_lane u_lane_3 (
    .clk             (clk),
    .spine_rst_n     (core_rst_n),
    .spine_uop_valid (spine_uop_valid[3]),
    .spine_uop_data  (spine_uop_data[3]),
    .spine_done      (spine_done[3]),
    .spine_ld_valid  (spine_ld_valid[3]),
    .spine_ld_data   (spine_ld_data[3]),
    .spine_ld_credit (spine_ld_credit[3]),
    .spine_st_valid  (spine_st_valid[3]),
    .spine_st_data   (spine_st_data[3]),
    .spine_st_credit (spine_st_credit[3]),
    .fma_op_valid    (fma_op_valid[3]),
    .fma_op_ready    (fma_op_ready[3]),
    .fma_op_a        (fma_op_a[255:192]),
    .fma_op_b        (fma_op_b[255:192]),
    .fma_op_c        (fma_op_c[255:192]),
    .fma_res_valid   (fma_res_valid[3]),
    .fma_res_ready   (fma_res_ready[3]),
    .fma_res_data    (fma_res_data[255:192]),
    .alu_op_valid    (alu_op_valid[3]),
    .alu_op_ready    (alu_op_ready[3]),
    .alu_op_a        (alu_op_a[255:192]),
    .alu_op_b        (alu_op_b[255:192]),
    .alu_res_valid   (alu_res_valid[3]),
    .alu_res_ready   (alu_res_ready[3]),
    .alu_res_data    (alu_res_data[255:192]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  vrf_lane u_lane_4 (
    .clk             (clk),
    .spine_rst_n     (core_rst_n),
    .spine_uop_valid (spine_uop_valid[4]),
    .spine_uop_data  (spine_uop_data[4]),
    .spine_done      (spine_done[4]),
    .spine_ld_valid  (spine_ld_valid[4]),
    .spine_ld_data   (spine_ld_data[4]),
    .spine_ld_credit (spine_ld_credit[4]),
    .spine_st_valid  (spine_st_valid[4]),
    .spine_st_data   (spine_st_data[4]),
    .spine_st_credit (spine_st_credit[4]),
    .fma_op_valid    (fma_op_valid[4]),
    .fma_op_ready    (fma_op_ready[4]),
    .fma_op_a        (fma_op_a[319:256]),
    .fma_op_b        (fma_op_b[319:256]),
    .fma_op_c        (fma_op_c[319:256]),
    .fma_res_valid   (fma_res_valid[4]),
    .fma_res_ready   (fma_res_ready[4]),
    .fma_res_data    (fma_res_data[319:256]),
    .alu_op_valid    (alu_op_valid[4]),
    .alu_op_ready    (alu_op_ready[4]),
    .alu_op_a        (alu_op_a[319:256]),
    .alu_op_b        (alu_op_b[319:256]),
    .alu_res_valid   (alu_res_valid[4]),
    .alu_res_ready   (alu_res_ready[4]),
    .alu_res_data    (alu_res_data[319:256]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  vrf_lane u_lane_5 (
    .clk             (clk),
    .spine_rst_n     (core_rst_n),
    .spine_uop_valid (spine_uop_valid[5]),
    .spine_uop_data  (spine_uop_data[5]),
    .spine_done      (spine_done[5]),
    .spine_ld_valid  (spine_ld_valid[5]),
    .spine_ld_data   (spine_ld_data[5]),
    .spine_ld_credit (spine_ld_credit[5]),
    .spine_st_valid  (spine_st_valid[5]),
    .spine_st_data   (spine_st_data[5]),
    .spine_st_credit (spine_st_credit[5]),
    .fma_op_valid    (fma_op_valid[5]),
    .fma_op_ready    (fma_op_ready[5]),
    .fma_op_a        (fma_op_a[383:320]),
    .fma_op_b        (fma_op_b[383:320]),
    .fma_op_c        (fma_op_c[383:320]),
    .fma_res_valid   (fma_res_valid[5]),
    .fma_res_ready   (fma_res_ready[5]),
    .fma_res_data    (fma_res_data[383:320]),
    .alu_op_valid    (alu_op_valid[5]),
    .alu_op_ready    (alu_op_ready[5]),
    .alu_op_a        (alu_op_a[383:320]),
    .alu_op_b        (alu_op_b[383:320]),
    .alu_res_valid   (alu_res_valid[5]),
    .alu_res_ready   (alu_res_ready[5]),
    .alu_res_data    (alu_res_data[383:320]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20])
  );

  vrf_lane u_lane_6 (
    .clk             (clk),
    .spine_rst_n     (core_rst_n),
    .spine_uop_valid (spine_uop_valid[6]),
    .spine_uop_data  (spine_uop_data[6]),
    .spine_done      (spine_done[6]),
    .spine_ld_valid  (spine_ld_valid[6]),
    .spine_ld_data   (spine_ld_data[6]),
    .spine_ld_credit (spine_ld_credit[6]),
    .spine_st_valid  (spine_st_valid[6]),
    .spine_st_data   (spine_st_data[6]),
    .spine_st_credit (spine_st_credit[6]),
    .fma_op_valid    (fma_op_valid[6]),
    .fma_op_ready    (fma_op_ready[6]),
    .fma_op_a        (fma_op_a[447:384]),
    .fma_op_b        (fma_op_b[447:384]),
    .fma_op_c        (fma_op_c[447:384]),
    .fma_res_valid   (fma_res_valid[6]),
    .fma_res_ready   (fma_res_ready[6]),
    .fma_res_data    (fma_res_data[447:384]),
    .alu_op_valid    (alu_op_valid[6]),
    .alu_op_ready    (alu_op_ready[6]),
    .alu_op_a        (alu_op_a[447:384]),
    .alu_op_b        (alu_op_b[447:384]),
    .alu_res_valid   (alu_res_valid[6]),
    .alu_res_ready   (alu_res_ready[6]),
    .alu_res_data    (alu_res_data[447:384]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24])
  );

  vrf_lane u_lane_7 (
    .clk             (clk),
    .spine_rst_n     (core_rst_n),
    .spine_uop_valid (spine_uop_valid[7]),
    .spine_uop_data  (spine_uop_data[7]),
    .spine_done      (spine_done[7]),
    .spine_ld_valid  (spine_ld_valid[7]),
    .spine_ld_data   (spine_ld_data[7]),
    .spine_ld_credit (spine_ld_credit[7]),
    .spine_st_valid  (spine_st_valid[7]),
    .spine_st_data   (spine_st_data[7]),
    .spine_st_credit (spine_st_credit[7]),
    .fma_op_valid    (fma_op_valid[7]),
    .fma_op_ready    (fma_op_ready[7]),
    .fma_op_a        (fma_op_a[511:448]),
    .fma_op_b        (fma_op_b[511:448]),
    .fma_op_c        (fma_op_c[511:448]),
    .fma_res_valid   (fma_res_valid[7]),
    .fma_res_ready   (fma_res_ready[7]),
    .fma_res_data    (fma_res_data[511:448]),
    .alu_op_valid    (alu_op_valid[7]),
    .alu_op_ready    (alu_op_ready[7]),
    .alu_op_a        (alu_op_a[511:448]),
    .alu_op_b        (alu_op_b[511:448]),
    .alu_res_valid   (alu_res_valid[7]),
    .alu_res_ready   (alu_res_ready[7]),
    .alu_res_data    (alu_res_data[511:448]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28])
  );

  // SPINE SCAN CHAINS
  assign scan_out[TOP_CHAINS-1:LANES*LANE_CHAINS] = '0;

endmodule
