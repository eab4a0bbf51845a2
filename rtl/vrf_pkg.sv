// Shared sizes, micro-op layouts and stream numbering of Sempach-VRF.
package vrf_pkg;

  // ARRAY SIZE
  localparam int LANES = 8;
  localparam int REGS = 64;
  localparam int VLMAX = 256;
  localparam int ELEM_W = 64;
  localparam int LANE_ELEMS = VLMAX / LANES;     // 32 elements of a register in one lane
  localparam int GROUP_ELEMS = 4;
  localparam int LANE_GROUPS = LANE_ELEMS / GROUP_ELEMS;
  localparam int BANK_WORDS = REGS * LANE_GROUPS / 2;
  localparam int MACRO_WORDS = 128;

  // COLLECTOR AND CREDIT SIZING
  localparam int COLLECTOR_DEPTH_DEFAULT = 8;
  localparam int LD_CREDITS = 12;                // load entries a lane can hold
  localparam int ST_CREDITS = 8;                 // store entries the spine holds for a lane

  // UNITS
  localparam logic [1:0] UNIT_FMA = 2'd0;
  localparam logic [1:0] UNIT_ALU = 2'd1;
  localparam logic [1:0] UNIT_LOAD = 2'd2;
  localparam logic [1:0] UNIT_STORE = 2'd3;

  // WRITE PORTS (chain tags)
  localparam logic [1:0] WPORT_FMA = 2'd0;
  localparam logic [1:0] WPORT_ALU = 2'd1;
  localparam logic [1:0] WPORT_LOAD = 2'd2;

  // COMPLETION BITS (spine_done)
  localparam int DONE_FMA_OP = 0;
  localparam int DONE_ALU_OP = 1;
  localparam int DONE_STORE = 2;
  localparam int DONE_FMA_RES = 3;
  localparam int DONE_ALU_RES = 4;
  localparam int DONE_LOAD = 5;
  localparam int DONE_W = 6;

  // LINK MICRO-OP (uop_data)
  localparam int UOP_W = 96;
  localparam int UOP_UNIT_LSB = 0;
  localparam int UOP_VD_LSB = 2;
  localparam int UOP_VA_LSB = 8;
  localparam int UOP_VB_LSB = 14;
  localparam int UOP_VC_LSB = 20;
  localparam int UOP_VL_LSB = 26;
  localparam int UOP_TAG_LSB = 36;
  localparam int UOP_TAG_W = 12;

  // CHAIN TAG
  typedef struct packed {
    logic [1:0] instance_id;                     // writer's instance number in its port
    logic [1:0] port;                            // WPORT_*
    logic chained;
  } chain_tag_t;

  // LANE MICRO-OP (spine_uop_data)
  typedef struct packed {
    chain_tag_t chain_c;
    chain_tag_t chain_b;
    chain_tag_t chain_a;
    logic [1:0] dest_instance;                   // this writer's instance number
    logic [5:0] beats;                           // ceil(vl / 8), load and store beats
    logic [5:0] count;                           // this lane's element count n(k)
    logic [5:0] vc;
    logic [5:0] vb;
    logic [5:0] va;
    logic [5:0] vd;
    logic [1:0] unit;
  } lane_uop_t;

  localparam int LANE_UOP_W = $bits(lane_uop_t);

  // SCAN
  localparam int LANE_CHAINS = 4;
  localparam int SPINE_CHAINS = 4;
  localparam int TOP_CHAINS = LANES * LANE_CHAINS + SPINE_CHAINS + 1;

endpackage
