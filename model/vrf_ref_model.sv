package vrf_ref_model_pkg;

  localparam int LANES = 8;
  localparam int REGS = 64;
  localparam int VLMAX = 256;

  localparam logic [1:0] UNIT_FMA = 2'd0;
  localparam logic [1:0] UNIT_ALU = 2'd1;
  localparam logic [1:0] UNIT_LOAD = 2'd2;
  localparam logic [1:0] UNIT_STORE = 2'd3;

  // ALU pipe functions (micro-op bits [63:48])
  localparam logic [15:0] ALU_ADD = 16'd0;
  localparam logic [15:0] ALU_XOR = 16'd1;
  localparam logic [15:0] ALU_SUB = 16'd2;

  typedef struct {
    int instruction;
    int element;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    bit known_a;
    bit known_b;
    bit known_c;
  } operand_t;

  typedef struct {
    int instruction;
    int beat;
    logic [511:0] data;
    bit [7:0] known;
  } store_beat_t;

  // MICRO-OP FIELDS
  function automatic logic [1:0] uop_unit(logic [95:0] uop);
    return uop[1:0];
  endfunction

  function automatic int uop_vd(logic [95:0] uop);
    return int'(uop[7:2]);
  endfunction

  function automatic int uop_va(logic [95:0] uop);
    return int'(uop[13:8]);
  endfunction

  function automatic int uop_vb(logic [95:0] uop);
    return int'(uop[19:14]);
  endfunction

  function automatic int uop_vc(logic [95:0] uop);
    return int'(uop[25:20]);
  endfunction

  function automatic int uop_vl_field(logic [95:0] uop);
    return int'(uop[34:26]);
  endfunction

  // A length above 256 is taken as 256.
  function automatic int uop_vl(logic [95:0] uop);
    int vl;
    vl = int'(uop[34:26]);
    return (vl > VLMAX) ? VLMAX : vl;
  endfunction

  function automatic logic [11:0] uop_tag(logic [95:0] uop);
    return uop[47:36];
  endfunction

  function automatic logic [15:0] uop_function(logic [95:0] uop);
    return uop[63:48];
  endfunction

  function automatic logic [31:0] uop_address(logic [95:0] uop);
    return uop[95:64];
  endfunction

  function automatic logic [95:0] make_uop(logic [1:0] unit, int vd, int va, int vb, int vc, int vl,
                                           logic [15:0] pipe_function, logic [31:0] address,
                                           logic [11:0] tag);
    logic [95:0] uop;
    uop = '0;
    uop[1:0] = unit;
    uop[7:2] = vd[5:0];
    uop[13:8] = va[5:0];
    uop[19:14] = vb[5:0];
    uop[25:20] = vc[5:0];
    uop[34:26] = vl[8:0];
    uop[47:36] = tag;
    uop[63:48] = pipe_function;
    uop[95:64] = address;
    return uop;
  endfunction

  // LANE SHARE
  function automatic int lane_count(int vl, int lane);
    return (vl + 7 - lane) / 8;
  endfunction

  function automatic int beat_count(int vl);
    return (vl + 7) / 8;
  endfunction

  // PIPE FUNCTIONS
  function automatic logic [63:0] fma_result(logic [63:0] a, logic [63:0] b, logic [63:0] c);
    return a * b + c;
  endfunction

  function automatic logic [63:0] alu_result(logic [15:0] pipe_function, logic [63:0] a,
                                             logic [63:0] b);
    case (pipe_function)
      ALU_XOR: return a ^ b;
      ALU_SUB: return a - b;
      default: return a + b;
    endcase
  endfunction

  // MEMORY CONTENT
  // Load data is a hash of the micro-op's address field and the element index, so the memory
  // pipe model and this model agree without passing data between them.
  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e3779b97f4a7c15;
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] load_element(logic [31:0] address, int element);
    return mix({address, 32'(element)});
  endfunction

  class vrf_ref_model;

    logic [63:0] value [REGS][VLMAX];
    bit known [REGS][VLMAX];

    // Every value each element has held, to name the source of a wrong operand.
    logic [63:0] history_value [REGS][VLMAX][$];
    int history_instruction [REGS][VLMAX][$];

    operand_t fma_operands [LANES][$];
    operand_t alu_operands [LANES][$];
    store_beat_t store_beats [$];

    int accepted;
    bit vl_error;
    logic [11:0] vl_error_tag;

    function new();
      accepted = 0;
      forget();
    endfunction

    // Core reset drops every instruction, clears ERROR and leaves the registers undefined.
    function void forget();
      vl_error = 0;
      vl_error_tag = '0;
      for (int r = 0; r < REGS; r++) begin
        for (int e = 0; e < VLMAX; e++) begin
          value[r][e] = '0;
          known[r][e] = 0;
        end
      end
      for (int k = 0; k < LANES; k++) begin
        fma_operands[k].delete();
        alu_operands[k].delete();
      end
      store_beats.delete();
    endfunction

    function void write(int r, int e, logic [63:0] data, bit data_known, int id);
      value[r][e] = data;
      known[r][e] = data_known;
      history_value[r][e].push_back(data);
      history_instruction[r][e].push_back(id);
    endfunction

    function string explain(logic [63:0] data, int element);
      string text;
      text = "";
      for (int r = 0; r < REGS; r++) begin
        foreach (history_value[r][element][i]) begin
          if (history_value[r][element][i] === data) begin
            text = {text, $sformatf(" v%0d as written by instruction %0d", r,
                                    history_instruction[r][element][i])};
          end
        end
      end
      return (text == "") ? " no earlier value of this element" : text;
    endfunction

    function logic [31:0] error_register();
      return {4'h0, vl_error_tag, 15'h0, vl_error};
    endfunction

    function void clear_error();
      vl_error = 0;
      vl_error_tag = '0;
    endfunction

    function bit idle();
      for (int k = 0; k < LANES; k++) begin
        if (fma_operands[k].size() != 0 || alu_operands[k].size() != 0) begin
          return 0;
        end
      end
      return store_beats.size() == 0;
    endfunction

    function bit register_touched(int r);
      for (int e = 0; e < VLMAX; e++) begin
        if (known[r][e]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Executes one micro-op in link order and returns its instruction number.
    function int accept(logic [95:0] uop);
      int id;
      int vl;
      int vd;
      int va;
      int vb;
      int vc;
      logic [63:0] result [VLMAX];
      bit result_known [VLMAX];

      id = accepted;
      accepted++;
      vl = uop_vl(uop);
      vd = uop_vd(uop);
      va = uop_va(uop);
      vb = uop_vb(uop);
      vc = uop_vc(uop);

      // ERR_TAG keeps the first flagged tag until ERR_VL is cleared.
      if (uop_vl_field(uop) > VLMAX && !vl_error) begin
        vl_error = 1;
        vl_error_tag = uop_tag(uop);
      end

      case (uop_unit(uop))
        UNIT_FMA: begin
          for (int e = 0; e < vl; e++) begin
            operand_t operand;
            operand.instruction = id;
            operand.element = e;
            operand.a = value[va][e];
            operand.b = value[vb][e];
            operand.c = value[vc][e];
            operand.known_a = known[va][e];
            operand.known_b = known[vb][e];
            operand.known_c = known[vc][e];
            fma_operands[e % LANES].push_back(operand);
            result[e] = fma_result(operand.a, operand.b, operand.c);
            result_known[e] = operand.known_a && operand.known_b && operand.known_c;
          end
          for (int e = 0; e < vl; e++) begin
            write(vd, e, result[e], result_known[e], id);
          end
        end

        UNIT_ALU: begin
          for (int e = 0; e < vl; e++) begin
            operand_t operand;
            operand.instruction = id;
            operand.element = e;
            operand.a = value[va][e];
            operand.b = value[vb][e];
            operand.c = '0;
            operand.known_a = known[va][e];
            operand.known_b = known[vb][e];
            operand.known_c = 0;
            alu_operands[e % LANES].push_back(operand);
            result[e] = alu_result(uop_function(uop), operand.a, operand.b);
            result_known[e] = operand.known_a && operand.known_b;
          end
          for (int e = 0; e < vl; e++) begin
            write(vd, e, result[e], result_known[e], id);
          end
        end

        UNIT_LOAD: begin
          for (int e = 0; e < vl; e++) begin
            write(vd, e, load_element(uop_address(uop), e), 1, id);
          end
        end

        default: begin
          for (int b = 0; b < beat_count(vl); b++) begin
            store_beat_t beat;
            beat.instruction = id;
            beat.beat = b;
            beat.data = '0;
            beat.known = '1;
            for (int k = 0; k < LANES; k++) begin
              int e;
              e = 8 * b + k;
              if (e < vl) begin
                beat.data[64 * k +: 64] = value[va][e];
                beat.known[k] = known[va][e];
              end
            end
            store_beats.push_back(beat);
          end
        end
      endcase
      return id;
    endfunction

  endclass

endpackage
