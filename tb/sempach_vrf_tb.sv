`timescale 1ns / 1ps

module sempach_vrf_tb;

  import vrf_ref_model_pkg::*;

  localparam int PORT_FMA_OP = 0;
  localparam int PORT_ALU_OP = 1;
  localparam int PORT_FMA_RES = 2;
  localparam int PORT_ALU_RES = 3;
  localparam int PORT_STORE = 4;
  localparam int PORT_LOAD = 5;

  localparam int ERROR_LIMIT = 20;
  localparam int PROGRESS_LIMIT = 3000;

  // APB MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00c;
  localparam logic [11:0] REG_UOP_COUNT = 12'h010;
  localparam logic [11:0] REG_HOLD_COUNT = 12'h014;
  localparam logic [11:0] REG_LD_COUNT = 12'h018;
  localparam logic [11:0] REG_ST_COUNT = 12'h01c;
  localparam logic [31:0] ID_VALUE = 32'h5652_4601;

  // RUN OPTIONS
  string test = "sequence";
  real period_ns = 1.041667;
  int seed = 1;
  int fma_latency = 6;
  int alu_latency = 4;
  int operand_stall = 0;
  int result_stall = 0;
  int load_gap = 0;
  int store_stall = 0;
  int uop_gap = 0;
  longint cycle_limit = 200000;
  bit trace = 0;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // DUT PORTS
  logic uop_valid = 1'b0;
  logic uop_ready;
  logic [95:0] uop_data = '0;
  logic ld_valid;
  logic ld_ready;
  logic [511:0] ld_data;
  logic st_valid;
  logic st_ready;
  logic [511:0] st_data;
  logic [7:0] fma_op_valid;
  logic [7:0] fma_op_ready;
  logic [511:0] fma_op_a;
  logic [511:0] fma_op_b;
  logic [511:0] fma_op_c;
  logic [7:0] alu_op_valid;
  logic [7:0] alu_op_ready;
  logic [511:0] alu_op_a;
  logic [511:0] alu_op_b;
  logic [7:0] fma_res_valid;
  logic [7:0] fma_res_ready;
  logic [511:0] fma_res_data;
  logic [7:0] alu_res_valid;
  logic [7:0] alu_res_ready;
  logic [511:0] alu_res_data;
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [36:0] scan_in = '0;
  logic [36:0] scan_out;

  sempach_vrf dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .uop_valid    (uop_valid),
    .uop_ready    (uop_ready),
    .uop_data     (uop_data),
    .ld_valid     (ld_valid),
    .ld_ready     (ld_ready),
    .ld_data      (ld_data),
    .st_valid     (st_valid),
    .st_ready     (st_ready),
    .st_data      (st_data),
    .fma_op_valid (fma_op_valid),
    .fma_op_ready (fma_op_ready),
    .fma_op_a     (fma_op_a),
    .fma_op_b     (fma_op_b),
    .fma_op_c     (fma_op_c),
    .alu_op_valid (alu_op_valid),
    .alu_op_ready (alu_op_ready),
    .alu_op_a     (alu_op_a),
    .alu_op_b     (alu_op_b),
    .fma_res_valid(fma_res_valid),
    .fma_res_ready(fma_res_ready),
    .fma_res_data (fma_res_data),
    .alu_res_valid(alu_res_valid),
    .alu_res_ready(alu_res_ready),
    .alu_res_data (alu_res_data),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // PIPE AND MEMORY MODELS
  logic [7:0] fma_hold = '0;
  logic [7:0] alu_hold = '0;
  logic fma_result_hold = 1'b0;
  logic alu_result_hold = 1'b0;
  logic [7:0] fma_busy;
  logic [7:0] alu_busy;
  logic [7:0] fma_error;
  logic [7:0] alu_error;
  logic load_early = 1'b0;
  int load_delay = 0;
  logic store_hold = 1'b0;
  logic load_busy;

  for (genvar k = 0; k < 8; k++) begin : gen_lane
    vrf_pipe_model #(.UNIT(UNIT_FMA), .LANE(k)) u_fma (
      .clk          (clk),
      .rst_n        (rst_n),
      .seed         (seed),
      .latency      (fma_latency),
      .operand_stall(operand_stall),
      .result_stall (result_stall),
      .hold_ready   (fma_hold[k]),
      .hold_result  (fma_result_hold),
      .uop_valid    (uop_valid),
      .uop_ready    (uop_ready),
      .uop_data     (uop_data),
      .op_valid     (fma_op_valid[k]),
      .op_ready     (fma_op_ready[k]),
      .op_a         (fma_op_a[64 * k +: 64]),
      .op_b         (fma_op_b[64 * k +: 64]),
      .op_c         (fma_op_c[64 * k +: 64]),
      .res_valid    (fma_res_valid[k]),
      .res_ready    (fma_res_ready[k]),
      .res_data     (fma_res_data[64 * k +: 64]),
      .busy         (fma_busy[k]),
      .error        (fma_error[k])
    );

    vrf_pipe_model #(.UNIT(UNIT_ALU), .LANE(k)) u_alu (
      .clk          (clk),
      .rst_n        (rst_n),
      .seed         (seed),
      .latency      (alu_latency),
      .operand_stall(operand_stall),
      .result_stall (result_stall),
      .hold_ready   (alu_hold[k]),
      .hold_result  (alu_result_hold),
      .uop_valid    (uop_valid),
      .uop_ready    (uop_ready),
      .uop_data     (uop_data),
      .op_valid     (alu_op_valid[k]),
      .op_ready     (alu_op_ready[k]),
      .op_a         (alu_op_a[64 * k +: 64]),
      .op_b         (alu_op_b[64 * k +: 64]),
      .op_c         (64'h0),
      .res_valid    (alu_res_valid[k]),
      .res_ready    (alu_res_ready[k]),
      .res_data     (alu_res_data[64 * k +: 64]),
      .busy         (alu_busy[k]),
      .error        (alu_error[k])
    );
  end

  vrf_load_source u_load (
    .clk      (clk),
    .rst_n    (rst_n),
    .seed     (seed),
    .early    (load_early),
    .delay    (load_delay),
    .gap      (load_gap),
    .uop_valid(uop_valid),
    .uop_ready(uop_ready),
    .uop_data (uop_data),
    .ld_valid (ld_valid),
    .ld_ready (ld_ready),
    .ld_data  (ld_data),
    .busy     (load_busy)
  );

  vrf_store_sink u_store (
    .clk     (clk),
    .rst_n   (rst_n),
    .seed    (seed),
    .stall   (store_stall),
    .hold    (store_hold),
    .st_valid(st_valid),
    .st_ready(st_ready)
  );

  vrf_apb_driver u_apb (
    .pclk   (pclk),
    .psel   (psel),
    .penable(penable),
    .pwrite (pwrite),
    .paddr  (paddr),
    .pwdata (pwdata),
    .prdata (prdata),
    .pready (pready),
    .pslverr(pslverr)
  );

  // BENCH STATE
  vrf_ref_model model = new();
  logic [95:0] uop_queue [$];
  bit uop_offering = 0;
  logic [63:0] random_state = 64'h1;
  longint cycle = 0;
  longint last_progress = 0;
  int errors = 0;
  bit finished = 0;
  int next_tag = 1;
  int next_address = 1;

  longint accept_cycle [int];
  int vl_of [int];
  longint first_transfer [longint];
  longint last_transfer [longint];
  longint first_valid [longint];
  int fma_result_ids [8][$];
  int alu_result_ids [8][$];

  typedef struct {
    int instruction;
    int remaining;
  } load_track_t;

  load_track_t load_track [$];
  int unassigned_beats = 0;
  bit lanes_apart = 1;
  int lanes_quiet = 0;

  longint refused_results = 0;
  longint uop_transfers = 0;
  longint ld_transfers = 0;
  longint st_transfers = 0;

  // Reset tracking for the handshake checks.
  bit core_reset_seen = 0;
  int core_release_edges = 99;
  bit core_check_ready = 0;
  bit apb_reset_seen = 0;
  int apb_release_edges = 99;
  bit initial_reset_done = 0;
  bit apb_initial_reset_done = 0;

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Rising edges of clk, for placing a reset against an APB access
  realtime clk_rise_time = 0.0;
  realtime clk_rise_period = 1.041667;

  always @(posedge clk) begin
    clk_rise_period = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
  end

  // pclk starts at a fraction of the core period that no edge of clk shares.
  initial begin
    #(0.3137);
    forever begin
      #5.0 pclk = ~pclk;
    end
  end

  // HELPERS
  function automatic longint key(int id, int port, int lane);
    return longint'(id) * 64 + longint'(port) * 8 + longint'(lane);
  endfunction

  function automatic int draw();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return int'((random_state * 64'h2545f4914f6cdd1d) >> 40);
  endfunction

  function automatic int pick(int low, int high);
    return low + (draw() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("ERROR %0t cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT && !finished) begin
      finished = 1;
      $display("BENCH FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  function automatic void note_transfer(int id, int port, int lane);
    longint index;
    index = key(id, port, lane);
    if (!first_transfer.exists(index)) begin
      first_transfer[index] = cycle;
    end
    last_transfer[index] = cycle;
    last_progress = cycle;
  endfunction

  function automatic int span(int id, int port, int lane);
    longint index;
    index = key(id, port, lane);
    if (!first_transfer.exists(index)) begin
      return 0;
    end
    return int'(last_transfer[index] - first_transfer[index] + 1);
  endfunction

  function automatic bit bench_idle();
    if (uop_queue.size() != 0 || uop_offering) begin
      return 0;
    end
    if (!model.idle() || load_busy || (fma_busy != 0) || (alu_busy != 0)) begin
      return 0;
    end
    for (int k = 0; k < 8; k++) begin
      if (fma_result_ids[k].size() != 0 || alu_result_ids[k].size() != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Drops everything the core had in flight, as the core reset does.
  function automatic void forget_core();
    model.forget();
    for (int k = 0; k < 8; k++) begin
      fma_result_ids[k].delete();
      alu_result_ids[k].delete();
    end
    load_track.delete();
    unassigned_beats = 0;
  endfunction

  // MICRO-OP DRIVER
  // Every bench model withdraws its reset-time offers when the pin rises, for test mode, where
  // the core can take a transfer on the first edge after the release.
  always @(posedge rst_n) begin
    uop_valid <= 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      uop_queue.delete();
      uop_offering = 0;
      uop_valid <= 1'b1;
      uop_data <= make_uop(UNIT_FMA, 1, 2, 3, 4, 256, 16'h0, 32'h0, 12'h0);
    end else begin
      bit taken;
      taken = uop_offering && uop_ready === 1'b1;
      if (taken) begin
        int id;
        id = model.accept(uop_data);
        accept_cycle[id] = cycle;
        vl_of[id] = uop_vl(uop_data);
        if (vl_of[id] % 8 != 0) begin
          lanes_apart = 1;
        end
        uop_transfers++;
        if (trace) begin
          $display("%0t cycle %0d: took %0d unit %0d vd %0d va %0d vb %0d vc %0d vl %0d fn %0d", $realtime,
                   cycle, id, uop_unit(uop_data), uop_vd(uop_data), uop_va(uop_data),
                   uop_vb(uop_data), uop_vc(uop_data), uop_vl_field(uop_data),
                   uop_function(uop_data));
        end
        last_progress = cycle;
        if (uop_unit(uop_data) == UNIT_LOAD && beat_count(uop_vl(uop_data)) > 0) begin
          load_track_t track;
          int early_beats;
          track.instruction = id;
          track.remaining = beat_count(uop_vl(uop_data));
          early_beats = (unassigned_beats < track.remaining) ? unassigned_beats : track.remaining;
          unassigned_beats -= early_beats;
          track.remaining -= early_beats;
          if (track.remaining > 0) begin
            load_track.push_back(track);
          end
        end
        void'(uop_queue.pop_front());
      end
      if (uop_offering && !taken) begin
        uop_valid <= 1'b1;
      end else if (uop_queue.size() != 0 && (draw() % 100) >= uop_gap) begin
        uop_offering = 1;
        uop_valid <= 1'b1;
        uop_data <= uop_queue[0];
      end else begin
        uop_offering = 0;
        uop_valid <= 1'b0;
      end
    end
  end

  // OPERAND AND RESULT CHECKS
  // The start count holds every first element to E12, whatever the sources.
  function automatic void check_start(int id, int lane, string name);
    if (accept_cycle.exists(id) && cycle - 1 - accept_cycle[id] < 12) begin
      fail($sformatf("lane %0d %s: instruction %0d presented its first element after E%0d", lane,
                     name, id, cycle - 1 - accept_cycle[id]));
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 8; k++) begin
        // FMA operands
        if (fma_op_valid[k] === 1'b1 && model.fma_operands[k].size() != 0) begin
          longint index;
          index = key(model.fma_operands[k][0].instruction, PORT_FMA_OP, k);
          if (!first_valid.exists(index)) begin
            first_valid[index] = cycle - 1;
            check_start(model.fma_operands[k][0].instruction, k, "fma_op");
          end
        end
        if (fma_op_valid[k] === 1'b1 && fma_op_ready[k] === 1'b1) begin
          if (model.fma_operands[k].size() == 0) begin
            fail($sformatf("lane %0d fma_op: transfer with no operand expected (a %h b %h c %h)",
                           k, fma_op_a[64 * k +: 64], fma_op_b[64 * k +: 64],
                           fma_op_c[64 * k +: 64]));
          end else begin
            operand_t expected;
            expected = model.fma_operands[k].pop_front();
            if ((expected.known_a && fma_op_a[64 * k +: 64] !== expected.a) ||
                (expected.known_b && fma_op_b[64 * k +: 64] !== expected.b) ||
                (expected.known_c && fma_op_c[64 * k +: 64] !== expected.c)) begin
              fail({$sformatf("lane %0d fma_op: instruction %0d element %0d ", k,
                              expected.instruction, expected.element),
                    $sformatf("expected a %h b %h c %h, ", expected.a, expected.b, expected.c),
                    $sformatf("seen a %h b %h c %h", fma_op_a[64 * k +: 64],
                              fma_op_b[64 * k +: 64], fma_op_c[64 * k +: 64]),
                    "; seen a is", model.explain(fma_op_a[64 * k +: 64], expected.element),
                    "; seen b is", model.explain(fma_op_b[64 * k +: 64], expected.element),
                    "; seen c is", model.explain(fma_op_c[64 * k +: 64], expected.element)});
            end
            note_transfer(expected.instruction, PORT_FMA_OP, k);
            fma_result_ids[k].push_back(expected.instruction);
          end
        end

        // ALU operands
        if (alu_op_valid[k] === 1'b1 && model.alu_operands[k].size() != 0) begin
          longint index;
          index = key(model.alu_operands[k][0].instruction, PORT_ALU_OP, k);
          if (!first_valid.exists(index)) begin
            first_valid[index] = cycle - 1;
            check_start(model.alu_operands[k][0].instruction, k, "alu_op");
          end
        end
        if (alu_op_valid[k] === 1'b1 && alu_op_ready[k] === 1'b1) begin
          if (model.alu_operands[k].size() == 0) begin
            fail($sformatf("lane %0d alu_op: transfer with no operand expected (a %h b %h)", k,
                           alu_op_a[64 * k +: 64], alu_op_b[64 * k +: 64]));
          end else begin
            operand_t expected;
            expected = model.alu_operands[k].pop_front();
            if ((expected.known_a && alu_op_a[64 * k +: 64] !== expected.a) ||
                (expected.known_b && alu_op_b[64 * k +: 64] !== expected.b)) begin
              fail({$sformatf("lane %0d alu_op: instruction %0d element %0d ", k,
                              expected.instruction, expected.element),
                    $sformatf("expected a %h b %h, ", expected.a, expected.b),
                    $sformatf("seen a %h b %h", alu_op_a[64 * k +: 64], alu_op_b[64 * k +: 64]),
                    "; seen a is", model.explain(alu_op_a[64 * k +: 64], expected.element),
                    "; seen b is", model.explain(alu_op_b[64 * k +: 64], expected.element)});
            end
            note_transfer(expected.instruction, PORT_ALU_OP, k);
            alu_result_ids[k].push_back(expected.instruction);
          end
        end

        // Results
        if (alu_res_valid[k] === 1'b1 && alu_res_ready[k] !== 1'b1) begin
          refused_results++;
        end
        if (fma_res_valid[k] === 1'b1 && fma_res_ready[k] === 1'b1) begin
          if (fma_result_ids[k].size() == 0) begin
            fail($sformatf("lane %0d fma_res: result taken that the pipe did not offer", k));
          end else begin
            note_transfer(fma_result_ids[k].pop_front(), PORT_FMA_RES, k);
          end
        end
        if (alu_res_valid[k] === 1'b1 && alu_res_ready[k] === 1'b1) begin
          if (alu_result_ids[k].size() == 0) begin
            fail($sformatf("lane %0d alu_res: result taken that the pipe did not offer", k));
          end else begin
            note_transfer(alu_result_ids[k].pop_front(), PORT_ALU_RES, k);
          end
        end
      end

      // Store beats
      if (st_valid === 1'b1 && st_ready === 1'b1) begin
        st_transfers++;
        if (model.store_beats.size() == 0) begin
          fail($sformatf("st_data: beat with no STORE expected (%h)", st_data));
        end else begin
          store_beat_t expected;
          expected = model.store_beats.pop_front();
          for (int k = 0; k < 8; k++) begin
            if (expected.known[k] && st_data[64 * k +: 64] !== expected.data[64 * k +: 64]) begin
              fail({$sformatf("lane %0d st_data: instruction %0d beat %0d expected %h, seen %h", k,
                              expected.instruction, expected.beat, expected.data[64 * k +: 64],
                              st_data[64 * k +: 64]),
                    "; seen is", model.explain(st_data[64 * k +: 64], 8 * expected.beat + k)});
            end
          end
          note_transfer(expected.instruction, PORT_STORE, 0);
        end
      end

      // Load beats
      if (ld_valid === 1'b1 && ld_ready === 1'b1) begin
        ld_transfers++;
        last_progress = cycle;
        if (load_track.size() != 0) begin
          note_transfer(load_track[0].instruction, PORT_LOAD, 0);
          load_track[0].remaining--;
          if (load_track[0].remaining == 0) begin
            void'(load_track.pop_front());
          end
        end else begin
          unassigned_beats++;
        end
      end
    end
  end

  // HANDSHAKE RULES
  // A valid that the block raised stays up with the same data until its transfer.
  logic [7:0] fma_op_valid_last = '0;
  logic [7:0] fma_op_ready_last = '0;
  logic [511:0] fma_op_a_last = '0;
  logic [511:0] fma_op_b_last = '0;
  logic [511:0] fma_op_c_last = '0;
  logic [7:0] alu_op_valid_last = '0;
  logic [7:0] alu_op_ready_last = '0;
  logic [511:0] alu_op_a_last = '0;
  logic [511:0] alu_op_b_last = '0;
  logic st_valid_last = 1'b0;
  logic st_ready_last = 1'b0;
  logic [511:0] st_data_last = '0;

  always @(posedge clk) begin
    if (rst_n && !core_reset_seen && core_release_edges > 2) begin
      for (int k = 0; k < 8; k++) begin
        if (fma_op_valid_last[k] && !fma_op_ready_last[k] &&
            (fma_op_valid[k] !== 1'b1 || fma_op_a[64 * k +: 64] !== fma_op_a_last[64 * k +: 64] ||
             fma_op_b[64 * k +: 64] !== fma_op_b_last[64 * k +: 64] ||
             fma_op_c[64 * k +: 64] !== fma_op_c_last[64 * k +: 64])) begin
          fail($sformatf("lane %0d fma_op: valid or data changed before the transfer", k));
        end
        if (alu_op_valid_last[k] && !alu_op_ready_last[k] &&
            (alu_op_valid[k] !== 1'b1 || alu_op_a[64 * k +: 64] !== alu_op_a_last[64 * k +: 64] ||
             alu_op_b[64 * k +: 64] !== alu_op_b_last[64 * k +: 64])) begin
          fail($sformatf("lane %0d alu_op: valid or data changed before the transfer", k));
        end
      end
      if (st_valid_last && !st_ready_last && (st_valid !== 1'b1 || st_data !== st_data_last)) begin
        fail("st_valid or st_data changed before the transfer");
      end
    end
    fma_op_valid_last <= fma_op_valid;
    fma_op_ready_last <= fma_op_ready;
    fma_op_a_last <= fma_op_a;
    fma_op_b_last <= fma_op_b;
    fma_op_c_last <= fma_op_c;
    alu_op_valid_last <= alu_op_valid;
    alu_op_ready_last <= alu_op_ready;
    alu_op_a_last <= alu_op_a;
    alu_op_b_last <= alu_op_b;
    st_valid_last <= st_valid;
    st_ready_last <= st_ready;
    st_data_last <= st_data;
  end

  // RESET CHECKS
  function automatic bit core_outputs_quiet();
    return uop_ready === 1'b0 && ld_ready === 1'b0 && st_valid === 1'b0 &&
           fma_op_valid === 8'h00 && alu_op_valid === 8'h00 && fma_res_ready === 8'h00 &&
           alu_res_ready === 8'h00;
  endfunction

  function automatic string core_outputs();
    return {$sformatf("uop_ready %b ld_ready %b st_valid %b ", uop_ready, ld_ready, st_valid),
            $sformatf("fma_op_valid %b alu_op_valid %b ", fma_op_valid, alu_op_valid),
            $sformatf("fma_res_ready %b alu_res_ready %b", fma_res_ready, alu_res_ready)};
  endfunction

  always @(negedge rst_n) begin
    core_reset_seen = 1;
    #0.01;
    if (!core_outputs_quiet()) begin
      fail({"rst_n fell and the core handshakes did not drop at once: ", core_outputs()});
    end
  end

  always @(posedge clk) begin
    // The synchronizer holds the core in reset up to the second edge after the pin rises. In test
    // mode it is transparent, so the core leaves reset with the pin and is ready on the first edge.
    if ((core_reset_seen && !test_mode) || !rst_n || core_release_edges < (test_mode ? 0 : 2)) begin
      if (!core_outputs_quiet()) begin
        fail({"core handshake offered while the core is in reset: ", core_outputs()});
      end
    end
    if (rst_n && core_release_edges == (test_mode ? 0 : 2) && core_check_ready) begin
      if (uop_ready !== 1'b1 || ld_ready !== 1'b1) begin
        fail($sformatf("first cycle after core reset: uop_ready %b ld_ready %b, both must be 1",
                       uop_ready, ld_ready));
      end
    end
    if (!rst_n) begin
      core_release_edges <= 0;
      core_check_ready <= 1;
    end else if (core_release_edges < 99) begin
      core_release_edges <= core_release_edges + 1;
    end
    core_reset_seen = !rst_n;
    if (rst_n && core_release_edges == 3) begin
      initial_reset_done = 1;
    end
  end

  // Control outputs of the core must be known once reset has acted.
  always @(posedge clk) begin
    if (initial_reset_done && rst_n && core_release_edges > 2) begin
      if ($isunknown({uop_ready, ld_ready, st_valid, fma_op_valid, alu_op_valid, fma_res_ready,
                      alu_res_ready})) begin
        fail({"unknown control output: ", core_outputs()});
      end
    end
  end

  always @(negedge presetn) begin
    apb_reset_seen = 1;
    #0.01;
    if (pready !== 1'b0 || pslverr !== 1'b0) begin
      fail($sformatf("presetn fell and pready %b pslverr %b did not drop at once", pready,
                     pslverr));
    end
  end

  always @(posedge pclk) begin
    if (apb_reset_seen || !presetn || apb_release_edges < 2) begin
      if (pready !== 1'b0 || pslverr !== 1'b0) begin
        fail($sformatf("APB answered while in reset: pready %b pslverr %b", pready, pslverr));
      end
    end
    if (apb_initial_reset_done && presetn && apb_release_edges > 2 &&
        $isunknown({pready, pslverr})) begin
      fail($sformatf("unknown APB control output: pready %b pslverr %b", pready, pslverr));
    end
    if (!presetn) begin
      apb_release_edges <= 0;
    end else if (apb_release_edges < 99) begin
      apb_release_edges <= apb_release_edges + 1;
    end
    apb_reset_seen = !presetn;
    if (presetn && apb_release_edges == 3) begin
      apb_initial_reset_done = 1;
    end
  end

  // LANE LOCKSTEP
  // The lanes are identical and have no lane index, so lanes with equal element counts and equal
  // handshakes must raise their operand valids and result readys in the same cycles. A stall of
  // some lanes only or a vl that is not a multiple of 8 suspends the check until the bench has
  // been idle for 40 cycles.
  function automatic bit uniform(logic [7:0] value);
    return value === 8'h00 || value === 8'hff;
  endfunction

  always @(posedge clk) begin
    if (!rst_n || test_mode || operand_stall != 0 || result_stall != 0 || !uniform(fma_hold) ||
        !uniform(alu_hold)) begin
      lanes_apart = 1;
      lanes_quiet = 0;
    end else if (bench_idle()) begin
      lanes_quiet++;
      if (lanes_quiet >= 40) begin
        lanes_apart = 0;
      end
    end else begin
      lanes_quiet = 0;
    end
    if (!lanes_apart && rst_n && (!uniform(fma_op_valid) || !uniform(alu_op_valid) ||
                                  !uniform(fma_res_ready) || !uniform(alu_res_ready))) begin
      fail($sformatf({"lanes out of step: fma_op_valid %b alu_op_valid %b fma_res_ready %b ",
                      "alu_res_ready %b"}, fma_op_valid, alu_op_valid, fma_res_ready,
                     alu_res_ready));
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (!finished && rst_n && !bench_idle() && cycle - last_progress > PROGRESS_LIMIT) begin
      finished = 1;
      $display("ERROR %0t cycle %0d: no transfer for %0d cycles with work pending", $realtime,
               cycle, PROGRESS_LIMIT);
      report_pending();
      $display("BENCH FAIL watchdog");
      $finish;
    end
    if (!finished && cycle > cycle_limit) begin
      finished = 1;
      report_pending();
      $display("BENCH FAIL watchdog at %0d cycles", cycle);
      $finish;
    end
    if (fma_error != 0 || alu_error != 0) begin
      fail("a pipe model took an operand that no instruction asked for");
    end
  end

  function automatic void report_pending();
    $display("pending: %0d micro-ops at the link, %0d store beats, load source %b", uop_queue.size(),
             model.store_beats.size(), load_busy);
    $display("ports: uop valid %b ready %b, ld valid %b ready %b, st valid %b ready %b", uop_valid,
             uop_ready, ld_valid, ld_ready, st_valid, st_ready);
    $display("ports: fma_op valid %b ready %b, fma_res valid %b ready %b", fma_op_valid,
             fma_op_ready, fma_res_valid, fma_res_ready);
    $display("ports: alu_op valid %b ready %b, alu_res valid %b ready %b", alu_op_valid,
             alu_op_ready, alu_res_valid, alu_res_ready);
    for (int k = 0; k < 8; k++) begin
      $display("pending lane %0d: fma operands %0d alu operands %0d fma results %0d alu results %0d",
               k, model.fma_operands[k].size(), model.alu_operands[k].size(),
               fma_result_ids[k].size(), alu_result_ids[k].size());
    end
  endfunction

  // STIMULUS
  // New work restarts the watchdog, which may have counted a long stretch without traffic.
  function automatic void issue(logic [95:0] uop);
    if (bench_idle()) begin
      last_progress = cycle;
    end
    uop_queue.push_back(uop);
  endfunction

  function automatic logic [11:0] new_tag();
    next_tag = (next_tag % 4095) + 1;
    return 12'(next_tag);
  endfunction

  function automatic logic [31:0] new_address();
    next_address++;
    return mix({32'(seed), 32'(next_address)}) >> 32;
  endfunction

  function automatic void load(int vd, int vl);
    issue(make_uop(UNIT_LOAD, vd, 0, 0, 0, vl, 16'h0, new_address(), new_tag()));
  endfunction

  function automatic void fma(int vd, int va, int vb, int vc, int vl);
    issue(make_uop(UNIT_FMA, vd, va, vb, vc, vl, 16'h0, 32'h0, new_tag()));
  endfunction

  function automatic void alu(int vd, int va, int vb, int vl, logic [15:0] pipe_function);
    issue(make_uop(UNIT_ALU, vd, va, vb, 0, vl, pipe_function, 32'h0, new_tag()));
  endfunction

  function automatic void store(int va, int vl);
    issue(make_uop(UNIT_STORE, 0, va, 0, 0, vl, 16'h0, 32'h0, new_tag()));
  endfunction

  // Instruction numbers follow the link order, so the next one taken is known in advance.
  function automatic int next_id();
    return model.accepted + uop_queue.size();
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(negedge clk);
      quiet = bench_idle() ? quiet + 1 : 0;
    end
  endtask

  task automatic wait_accepted(int id);
    while (model.accepted <= id) begin
      @(negedge clk);
    end
  endtask

  // Stores every register that holds a known element and checks the beats against the model.
  task automatic read_back();
    wait_idle();
    for (int r = 0; r < REGS; r++) begin
      if (model.register_touched(r)) begin
        store(r, 256);
      end
    end
    wait_idle();
  endtask

  task automatic reset_pipes();
    operand_stall = 0;
    result_stall = 0;
    load_gap = 0;
    store_stall = 0;
    uop_gap = 0;
    fma_hold = '0;
    alu_hold = '0;
    fma_result_hold = 1'b0;
    alu_result_hold = 1'b0;
    store_hold = 1'b0;
    load_early = 1'b0;
    load_delay = 0;
  endtask

  task automatic check_span(int id, int port, string name, int limit);
    string lanes;
    int longest;
    lanes = "";
    longest = 0;
    for (int k = 0; k < 8; k++) begin
      int expected;
      int seen;
      expected = (port == PORT_STORE || port == PORT_LOAD) ? beat_count(vl_of[id]) :
                 lane_count(vl_of[id], k);
      seen = span(id, port, k);
      if (expected > 0 && (seen < expected || seen > limit)) begin
        lanes = {lanes, $sformatf(" %0d", k)};
        longest = (seen > longest) ? seen : longest;
      end
      if (port == PORT_STORE || port == PORT_LOAD) begin
        break;
      end
    end
    if (lanes != "") begin
      fail($sformatf("%s: instruction %0d took up to %0d cycles, limit %0d, in lanes%s", name, id,
                     longest, limit, lanes));
    end
  endtask

  // Returns the read latency of an operand port, the same in every lane with elements.
  function automatic int read_latency(int id, int port, string name);
    int latency;
    latency = -1;
    for (int k = 0; k < 8; k++) begin
      longint index;
      index = key(id, port, k);
      if (lane_count(vl_of[id], k) > 0) begin
        if (!first_valid.exists(index)) begin
          fail($sformatf("lane %0d %s: instruction %0d never presented an element", k, name, id));
        end else if (latency < 0) begin
          latency = int'(first_valid[index] - accept_cycle[id]);
        end else if (latency != int'(first_valid[index] - accept_cycle[id])) begin
          fail($sformatf("lane %0d %s: instruction %0d read latency %0d, lane 0 had %0d", k, name,
                         id, first_valid[index] - accept_cycle[id], latency));
        end
      end
    end
    return latency;
  endfunction

  function automatic int max_span(int id, int port);
    int longest;
    longest = 0;
    for (int k = 0; k < 8; k++) begin
      if (span(id, port, k) > longest) begin
        longest = span(id, port, k);
      end
    end
    return longest;
  endfunction

  // APB ACCESS
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output int waits);
    bit done;
    u_apb.access(write, address, data, 64, read_data, error, done);
    waits = u_apb.waits;
    if (!done) begin
      fail($sformatf("APB %s of %h did not end within 64 cycles", write ? "write" : "read",
                     address));
    end
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask,
                            logic expected_error, string what);
    logic [31:0] read_data;
    logic error;
    int waits;
    apb_access(0, address, 32'h0, read_data, error, waits);
    if (error !== expected_error || (read_data & mask) !== (expected & mask)) begin
      fail($sformatf("APB read %s (%h): expected %h pslverr %b, seen %h pslverr %b", what, address,
                     expected, expected_error, read_data, error));
    end
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, logic expected_error);
    logic [31:0] read_data;
    logic error;
    int waits;
    apb_access(1, address, data, read_data, error, waits);
    if (error !== expected_error) begin
      fail($sformatf("APB write %h to %h: pslverr %b, expected %b", data, address, error,
                     expected_error));
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] read_data);
    logic error;
    int waits;
    apb_access(0, address, 32'h0, read_data, error, waits);
    if (error !== 1'b0) begin
      fail($sformatf("APB read of %h ended with pslverr", address));
    end
  endtask

  // TESTS

  // Random micro-ops over a small set of registers, so that chains, holds and reuse are frequent.
  task automatic random_program(int count, int first_register, int last_register);
    for (int i = 0; i < count; i++) begin
      int choice;
      int vl;
      int vd;
      int va;
      int vb;
      int vc;
      choice = pick(0, 99);
      vl = pick(0, 99);
      if (vl < 40) begin
        vl = 256;
      end else if (vl < 55) begin
        vl = pick(0, 16);
      end else if (vl < 97) begin
        vl = pick(0, 256);
      end else begin
        vl = pick(257, 511);
      end
      vd = pick(first_register, last_register);
      va = pick(first_register, last_register);
      vb = pick(first_register, last_register);
      vc = pick(first_register, last_register);
      if (choice < 25) begin
        load(vd, vl);
      end else if (choice < 50) begin
        fma(vd, va, vb, vc, vl);
      end else if (choice < 80) begin
        alu(vd, va, vb, vl, (pick(0, 3) == 0) ? 16'(draw()) : 16'(pick(0, 2)));
      end else begin
        store(va, vl);
      end
    end
  endtask

  task automatic preload(int first_register, int last_register);
    for (int r = first_register; r <= last_register; r++) begin
      load(r, 256);
    end
    wait_idle();
  endtask

  // Holds the operand ready of a few lanes low for a while, now and then.
  bit staller_run = 0;

  task automatic stall_lanes();
    while (staller_run) begin
      wait_cycles(pick(20, 120));
      if (staller_run) begin
        fma_hold = 8'(pick(0, 255));
        alu_hold = 8'(pick(0, 255));
        wait_cycles(pick(5, 60));
        fma_hold = '0;
        alu_hold = '0;
      end
    end
  endtask

  task automatic run_workload();
    int load_id;
    int fma_id;
    int alu_id;
    int store_id;
    int longest;
    int latency;
    int alu_latency_seen;
    int steady_longest;
    longint steady_start;
    int steady_ids [$];

    preload(2, 3);

    // Measured chain
    load_id = next_id();
    load(1, 256);
    fma_id = next_id();
    fma(4, 1, 2, 3, 256);
    alu_id = next_id();
    alu(5, 4, 1, 256, ALU_ADD);
    store_id = next_id();
    store(5, 256);
    wait_idle();

    longest = 0;
    for (int port = PORT_FMA_OP; port <= PORT_LOAD; port++) begin
      int id;
      id = (port == PORT_FMA_OP || port == PORT_FMA_RES) ? fma_id :
           (port == PORT_ALU_OP || port == PORT_ALU_RES) ? alu_id :
           (port == PORT_STORE) ? store_id : load_id;
      if (max_span(id, port) > longest) begin
        longest = max_span(id, port);
      end
      $display("chain port %0d instruction %0d: longest span %0d cycles", port, id,
               max_span(id, port));
    end
    latency = read_latency(fma_id, PORT_FMA_OP, "fma_op");
    alu_latency_seen = read_latency(alu_id, PORT_ALU_OP, "alu_op");
    $display("alu read latency in the chain %0d cycles", alu_latency_seen);
    $display("FIGURE chain_cycles %0d", longest);
    $display("FIGURE read_latency_cycles %0d", latency);
    if (longest > 32) begin
      fail($sformatf("chain took %0d cycles, target 32", longest));
    end
    if (latency > 12) begin
      fail($sformatf("read latency %0d cycles, target at most 12", latency));
    end

    // Steady stream of chains for the power activity
    steady_start = cycle;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    for (int i = 0; i < 8; i++) begin
      int base;
      base = 8 + 3 * i;
      steady_ids.push_back(next_id());
      load(base, 256);
      steady_ids.push_back(next_id());
      fma(base + 1, base, 2, 3, 256);
      steady_ids.push_back(next_id());
      alu(base + 2, base + 1, base, 256, 16'(i % 3));
      steady_ids.push_back(next_id());
      store(base + 2, 256);
    end
    wait_idle();
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    $display("FIGURE cycles %0d", cycle - steady_start);
    steady_longest = 0;
    foreach (steady_ids[i]) begin
      for (int port = PORT_FMA_OP; port <= PORT_LOAD; port++) begin
        if (max_span(steady_ids[i], port) > steady_longest) begin
          steady_longest = max_span(steady_ids[i], port);
        end
      end
    end
    $display("steady chains: longest stream span %0d cycles", steady_longest);
  endtask

  // A lone ALU, FMA and STORE from the banks, each at full rate with its first element at E12.
  task automatic check_lone(int base, string when);
    int id;
    int latency;

    id = next_id();
    alu(base + 5, base, base + 1, 256, ALU_XOR);
    wait_idle();
    check_span(id, PORT_ALU_OP, {"alu_op ", when}, 32);
    check_span(id, PORT_ALU_RES, {"alu_res ", when}, 32);
    latency = read_latency(id, PORT_ALU_OP, "alu_op");
    $display("lone ALU %s: span %0d cycles, read latency %0d", when, max_span(id, PORT_ALU_OP),
             latency);
    if (latency != 12) begin
      fail($sformatf("lone ALU %s: read latency %0d, must be 12", when, latency));
    end

    id = next_id();
    fma(base + 6, base, base + 1, base + 2, 256);
    wait_idle();
    check_span(id, PORT_FMA_OP, {"fma_op ", when}, 32);
    check_span(id, PORT_FMA_RES, {"fma_res ", when}, 32);
    latency = read_latency(id, PORT_FMA_OP, "fma_op");
    $display("lone FMA %s: span %0d cycles, read latency %0d", when, max_span(id, PORT_FMA_OP),
             latency);
    if (latency != 12) begin
      fail($sformatf("lone FMA %s: read latency %0d, must be 12", when, latency));
    end

    id = next_id();
    store(base + 6, 256);
    wait_idle();
    check_span(id, PORT_STORE, {"st_data ", when}, 32);
  endtask

  // OFFSET CASES
  localparam int NO_UNIT = -1;
  localparam int OFFSET_CASES = 8;

  int offset_units [OFFSET_CASES][3] = '{
    '{UNIT_FMA, UNIT_ALU, NO_UNIT},
    '{UNIT_ALU, UNIT_FMA, NO_UNIT},
    '{UNIT_ALU, UNIT_FMA, UNIT_STORE},
    '{UNIT_FMA, UNIT_STORE, UNIT_ALU},
    '{UNIT_STORE, UNIT_FMA, UNIT_ALU},
    '{UNIT_STORE, UNIT_ALU, UNIT_FMA},
    '{UNIT_ALU, UNIT_STORE, UNIT_FMA},
    '{UNIT_FMA, UNIT_ALU, UNIT_STORE}
  };
  int offset_gaps [OFFSET_CASES][2] = '{
    '{9, 0}, '{9, 0}, '{9, 9}, '{8, 9}, '{8, 9}, '{8, 9}, '{9, 1}, '{9, 1}
  };
  int longest_offset_span = 0;

  function automatic int issue_unit(int unit);
    int id;
    id = next_id();
    case (unit)
      UNIT_FMA: fma(20, 1, 2, 3, 256);
      UNIT_ALU: alu(21, 4, 5, 256, ALU_SUB);
      default: store(5, 256);
    endcase
    return id;
  endfunction

  function automatic int unit_port(int unit);
    return (unit == UNIT_FMA) ? PORT_FMA_OP : (unit == UNIT_ALU) ? PORT_ALU_OP : PORT_STORE;
  endfunction

  function automatic string offset_name(int c);
    string name;
    name = "";
    for (int i = 0; i < 3 && offset_units[c][i] != NO_UNIT; i++) begin
      if (i > 0) begin
        name = {name, $sformatf(" +%0d ", offset_gaps[c][i - 1])};
      end
      name = {name, (offset_units[c][i] == UNIT_FMA) ? "FMA" :
                    (offset_units[c][i] == UNIT_ALU) ? "ALU" : "STORE"};
    end
    return name;
  endfunction

  task automatic run_lone();
    preload(1, 5);
    check_lone(1, "from reset");

    // FMA and ALU taken one cycle apart, both starting on the even bank, in every frame phase
    for (int order = 0; order < 2; order++) begin
      for (int phase = 0; phase < 4; phase++) begin
        int fma_id;
        int alu_id;
        while (cycle % 4 != phase) begin
          @(negedge clk);
        end
        if (order == 0) begin
          fma_id = next_id();
          fma(8 + phase, 1, 2, 3, 256);
          alu_id = next_id();
          alu(12 + phase, 4, 5, 256, ALU_SUB);
        end else begin
          alu_id = next_id();
          alu(12 + phase, 4, 5, 256, ALU_SUB);
          fma_id = next_id();
          fma(8 + phase, 1, 2, 3, 256);
        end
        wait_idle();
        if (accept_cycle[fma_id] - accept_cycle[alu_id] != (order == 0 ? -1 : 1)) begin
          fail("FMA and ALU were not taken one cycle apart");
        end
        check_span(fma_id, PORT_FMA_OP, "fma_op", 32);
        check_span(alu_id, PORT_ALU_OP, "alu_op", 32);
        check_span(fma_id, PORT_FMA_RES, "fma_res", 32);
        check_span(alu_id, PORT_ALU_RES, "alu_res", 32);
        $display("pair order %0d phase %0d: fma span %0d latency %0d, alu span %0d latency %0d",
                 order, phase, max_span(fma_id, PORT_FMA_OP),
                 read_latency(fma_id, PORT_FMA_OP, "fma_op"), max_span(alu_id, PORT_ALU_OP),
                 read_latency(alu_id, PORT_ALU_OP, "alu_op"));
      end
    end

    // ALU starting beside a running FMA and STORE
    // The FMA's streams hold five or six elements when the ALU's streams start empty. Slot owners
    // go first, so the FMA keeps its slots and every stream spans 32 in every frame phase. An order
    // by buffered count alone would give the ALU both banks in FMA b's slot and the odd bank in
    // FMA c's, and FMA c would run dry once.
    for (int store_offset = 2; store_offset <= 10; store_offset += 8) begin
      for (int phase = 0; phase < 4; phase++) begin
        int fma_id;
        int store_id;
        int alu_id;
        wait_phase(phase);
        fma_id = next_id();
        fma(16, 1, 2, 3, 256);
        wait_accepted(fma_id);
        wait_cycles(store_offset - 2);
        store_id = next_id();
        store(4, 256);
        wait_accepted(store_id);
        wait_cycles(8);
        alu_id = next_id();
        alu(17, 5, 1, 256, ALU_SUB);
        wait_idle();
        if (accept_cycle[store_id] - accept_cycle[fma_id] != store_offset ||
            accept_cycle[alu_id] - accept_cycle[store_id] != 10) begin
          fail($sformatf("FMA, STORE and ALU taken %0d and %0d cycles apart, bench out of step",
                         accept_cycle[store_id] - accept_cycle[fma_id],
                         accept_cycle[alu_id] - accept_cycle[store_id]));
        end
        check_span(fma_id, PORT_FMA_OP, "fma_op beside a later ALU", 32);
        check_span(store_id, PORT_STORE, "st_data beside a later ALU", 32);
        check_span(alu_id, PORT_ALU_OP, "alu_op beside a running FMA", 32);
        $display("FMA, STORE %0d later, ALU 10 after it, phase %0d: spans %0d %0d %0d",
                 store_offset, phase, max_span(fma_id, PORT_FMA_OP),
                 max_span(store_id, PORT_STORE), max_span(alu_id, PORT_ALU_OP));
      end
    end

    // Independent FMA, ALU and STORE at other offsets
    // These are the offsets at which the arbitration order gives the longest spans. The
    // specification gives no bound for them, so the spans are printed and not checked.
    longest_offset_span = 0;
    foreach (offset_units[c]) begin
      for (int phase = 0; phase < 4; phase++) begin
        int ids [3];
        int count;
        string spans;
        wait_phase(phase);
        count = (offset_units[c][2] == NO_UNIT) ? 2 : 3;
        ids[0] = issue_unit(offset_units[c][0]);
        for (int i = 1; i < count; i++) begin
          if (offset_gaps[c][i - 1] > 1) begin
            wait_accepted(ids[i - 1]);
            wait_cycles(offset_gaps[c][i - 1] - 2);
          end
          ids[i] = issue_unit(offset_units[c][i]);
        end
        wait_idle();
        spans = "";
        for (int i = 0; i < count; i++) begin
          int seen;
          if (i > 0 &&
              accept_cycle[ids[i]] - accept_cycle[ids[i - 1]] != offset_gaps[c][i - 1]) begin
            fail($sformatf("offset case %s: taken %0d cycles apart, bench out of step",
                           offset_name(c), accept_cycle[ids[i]] - accept_cycle[ids[i - 1]]));
          end
          seen = max_span(ids[i], unit_port(offset_units[c][i]));
          spans = {spans, $sformatf(" %0d", seen)};
          longest_offset_span = (seen > longest_offset_span) ? seen : longest_offset_span;
        end
        $display("offset case %s phase %0d: spans%s", offset_name(c), phase, spans);
      end
    end
    $display("offset cases: longest span %0d cycles", longest_offset_span);
  endtask

  task automatic run_random();
    int count;
    logic [31:0] value;
    count = 60;
    void'($value$plusargs("count=%d", count));
    void'($value$plusargs("operand_stall=%d", operand_stall));
    void'($value$plusargs("result_stall=%d", result_stall));
    void'($value$plusargs("load_gap=%d", load_gap));
    void'($value$plusargs("store_stall=%d", store_stall));
    void'($value$plusargs("uop_gap=%d", uop_gap));
    if ($test$plusargs("load_early")) begin
      load_early = 1'b1;
    end
    preload(1, 10);
    staller_run = 1;
    fork
      stall_lanes();
    join_none
    random_program(count, 1, 10);
    wait_idle();
    staller_run = 0;
    wait_cycles(130);
    reset_pipes();

    // Counters and ERROR against the bench's own counts
    apb_expect(REG_UOP_COUNT, 32'(uop_transfers), '1, 1'b0, "UOP_COUNT after random traffic");
    apb_expect(REG_LD_COUNT, 32'(ld_transfers), '1, 1'b0, "LD_COUNT after random traffic");
    apb_expect(REG_ST_COUNT, 32'(st_transfers), '1, 1'b0, "ST_COUNT after random traffic");
    apb_expect(REG_ERROR, model.error_register(), '1, 1'b0, "ERROR after random traffic");
    apb_read(REG_HOLD_COUNT, value);
    $display("HOLD_COUNT after random traffic: %0d", value);

    // A stall or a dropped group that left a stream's count wrong shows as lost rate here.
    check_lone(1, "after random traffic");
  endtask

  // A chained reader of 256 elements against a shorter writer of each kind.
  task automatic run_short_writer();
    int lengths [5] = '{0, 1, 3, 8, 33};
    int late_lengths [2] = '{160, 72};
    preload(20, 23);
    foreach (lengths[i]) begin
      for (int writer = 0; writer < 3; writer++) begin
        int reader_id;
        load(1, 256);
        wait_idle();
        load_delay = 20;
        case (writer)
          0: load(1, lengths[i]);
          1: alu(1, 20, 21, lengths[i], ALU_SUB);
          default: fma(1, 20, 21, 22, lengths[i]);
        endcase
        reader_id = next_id();
        if (writer == 1) begin
          fma(2, 1, 23, 1, 256);
        end else begin
          alu(2, 1, 23, 256, ALU_ADD);
        end
        store(1, 256);
        wait_idle();
        load_delay = 0;
        $display("writer %0d of %0d elements: reader span %0d", writer, lengths[i],
                 max_span(reader_id, writer == 1 ? PORT_FMA_OP : PORT_ALU_OP));
      end
    end

    // Reader that arrives after its writer's first result
    // The writer has produced when the reader arrives, so the reader starts on the banks and
    // takes each group only once it is committed. Results and load beats come about one in three
    // cycles, so the reader waits at every group up to the writer's last one (20 and 9 elements
    // per lane, groups 4 and 2). A STORE of one element per lane follows the reader, so that no
    // other count on the link matches the writer's.
    foreach (late_lengths[i]) begin
      for (int writer = 0; writer < 2; writer++) begin
        int writer_id;
        int reader_id;
        load(1, 256);
        wait_idle();
        writer_id = next_id();
        if (writer == 0) begin
          fma(1, 20, 21, 22, late_lengths[i]);
        end else begin
          load_gap = 67;
          load(1, late_lengths[i]);
        end
        wait_first_transfer(writer_id, writer == 0 ? PORT_FMA_RES : PORT_LOAD);
        reader_id = next_id();
        alu(2, 1, 1, 256, ALU_ADD);
        store(20, 8);
        while (!bench_idle()) begin
          fma_result_hold = 1'b1;
          wait_cycles(2);
          fma_result_hold = 1'b0;
          wait_cycles(1);
        end
        load_gap = 0;
        store(1, 256);
        wait_idle();
        $display("reader started after the first result of writer %0d of %0d elements: span %0d",
                 writer, late_lengths[i], max_span(reader_id, PORT_ALU_OP));
      end
    end
  endtask

  task automatic run_vector_lengths();
    int lengths [6] = '{0, 1, 7, 9, 255, 256};
    preload(1, 4);
    preload(10, 12);
    foreach (lengths[i]) begin
      int vl;
      vl = lengths[i];
      load(10, vl);
      fma(11, 10, 1, 2, vl);
      alu(12, 11, 10, vl, ALU_XOR);
      store(12, vl);
      store(10, vl);
      store(11, vl);
      if (i % 2 == 1) begin
        wait_idle();
      end
    end
    wait_idle();

    // Each unit alone at every length, on the upper registers. The ALU's function field has its
    // upper bits set, which the block must not read (the pipe takes it as an add).
    preload(60, 63);
    foreach (lengths[i]) begin
      load(40 + i, lengths[i]);
      wait_idle();
      alu(46 + i, 60, 61, lengths[i], 16'hfffc);
      wait_idle();
      fma(52 + i, 61, 62, 63, lengths[i]);
      wait_idle();
      store(60 + (i % 4), lengths[i]);
      wait_idle();
    end
  endtask

  task automatic run_store_backpressure();
    int alu_id;
    preload(1, 4);

    // Random stalls on back-to-back stores
    store_stall = 60;
    for (int r = 1; r <= 4; r++) begin
      store(r, 256);
    end
    wait_idle();

    // A writer never waits for its chained store.
    store_stall = 0;
    store_hold = 1'b1;
    alu_id = next_id();
    alu(5, 1, 2, 256, ALU_ADD);
    store(5, 256);
    wait_accepted(alu_id);
    wait_cycles(150);
    check_span(alu_id, PORT_ALU_RES, "alu_res", 32);
    if (model.alu_operands[0].size() != 0 || alu_busy != 0) begin
      fail("ALU did not finish while its chained store was held");
    end
    store_hold = 1'b0;
    wait_idle();

    // Long holds in the middle of a chain
    load(6, 256);
    fma(7, 6, 1, 2, 256);
    store(7, 256);
    alu(8, 7, 6, 256, ALU_SUB);
    store(8, 256);
    for (int i = 0; i < 6; i++) begin
      wait_cycles(pick(5, 40));
      store_hold = 1'b1;
      wait_cycles(pick(10, 100));
      store_hold = 1'b0;
    end
    wait_idle();

    // Heavy random stalls with chains
    store_stall = 80;
    random_program(20, 1, 8);
    wait_idle();
    store_stall = 0;
  endtask

  // A CTRL write of 0 over CTRL at 1, or a read of CTRL at 0, with its setup phase from E0 to E1.
  // The core reset falls fall_offset ns after E0 and is released 0.45 clk periods after edge
  // release_edge, where edge 0 is the last rising edge of clk before E1. A reset that falls after
  // E1 but within two clk periods of it comes before the core can have seen the request, so the
  // access must then end with pslverr.
  task automatic setup_phase_cut(bit write, real fall_offset, int release_edge,
                                 output logic refused);
    realtime setup_start;
    realtime edge_zero;
    realtime fall_time;
    realtime release_time;
    bit in_setup;
    bit unseen;
    bit done;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    logic error;
    int waits;
    string name;

    apb_write(REG_CTRL, write ? 32'h1 : 32'h0, 1'b0);
    // The access is queued on a falling edge of pclk and starts on the next rising one.
    u_apb.access_queue(write, REG_CTRL, 32'h0, 64);
    setup_start = $realtime + 5.0;
    edge_zero = clk_rise_time + $floor((setup_start + 10.0 - clk_rise_time) / clk_rise_period) *
                clk_rise_period;
    fall_time = setup_start + fall_offset;
    release_time = edge_zero + (real'(release_edge) + 0.45) * clk_rise_period;
    in_setup = fall_offset < 10.0;
    unseen = !in_setup && fall_offset < 10.0 + 2.0 * clk_rise_period;
    name = $sformatf("%s with core reset at %0.3f ns to %0.3f ns, setup phase %0.3f ns to %0.3f ns",
                     write ? "CTRL write" : "CTRL read", fall_time, release_time, setup_start,
                     setup_start + 10.0);

    // Reset
    #(fall_time - $realtime);
    if (psel !== 1'b1 || penable !== (in_setup ? 1'b0 : 1'b1)) begin
      fail($sformatf("%s: psel %b penable %b when the reset fell, bench out of step", name, psel,
                     penable));
    end
    rst_n = 1'b0;
    forget_core();
    #(release_time - $realtime);
    rst_n = 1'b1;

    // Outcome of the cut access
    u_apb.wait_result(done, data, refused, waits);
    if (!done) begin
      fail($sformatf("%s: the access never ended", name));
    end else if (refused === 1'b1 && data !== 32'h0) begin
      fail($sformatf("%s: pslverr with read data %h", name, data));
    end else if (unseen && refused !== 1'b1) begin
      fail($sformatf("%s: ended without pslverr, data %h, before the core saw the request", name,
                     data));
    end else if (!write && refused === 1'b0 && data !== (in_setup ? 32'h1 : 32'h0)) begin
      fail($sformatf("%s: read %h without pslverr, expected %h", name, data,
                     in_setup ? 32'h1 : 32'h0));
    end

    // A write took effect only if it ended without pslverr after a reset in its setup phase.
    u_apb.idle(4);
    value = 1;
    for (int i = 0; i < 20 && value[0] !== 1'b0; i++) begin
      apb_access(0, REG_STATUS, 32'h0, value, error, waits);
    end
    expected = (write && in_setup && refused === 1'b0) ? 32'h0 : 32'h1;
    apb_access(0, REG_CTRL, 32'h0, value, error, waits);
    $display("%s: pslverr %b data %h, CTRL %h after", name, refused, data, value);
    if (error !== 1'b0 || value !== expected) begin
      fail($sformatf("%s: ended with pslverr %b, then CTRL read %h pslverr %b, expected %h", name,
                     refused, value, error, expected));
    end
  endtask

  // Core reset at four phases of clk, then APB reset at three phases of pclk.
  task automatic run_reset();
    real assert_phase [4] = '{0.07, 0.31, 0.55, 0.83};
    real release_phase [4] = '{0.45, 0.9, 0.2, 0.66};
    logic [31:0] value;
    logic error;
    int waits;
    string which;

    which = "both";
    void'($value$plusargs("reset=%s", which));

    for (int trial = 0; trial < 4 && which != "apb"; trial++) begin
      int id;
      longint first_edge;
      longint uops_at_release;

      operand_stall = 20;
      result_stall = 10;
      load_gap = 10;
      store_stall = 10;
      preload(1, 6);
      if (trial == 0) begin
        apb_write(REG_CTRL, 32'h0, 1'b0);
        apb_expect(REG_CTRL, 32'h0, 32'h3, 1'b0, "CTRL after write");
      end
      random_program(30, 1, 8);
      wait_cycles(60 + 23 * trial);

      // Assert in mid-traffic
      @(posedge clk);
      #(assert_phase[trial] * period_ns);
      rst_n = 1'b0;
      forget_core();
      reset_pipes();
      if (trial == 0) begin
        // Registers of the core domain are refused while the core is in reset.
        value = 0;
        for (int i = 0; i < 20 && value[0] !== 1'b1; i++) begin
          apb_access(0, REG_STATUS, 32'h0, value, error, waits);
        end
        if (value[0] !== 1'b1) begin
          fail("STATUS.CORE_RESET did not rise during core reset");
        end
        apb_access(0, REG_CTRL, 32'h0, value, error, waits);
        if (error !== 1'b1 || value !== 32'h0 || waits != 0) begin
          fail($sformatf("CTRL read in core reset: data %h pslverr %b wait states %0d", value,
                         error, waits));
        end
        apb_write(REG_CTRL, 32'h0, 1'b1);
      end else begin
        wait_cycles(5 + 3 * trial);
      end

      // Release and take a micro-op and a load beat in the first cycle
      @(posedge clk);
      #(release_phase[trial] * period_ns);
      rst_n = 1'b1;
      load_early = 1'b1;
      id = next_id();
      load(7, 256);
      @(posedge clk);
      @(negedge clk);
      first_edge = cycle - 1;
      uops_at_release = uop_transfers;
      wait_accepted(id);
      if (accept_cycle[id] != first_edge + 2) begin
        fail($sformatf("micro-op offered from the core reset release taken %0d edges after it",
                       accept_cycle[id] - first_edge + 1));
      end
      load_early = 1'b0;

      // Work after the reset
      load(8, 256);
      fma(9, 7, 8, 7, 256);
      alu(10, 9, 8, 256, ALU_XOR);
      store(10, 200);
      wait_idle();
      if (trial == 0) begin
        value = 1;
        for (int i = 0; i < 20 && value[0] !== 1'b0; i++) begin
          apb_access(0, REG_STATUS, 32'h0, value, error, waits);
        end
        apb_expect(REG_CTRL, 32'h1, 32'h3, 1'b0, "CTRL after core reset");
        apb_expect(REG_UOP_COUNT, 32'(uop_transfers - uops_at_release), '1, 1'b0,
                   "UOP_COUNT after core reset");
      end
    end
    reset_pipes();

    // Store beats held across a core reset
    // st_ready stays low from before the reset until well after the release, so beats of the cut
    // STORE wait at the output. The reset drops them, and st_valid must stay 0 until a new STORE.
    if (which != "apb") begin
      int id;
      id = next_id();
      store(1, 256);
      wait_first_transfer(id, PORT_STORE);
      store_hold = 1'b1;
      wait_cycles(10);
      @(posedge clk);
      #(0.4 * period_ns);
      rst_n = 1'b0;
      forget_core();
      wait_cycles(5);
      @(posedge clk);
      #(0.3 * period_ns);
      rst_n = 1'b1;
      for (int release_edge = 1; release_edge <= 12; release_edge++) begin
        @(posedge clk);
        #(0.1 * period_ns);
        if (st_valid !== 1'b0) begin
          fail($sformatf("st_valid %b after edge R%0d of the core reset release, with no STORE",
                         st_valid, release_edge));
        end
      end
      store_hold = 1'b0;
      load(7, 256);
      store(7, 256);
      wait_idle();
    end

    for (int trial = 0; trial < 3 && which != "core"; trial++) begin
      real assert_phase_apb [3] = '{1.3, 4.9, 8.1};
      real release_phase_apb [3] = '{2.7, 6.2, 9.4};
      bit done;
      longint uops_at_clear;
      logic [31:0] stopped [4];

      // The second trial stops the counters. CTRL is in the core domain, so it must keep the 0
      // through the APB reset and the counters must not move.
      apb_write(REG_CTRL, (trial == 1) ? 32'h0 : 32'h3, 1'b0);
      uops_at_clear = uop_transfers;
      if (trial == 1) begin
        for (int i = 0; i < 4; i++) begin
          apb_read(REG_UOP_COUNT + 12'(4 * i), stopped[i]);
        end
      end
      operand_stall = 15;
      preload(1, 6);
      random_program(25, 1, 8);
      wait_cycles(40);

      // Assert, and offer an access that must not end while presetn is low
      @(posedge pclk);
      #(assert_phase_apb[trial]);
      presetn = 1'b0;
      u_apb.access(0, REG_ID, 32'h0, 6, value, error, done);
      if (done) begin
        fail("APB access ended while presetn was low");
      end
      @(posedge pclk);
      #(release_phase_apb[trial]);
      presetn = 1'b1;

      // An access whose setup phase is the first cycle after release
      @(posedge pclk);
      case (trial)
        0: apb_expect(REG_ID, ID_VALUE, '1, 1'b0, "ID after APB reset");
        1: apb_expect(REG_CTRL, 32'h0, '1, 1'b0, "CTRL after APB reset");
        default: apb_expect(REG_STATUS, 32'h0, 32'h1, 1'b0, "STATUS after APB reset");
      endcase
      wait_idle();
      if (trial == 1) begin
        apb_expect(REG_UOP_COUNT, stopped[0], '1, 1'b0, "UOP_COUNT stopped across APB reset");
        apb_expect(REG_HOLD_COUNT, stopped[1], '1, 1'b0, "HOLD_COUNT stopped across APB reset");
        apb_expect(REG_LD_COUNT, stopped[2], '1, 1'b0, "LD_COUNT stopped across APB reset");
        apb_expect(REG_ST_COUNT, stopped[3], '1, 1'b0, "ST_COUNT stopped across APB reset");
      end else begin
        apb_expect(REG_UOP_COUNT, 32'(uop_transfers - uops_at_clear), '1, 1'b0,
                   "UOP_COUNT across APB reset");
      end
    end
    reset_pipes();

    // A CTRL write of 0 and a read behind it, cut by a core reset of 4 or 45 cycles that falls at
    // one of 16 offsets after the write's request is raised. Both accesses must end, a refused
    // one reads 0, and the reset undoes the write.
    for (int trial = 0; trial < 16 && which != "apb"; trial++) begin
      bit done [2];
      logic [31:0] data [2];
      logic refused [2];
      int result_waits;

      u_apb.access_queue(1, REG_CTRL, 32'h0, 64);
      u_apb.access_queue(0, REG_CTRL, 32'h0, 64);
      #(7.5 + 3.5 * trial);
      rst_n = 1'b0;
      forget_core();
      wait_cycles((trial % 2 == 0) ? 4 : 45);
      @(posedge clk);
      #(0.45 * period_ns);
      rst_n = 1'b1;
      for (int i = 0; i < 2; i++) begin
        u_apb.wait_result(done[i], data[i], refused[i], result_waits);
      end
      $display("core reset at offset %0d: write pslverr %b, read pslverr %b data %h", trial,
               refused[0], refused[1], data[1]);
      if (!done[0] || !done[1]) begin
        fail($sformatf("core reset at offset %0d cut an APB access that never ended", trial));
      end
      if ((refused[0] === 1'b1 && data[0] !== 32'h0) || (refused[1] === 1'b1 && data[1] !== 32'h0)
          || (refused[1] === 1'b0 && data[1][31:1] !== 31'h0)) begin
        fail($sformatf("core reset at offset %0d: write pslverr %b data %h, read pslverr %b data %h",
                       trial, refused[0], data[0], refused[1], data[1]));
      end
      value = 1;
      for (int i = 0; i < 20 && value[0] !== 1'b0; i++) begin
        apb_access(0, REG_STATUS, 32'h0, value, error, waits);
      end
      apb_expect(REG_CTRL, 32'h1, '1, 1'b0, "CTRL after a core reset cut its write");
    end

    // A CTRL read cut by a core reset that falls at one of 24 offsets from the raise of its request
    // to past the end of the access, with CTRL at 1 before the reset and after it. A read that ends
    // normally returns what the core answered before its reset, which is 1, and a refused one
    // reads 0.
    for (int trial = 0; trial < 24 && which != "apb"; trial++) begin
      bit done;
      logic [31:0] data;
      logic refused;
      int result_waits;
      real offset;

      apb_write(REG_CTRL, 32'h1, 1'b0);
      offset = 15.5 + 1.5 * trial;
      u_apb.access_queue(0, REG_CTRL, 32'h0, 64);
      #(offset);
      rst_n = 1'b0;
      forget_core();
      wait_cycles((trial % 2 == 0) ? 4 : 45);
      @(posedge clk);
      #(0.45 * period_ns);
      rst_n = 1'b1;
      u_apb.wait_result(done, data, refused, result_waits);
      if (!done || (refused === 1'b1 && data !== 32'h0) || (refused === 1'b0 && data !== 32'h1)) begin
        fail($sformatf("core reset %0.1f ns into a CTRL read: ended %b, pslverr %b, data %h",
                       offset, done, refused, data));
      end
      value = 1;
      for (int i = 0; i < 20 && value[0] !== 1'b0; i++) begin
        apb_access(0, REG_STATUS, 32'h0, value, error, waits);
      end
    end

    // SETUP PHASE CUTS
    // A fall is paired only with the release edges that come at least a clk period after it when
    // edge 0 lies a whole period before the end of the setup phase, so every pair holds at any
    // phase of clk.
    if (which != "apb") begin
      real fall_offsets [5] = '{0.6, 3.9, 7.2, 10.3, 10.9};
      int release_edges [6] = '{-4, -2, -1, 0, 3, 40};
      int trials [2] = '{0, 0};
      int refusals [2] = '{0, 0};

      for (int kind = 0; kind < 2; kind++) begin
        foreach (fall_offsets[f]) begin
          foreach (release_edges[r]) begin
            real earliest_release;
            logic refused;
            earliest_release = 10.0 + (real'(release_edges[r]) - 0.55) * period_ns;
            if (earliest_release >= fall_offsets[f] + period_ns) begin
              setup_phase_cut(kind == 0, fall_offsets[f], release_edges[r], refused);
              trials[kind]++;
              refusals[kind] += (refused === 1'b1) ? 1 : 0;
            end
          end
        end
      end
      $display("setup phase cuts: %0d of %0d writes and %0d of %0d reads ended with pslverr",
               refusals[0], trials[0], refusals[1], trials[1]);
    end

    // TEST MODE
    // test_mode changes only while both resets are low. No clock edge may see scan_en, because
    // the chains exist only in the netlist, so it is raised in the high phase of clk while the
    // clock gates' latches are closed.
    if (which == "both") begin
      int id;
      longint first_edge;

      @(posedge clk);
      #(0.4 * period_ns);
      rst_n = 1'b0;
      presetn = 1'b0;
      forget_core();
      wait_cycles(3);
      test_mode = 1'b1;
      for (int i = 0; i < 8; i++) begin
        @(posedge clk);
        #(0.1 * period_ns);
        scan_en = 1'b1;
        scan_in = 37'(mix({32'(seed), 32'(i)}));
        #(0.3 * period_ns);
        scan_en = 1'b0;
      end
      scan_in = '0;

      // The synchronizers are transparent, so a micro-op offered from the release is taken on
      // the second edge.
      @(posedge clk);
      #(0.6 * period_ns);
      presetn = 1'b1;
      rst_n = 1'b1;
      load_early = 1'b1;
      id = next_id();
      load(7, 256);
      @(posedge clk);
      @(negedge clk);
      first_edge = cycle - 1;
      wait_accepted(id);
      if (accept_cycle[id] != first_edge + 1) begin
        fail($sformatf("test mode: micro-op offered from the release taken %0d edges after it",
                       accept_cycle[id] - first_edge + 1));
      end
      load_early = 1'b0;
      load(8, 256);
      fma(9, 7, 8, 7, 256);
      store(9, 256);
      wait_idle();

      // Back to functional mode through a reset
      @(posedge clk);
      #(0.2 * period_ns);
      rst_n = 1'b0;
      presetn = 1'b0;
      forget_core();
      wait_cycles(3);
      test_mode = 1'b0;
      wait_cycles(3);
      @(posedge clk);
      #(0.5 * period_ns);
      presetn = 1'b1;
      rst_n = 1'b1;
      wait_cycles(4);
      while (apb_release_edges < 3) begin
        @(negedge clk);
      end
      load(7, 256);
      alu(9, 7, 7, 256, ALU_SUB);
      store(9, 256);
      wait_idle();
      apb_expect(REG_UOP_COUNT, 32'h3, '1, 1'b0, "UOP_COUNT after leaving test mode");
    end
    reset_pipes();
  endtask

  task automatic run_apb();
    bit done;
    logic [31:0] value;
    logic error;
    int waits;
    longint uops;
    longint beats_in;
    longint beats_out;

    // pclk domain registers
    apb_access(0, REG_ID, 32'h0, value, error, waits);
    if (value !== ID_VALUE || error !== 1'b0 || waits != 0) begin
      fail($sformatf("ID: %h pslverr %b wait states %0d", value, error, waits));
    end
    apb_expect(12'h003, ID_VALUE, '1, 1'b0, "ID with paddr[1:0] set");
    apb_write(REG_ID, 32'h0, 1'b0);
    apb_expect(REG_ID, ID_VALUE, '1, 1'b0, "ID after write");
    apb_expect(REG_STATUS, 32'h0, '1, 1'b0, "STATUS when idle");
    for (int i = 0; i < 3; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h020 : (i == 1) ? 12'h7f0 : 12'hffc;
      apb_access(0, address, 32'h0, value, error, waits);
      if (error !== 1'b1 || value !== 32'h0 || waits != 0) begin
        fail($sformatf("unmapped %h: data %h pslverr %b wait states %0d", address, value, error,
                       waits));
      end
      apb_write(address, 32'hffff_ffff, 1'b1);
    end

    // Core domain registers and their wait states
    u_apb.idle(2);
    apb_access(0, REG_CTRL, 32'h0, value, error, waits);
    if (value !== 32'h1 || error !== 1'b0) begin
      fail($sformatf("CTRL reset value: %h pslverr %b", value, error));
    end
    $display("CTRL read after an idle cycle: %0d wait states", waits);
    if (waits != 3) begin
      fail($sformatf("CTRL read after an idle cycle took %0d wait states, 3 expected", waits));
    end
    u_apb.access_queue(0, REG_CTRL, 32'h0, 64);
    u_apb.access_queue(0, REG_ERROR, 32'h0, 64);
    u_apb.wait_result(done, value, error, waits);
    u_apb.wait_result(done, value, error, waits);
    $display("read of ERROR right after a core access: %0d wait states", waits);
    if (waits != 4) begin
      fail($sformatf("back-to-back core access took %0d wait states, 4 expected", waits));
    end
    if (value !== 32'h0) begin
      fail($sformatf("ERROR reset value %h", value));
    end
    apb_expect(REG_UOP_COUNT, 32'h0, '1, 1'b0, "UOP_COUNT reset value");
    apb_expect(REG_HOLD_COUNT, 32'h0, '1, 1'b0, "HOLD_COUNT reset value");
    apb_expect(REG_LD_COUNT, 32'h0, '1, 1'b0, "LD_COUNT reset value");
    apb_expect(REG_ST_COUNT, 32'h0, '1, 1'b0, "ST_COUNT reset value");

    // Counters, with one instruction at a time so that nothing is held
    for (int r = 1; r <= 4; r++) begin
      load(r, 256);
      wait_idle();
    end
    fma(5, 1, 2, 3, 256);
    wait_idle();
    store(5, 100);
    wait_idle();
    apb_expect(REG_UOP_COUNT, 32'(uop_transfers), '1, 1'b0, "UOP_COUNT");
    apb_expect(REG_LD_COUNT, 32'(ld_transfers), '1, 1'b0, "LD_COUNT");
    apb_expect(REG_ST_COUNT, 32'(st_transfers), '1, 1'b0, "ST_COUNT");
    apb_expect(REG_HOLD_COUNT, 32'h0, '1, 1'b0, "HOLD_COUNT without hazards");

    // Counting stops with COUNT_EN at 0
    apb_write(REG_CTRL, 32'h0, 1'b0);
    apb_expect(REG_CTRL, 32'h0, '1, 1'b0, "CTRL after write 0");
    uops = uop_transfers;
    beats_in = ld_transfers;
    beats_out = st_transfers;
    load(6, 256);
    store(6, 256);
    wait_idle();
    apb_expect(REG_UOP_COUNT, 32'(uops), '1, 1'b0, "UOP_COUNT with COUNT_EN 0");
    apb_expect(REG_LD_COUNT, 32'(beats_in), '1, 1'b0, "LD_COUNT with COUNT_EN 0");
    apb_expect(REG_ST_COUNT, 32'(beats_out), '1, 1'b0, "ST_COUNT with COUNT_EN 0");

    // Clear and enable, then a held micro-op counts
    apb_write(REG_CTRL, 32'h3, 1'b0);
    apb_expect(REG_CTRL, 32'h1, '1, 1'b0, "CTRL after clear");
    apb_expect(REG_UOP_COUNT, 32'h0, '1, 1'b0, "UOP_COUNT after clear");
    uops = uop_transfers;
    beats_in = ld_transfers;
    load_delay = 60;
    load(7, 256);
    alu(7, 1, 2, 256, ALU_ADD);
    wait_cycles(20);
    apb_expect(REG_STATUS, 32'h2, 32'h3, 1'b0, "STATUS.BUSY with work in flight");
    wait_idle();
    load_delay = 0;
    apb_expect(REG_UOP_COUNT, 32'(uop_transfers - uops), '1, 1'b0, "UOP_COUNT after clear");
    apb_expect(REG_LD_COUNT, 32'(ld_transfers - beats_in), '1, 1'b0, "LD_COUNT after clear");
    apb_access(0, REG_HOLD_COUNT, 32'h0, value, error, waits);
    $display("HOLD_COUNT after a write-after-write hold: %0d", value);
    if (value == 0 || error !== 1'b0) begin
      fail("HOLD_COUNT did not count a write-after-write hold");
    end
    apb_expect(REG_STATUS, 32'h0, 32'h3, 1'b0, "STATUS.BUSY when drained");

    // ERROR captures the first flagged tag, W1C clears it
    issue(make_uop(UNIT_LOAD, 8, 0, 0, 0, 300, 16'h0, new_address(), 12'h5a5));
    issue(make_uop(UNIT_STORE, 0, 8, 0, 0, 511, 16'h0, 32'h0, 12'h123));
    wait_idle();
    apb_expect(REG_ERROR, {4'h0, 12'h5a5, 15'h0, 1'b1}, '1, 1'b0, "ERROR after vl 300");
    apb_write(REG_ERROR, 32'h0, 1'b0);
    apb_expect(REG_ERROR, {4'h0, 12'h5a5, 15'h0, 1'b1}, '1, 1'b0, "ERROR after writing 0");
    apb_write(REG_ERROR, 32'h1, 1'b0);
    model.clear_error();
    apb_expect(REG_ERROR, 32'h0, '1, 1'b0, "ERROR after clear");
    issue(make_uop(UNIT_ALU, 9, 8, 1, 0, 257, ALU_XOR, 32'h0, 12'hade));
    wait_idle();
    apb_expect(REG_ERROR, {4'h0, 12'hade, 15'h0, 1'b1}, '1, 1'b0, "ERROR after vl 257");
    apb_write(REG_ERROR, 32'h1, 1'b0);
    model.clear_error();
    apb_expect(REG_ERROR, 32'h0, '1, 1'b0, "ERROR after second clear");
  endtask

  // A reader chained to a writer that is still queued behind the active writer of another register.
  task automatic run_chain_queue();
    int delays [3] = '{4, 24, 44};
    preload(10, 16);
    foreach (delays[i]) begin
      int writer_id;

      // FMA writers, ALU reader
      writer_id = next_id();
      fma(1, 10, 11, 12, 256);
      fma(2, 13, 14, 15, 256);
      wait_accepted(writer_id + 1);
      wait_cycles(delays[i]);
      alu(3, 2, 10, 256, ALU_ADD);
      alu_hold = 8'h5a;
      fma(4, 11, 12, 13, 32);
      wait_cycles(30);
      alu_hold = '0;
      wait_idle();

      // LOAD writers with slow data, FMA and store readers
      load_gap = 50;
      writer_id = next_id();
      load(5, 256);
      load(6, 256);
      wait_accepted(writer_id + 1);
      wait_cycles(delays[i]);
      fma(7, 6, 10, 6, 256);
      store(6, 256);
      load(8, 32);
      wait_idle();
      load_gap = 0;

      // ALU writers, FMA reader with a stalled pipe
      writer_id = next_id();
      alu(1, 10, 11, 256, ALU_XOR);
      alu(9, 12, 13, 256, ALU_SUB);
      wait_accepted(writer_id + 1);
      wait_cycles(delays[i]);
      fma(4, 9, 9, 10, 256);
      fma_hold = 8'hc3;
      alu(16, 14, 15, 32, ALU_ADD);
      wait_cycles(25);
      fma_hold = '0;
      wait_idle();
    end

    // With no stall, a reader of a queued writer waits on the bypass and takes every result as it
    // comes, so it ends within a few cycles of its writer in every lane.
    for (int unit = 0; unit < 2; unit++) begin
      int writer_id;
      int reader_id;
      int result_port;
      int operand_port;
      if (unit == 0) begin
        fma(1, 10, 11, 12, 256);
        writer_id = next_id();
        fma(2, 13, 14, 15, 256);
        reader_id = next_id();
        alu(3, 2, 10, 256, ALU_ADD);
      end else begin
        alu(1, 10, 11, 256, ALU_SUB);
        writer_id = next_id();
        alu(2, 13, 14, 256, ALU_XOR);
        reader_id = next_id();
        fma(3, 2, 10, 2, 256);
      end
      wait_idle();
      result_port = (unit == 0) ? PORT_FMA_RES : PORT_ALU_RES;
      operand_port = (unit == 0) ? PORT_ALU_OP : PORT_FMA_OP;
      for (int k = 0; k < 8; k++) begin
        longint behind;
        behind = last_transfer[key(reader_id, operand_port, k)]
                 - last_transfer[key(writer_id, result_port, k)];
        if (k == 0) begin
          $display("reader of a queued writer (unit %0d): last operand %0d cycles after the last result",
                   unit, behind);
        end
        if (behind > 4) begin
          fail($sformatf("lane %0d: reader %0d of queued writer %0d ended %0d cycles after it", k,
                         reader_id, writer_id, behind));
        end
      end
    end

    // A result port register keeps its last entry after the result has moved on. The fifth writer
    // on a port has the first one's instance number again, and no reader of it may take that entry.
    // The three writers between have no element, so they leave the register alone. Load data
    // comes 20 cycles late, so that the readers wait longer on the bypass.
    for (int unit = 0; unit < 3; unit++) begin
      load_delay = 20;
      for (int writer = 0; writer < 5; writer++) begin
        int vd;
        int vl;
        vd = (writer == 0 || writer == 4) ? 1 : writer + 1;
        vl = (writer == 0 || writer == 4) ? 8 : 0;
        case (unit)
          0: fma(vd, 10 + writer, 11, 12, vl);
          1: alu(vd, 10 + writer, 11, vl, ALU_SUB);
          default: load(vd, vl);
        endcase
      end
      fma(6, 1, 1, 1, 8);
      alu(7, 1, 1, 8, ALU_XOR);
      store(1, 8);
      wait_idle();
      load_delay = 0;
    end
  endtask

  task automatic run_load_burst();
    int fma_id;
    preload(20, 22);

    // Back-to-back LOADs of 232 elements with data every cycle, offered before they are taken
    load_early = 1'b1;
    for (int r = 1; r <= 6; r++) begin
      load(r, 232);
    end
    fma_id = next_id();
    fma(7, 6, 20, 21, 232);
    store(6, 232);
    wait_idle();

    // The same with data from the acceptance on, and a chained ALU on every load
    load_early = 1'b0;
    for (int r = 1; r <= 6; r++) begin
      load(r, 232);
      alu(8 + r, r, 22, 232, ALU_ADD);
    end
    wait_idle();

    // Mixed lengths behind each other
    load_early = 1'b1;
    load(1, 232);
    load(2, 256);
    load(3, 233);
    load(4, 231);
    load(5, 1);
    load(6, 232);
    wait_idle();
    load_early = 1'b0;
  endtask

  task automatic wait_first_transfer(int id, int port);
    while (!first_transfer.exists(key(id, port, 0))) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_phase(int phase);
    while (cycle % 4 != phase) begin
      @(negedge clk);
    end
  endtask

  // Cases B1 to B10 of the chaining model check, at full length.
  task automatic run_model_check();
    int lengths [5] = '{8, 0, 1, 3, 33};
    int latencies [2] = '{2, 19};
    int id;
    int first_id;
    int second_id;
    int store_id;
    longint refused;
    preload(0, 6);

    // B1 reader longer than its writer
    foreach (lengths[i]) begin
      load(1, lengths[i]);
      alu(2, 1, 3, 256, ALU_ADD);
      wait_idle();
    end

    // B2 writer with no element in most lanes
    load(1, 1);
    fma(2, 1, 1, 1, 256);
    wait_idle();

    // B3 two readers on one bank slot, with the FMA results held twice
    id = next_id();
    fma(1, 0, 0, 0, 48);
    alu(2, 1, 0, 256, ALU_ADD);
    wait_first_transfer(id, PORT_FMA_RES);
    fma_result_hold = 1'b1;
    wait_cycles(5);
    fma_result_hold = 1'b0;
    wait_cycles(3);
    fma_result_hold = 1'b1;
    wait_cycles(1);
    fma_result_hold = 1'b0;
    wait_idle();

    // B4 FMA and ALU one cycle apart, then with a STORE behind them
    for (int with_store = 0; with_store < 2; with_store++) begin
      for (int phase = 0; phase < 4; phase++) begin
        wait_phase(phase);
        first_id = next_id();
        fma(1, 0, 0, 0, 256);
        second_id = next_id();
        alu(2, 0, 0, 256, ALU_ADD);
        store_id = next_id();
        if (with_store == 1) begin
          store(0, 256);
        end
        wait_idle();
        check_span(first_id, PORT_FMA_OP, "B4 fma_op", 32);
        check_span(second_id, PORT_ALU_OP, "B4 alu_op", 32);
        if (with_store == 1) begin
          check_span(store_id, PORT_STORE, "B4 st_data", 32);
        end
      end
    end

    // B5 full chain at pipe latencies 2 and 19 and every frame phase
    foreach (latencies[i]) begin
      fma_latency = latencies[i];
      alu_latency = latencies[i];
      for (int phase = 0; phase < 4; phase++) begin
        int longest;
        wait_phase(phase);
        first_id = next_id();
        load(1, 256);
        fma(2, 1, 3, 4, 256);
        alu(5, 2, 6, 256, ALU_ADD);
        store(5, 256);
        wait_idle();
        longest = 0;
        for (int port = PORT_FMA_OP; port <= PORT_LOAD; port++) begin
          int instruction;
          instruction = (port == PORT_LOAD) ? first_id :
                        (port == PORT_FMA_OP || port == PORT_FMA_RES) ? first_id + 1 :
                        (port == PORT_ALU_OP || port == PORT_ALU_RES) ? first_id + 2 :
                        first_id + 3;
          longest = (max_span(instruction, port) > longest) ? max_span(instruction, port) : longest;
        end
        $display("B5 latency %0d phase %0d: chain %0d cycles", latencies[i], phase, longest);
        if (longest > 32) begin
          fail($sformatf("B5 chain at pipe latency %0d, phase %0d took %0d cycles", latencies[i],
                         phase, longest));
        end
      end
    end

    // B6 write buffer at full rate
    alu_latency = 2;
    for (int phase = 0; phase < 4; phase++) begin
      wait_phase(phase);
      refused = refused_results;
      id = next_id();
      alu(3, 1, 2, 256, ALU_ADD);
      wait_idle();
      check_span(id, PORT_ALU_RES, "B6 alu_res", 32);
      if (refused_results != refused) begin
        fail($sformatf("B6 phase %0d: alu_res_ready was 0 for %0d offered results", phase,
                       refused_results - refused));
      end
    end
    fma_latency = 6;
    alu_latency = 4;

    // B7 issue right after the last done
    fma(0, 0, 0, 0, 0);
    id = next_id();
    fma(0, 1, 1, 1, 256);
    wait_idle();
    $display("B7 second FMA: read latency %0d", read_latency(id, PORT_FMA_OP, "fma_op"));

    // B8 reader chained to a queued writer
    preload(0, 2);
    fma(2, 0, 0, 0, 256);
    fma(1, 0, 0, 0, 256);
    id = next_id();
    alu(3, 1, 1, 256, ALU_ADD);
    fma(0, 2, 2, 2, 32);
    wait_first_transfer(id, PORT_ALU_OP);
    alu_hold = '1;
    wait_cycles(5);
    alu_hold = '0;
    fma_result_hold = 1'b1;
    wait_cycles(5);
    fma_result_hold = 1'b0;
    wait_idle();

    // B9 back-to-back loads with a partial last group
    load_early = 1'b1;
    load(0, 232);
    load(1, 232);
    load(2, 232);
    wait_idle();
    load_early = 1'b0;

    // B10 read before write
    load(0, 256);
    fma(0, 0, 0, 0, 256);
    store(0, 256);
    wait_idle();
  endtask

  // LANE SEQUENCE
  // A run without a test name goes through the lane's cases in one run, with a core reset before
  // each, because the lane partition is signed off with that single run.
  task automatic restart_core();
    wait_idle();
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    forget_core();
    reset_pipes();
    fma_latency = 6;
    alu_latency = 4;
    wait_cycles(6);
    rst_n = 1'b1;
    uop_transfers = 0;
    ld_transfers = 0;
    st_transfers = 0;
    wait_cycles(8);
  endtask

  task automatic run_sequence();
    run_workload();
    restart_core();
    run_lone();
    restart_core();
    run_model_check();
    restart_core();
    run_short_writer();
    restart_core();
    run_vector_lengths();
    restart_core();
    run_chain_queue();
    restart_core();
    run_load_burst();
    restart_core();
    run_store_backpressure();
    restart_core();
    operand_stall = 30;
    result_stall = 20;
    load_gap = 20;
    store_stall = 20;
    run_random();
    restart_core();
    seed = 2;
    random_state = mix({32'(seed), 32'h7b}) | 64'h1;
    operand_stall = 50;
    result_stall = 40;
    load_gap = 40;
    store_stall = 40;
    uop_gap = 30;
    fma_latency = 19;
    alu_latency = 2;
    load_early = 1'b1;
    run_random();
  endtask

  // RUN
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fma_latency=%d", fma_latency));
    void'($value$plusargs("alu_latency=%d", alu_latency));
    void'($value$plusargs("cycles=%d", cycle_limit));
    trace = $test$plusargs("trace");
    random_state = mix({32'(seed), 32'h7b}) | 64'h1;
    $timeformat(-9, 3, " ns", 0);
    $display("test %s seed %0d period %0.6f ns fma latency %0d alu latency %0d", test, seed,
             period_ns, fma_latency, alu_latency);

    // Both resets fall after time 0, so that their edges are seen.
    #0.2;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(20.0 * period_ns + 0.37);
    presetn = 1'b1;
    #(3.0 * period_ns);
    rst_n = 1'b1;
    wait_cycles(4);
    while (!apb_initial_reset_done) begin
      @(negedge clk);
    end

    case (test)
      "workload": run_workload();
      "lone": run_lone();
      "random": run_random();
      "short_writer": run_short_writer();
      "vector_lengths": run_vector_lengths();
      "store_backpressure": run_store_backpressure();
      "reset": run_reset();
      "apb": run_apb();
      "chain_queue": run_chain_queue();
      "load_burst": run_load_burst();
      "model_check": run_model_check();
      "sequence": run_sequence();
      default: fail({"unknown test ", test});
    endcase

    read_back();
    if (!bench_idle()) begin
      report_pending();
      fail("work left at the end of the run");
    end
    finished = 1;
    $display("transfers: %0d micro-ops, %0d load beats, %0d store beats in %0d cycles",
             uop_transfers, ld_transfers, st_transfers, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
