module vrf_pipe_model #(
  parameter logic [1:0] UNIT = 2'd0,
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  int          seed,
  input  int          latency,
  input  int          operand_stall,
  input  int          result_stall,
  input  logic        hold_ready,
  input  logic        hold_result,
  input  logic        uop_valid,
  input  logic        uop_ready,
  input  logic [95:0] uop_data,
  input  logic        op_valid,
  output logic        op_ready,
  input  logic [63:0] op_a,
  input  logic [63:0] op_b,
  input  logic [63:0] op_c,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        busy,
  output logic        error
);

  import vrf_ref_model_pkg::*;

  initial op_ready = 1'b0;
  initial res_valid = 1'b0;
  initial res_data = '0;
  initial busy = 1'b0;
  initial error = 1'b0;

  typedef struct {
    logic [15:0] pipe_function;
    int remaining;
  } instruction_t;

  typedef struct {
    logic [63:0] data;
    longint due;
  } result_t;

  instruction_t instructions [$];
  result_t in_flight [$];
  longint cycle = 0;
  bit offering = 0;
  logic [63:0] random_state = 64'h1;
  bit seeded = 0;

  function automatic int draw();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return int'((random_state * 64'h2545f4914f6cdd1d) >> 40);
  endfunction

  function automatic bit chance(int percent);
    return (draw() % 100) < percent;
  endfunction

  always @(posedge rst_n) begin
    op_ready <= 1'b0;
    res_valid <= 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!seeded) begin
      random_state = mix({32'(seed), 16'(UNIT), 16'(LANE)}) | 64'h1;
      seeded = 1;
    end

    if (!rst_n) begin
      // Offer every handshake during reset so that the checker sees any transfer the block takes.
      instructions.delete();
      in_flight.delete();
      offering = 0;
      op_ready <= 1'b1;
      res_valid <= 1'b1;
      res_data <= 64'hdead_0000_0000_0000 | 64'(LANE);
      busy <= 1'b0;
    end else begin
      bit result_taken;

      // Micro-op snoop
      if (uop_valid && uop_ready && uop_unit(uop_data) == UNIT) begin
        instruction_t instruction;
        instruction.pipe_function = uop_function(uop_data);
        instruction.remaining = lane_count(uop_vl(uop_data), LANE);
        if (instruction.remaining > 0) begin
          instructions.push_back(instruction);
        end
      end

      // Operand side
      if (op_valid === 1'b1 && op_ready) begin
        result_t result;
        if (instructions.size() == 0) begin
          $error("pipe %0d lane %0d: operand transfer with no instruction open", UNIT, LANE);
          error <= 1'b1;
          result.data = '0;
        end else if (UNIT == UNIT_FMA) begin
          result.data = fma_result(op_a, op_b, op_c);
        end else begin
          result.data = alu_result(instructions[0].pipe_function, op_a, op_b);
        end
        if (instructions.size() != 0) begin
          instructions[0].remaining--;
          if (instructions[0].remaining == 0) begin
            void'(instructions.pop_front());
          end
        end
        result.due = cycle + longint'((latency < 1) ? 1 : latency) - 1;
        in_flight.push_back(result);
      end
      op_ready <= !hold_ready && !chance(operand_stall);

      // Result side
      result_taken = offering && res_ready === 1'b1;
      if (result_taken) begin
        void'(in_flight.pop_front());
      end
      if (offering && !result_taken) begin
        res_valid <= 1'b1;
      end else if (in_flight.size() != 0) begin
        result_t next;
        next = in_flight[0];
        offering = next.due <= cycle && !hold_result && !chance(result_stall);
        res_valid <= offering;
        if (offering) begin
          res_data <= next.data;
        end
      end else begin
        offering = 0;
        res_valid <= 1'b0;
      end
      busy <= instructions.size() != 0 || in_flight.size() != 0;
    end
  end

endmodule
