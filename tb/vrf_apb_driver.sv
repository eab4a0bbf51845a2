module vrf_apb_driver (
  input  logic        pclk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  typedef enum logic [1:0] {IDLE, SETUP, ACCESS} state_t;

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    int timeout;
  } request_t;

  typedef struct {
    bit ended;
    logic [31:0] data;
    logic error;
    int waits;
  } result_t;

  state_t state = IDLE;
  request_t requests [$];
  request_t current;
  result_t results [$];
  int last_waits = 0;
  int waits = 0;

  initial psel = 1'b0;
  initial penable = 1'b0;
  initial pwrite = 1'b0;
  initial paddr = '0;
  initial pwdata = '0;

  // The bus is driven and sampled on pclk edges only, so the access timing does not depend on how
  // a simulator orders a resumed task against the design's registers.
  always @(posedge pclk) begin
    case (state)
      SETUP: begin
        penable <= 1'b1;
        state <= ACCESS;
      end

      ACCESS: begin
        if (pready === 1'b1 || last_waits + 1 >= current.timeout) begin
          result_t result;
          result.ended = pready === 1'b1;
          result.data = result.ended ? prdata : '0;
          result.error = result.ended ? pslverr : 1'b0;
          result.waits = last_waits;
          results.push_back(result);
          psel <= 1'b0;
          penable <= 1'b0;
          pwrite <= 1'b0;
          state <= IDLE;
        end else begin
          last_waits++;
        end
      end

      default: ;
    endcase

    // A queued request starts its setup phase at once, also right after an access ends.
    if (requests.size() != 0 && (state == IDLE || (state == ACCESS && pready === 1'b1))) begin
      current = requests.pop_front();
      last_waits = 0;
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= current.write;
      paddr <= current.address;
      pwdata <= current.data;
      state <= SETUP;
    end
  end

  // Queues one transfer and waits for it. The setup phase starts on the first pclk edge after the
  // next falling edge, or right after the access before it.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input int timeout, output logic [31:0] read_data, output logic error,
                        output bit done);
    int result_waits;
    access_queue(write, address, data, timeout);
    wait_result(done, read_data, error, result_waits);
  endtask

  task automatic access_queue(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input int timeout);
    request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.timeout = timeout;
    @(negedge pclk);
    requests.push_back(request);
  endtask

  task automatic wait_result(output bit done, output logic [31:0] read_data, output logic error,
                             output int result_waits);
    result_t result;
    while (results.size() == 0) begin
      @(negedge pclk);
    end
    result = results.pop_front();
    done = result.ended;
    read_data = result.data;
    error = result.error;
    result_waits = result.waits;
    waits = result.waits;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

endmodule
