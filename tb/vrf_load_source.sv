module vrf_load_source (
  input  logic         clk,
  input  logic         rst_n,
  input  int           seed,
  input  logic         early,
  input  int           delay,
  input  int           gap,
  input  logic         uop_valid,
  input  logic         uop_ready,
  input  logic [95:0]  uop_data,
  output logic         ld_valid,
  input  logic         ld_ready,
  output logic [511:0] ld_data,
  output logic         busy
);

  import vrf_ref_model_pkg::*;

  typedef struct {
    logic [31:0] address;
    int vl;
    longint start;
  } load_t;

  load_t loads [$];
  int beat = 0;
  longint cycle = 0;
  bit offered_seen = 0;
  bit offering = 0;
  logic [63:0] random_state = 64'h1;
  bit seeded = 0;

  initial ld_valid = 1'b0;
  initial ld_data = '0;
  initial busy = 1'b0;

  function automatic int draw();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return int'((random_state * 64'h2545f4914f6cdd1d) >> 40);
  endfunction

  function automatic logic [511:0] beat_data(load_t load, int index);
    logic [511:0] data;
    for (int k = 0; k < 8; k++) begin
      int element;
      element = 8 * index + k;
      if (element < load.vl) begin
        data[64 * k +: 64] = load_element(load.address, element);
      end else begin
        data[64 * k +: 64] = ~load_element(load.address, element);
      end
    end
    return data;
  endfunction

  // Early beats are offered from the cycle the LOAD is first offered on the link, before it is
  // taken. Otherwise they start delay cycles after the LOAD is taken.
  always @(posedge rst_n) begin
    ld_valid <= 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!seeded) begin
      random_state = mix({32'(seed), 32'h10ad}) | 64'h1;
      seeded = 1;
    end

    if (!rst_n) begin
      loads.delete();
      beat = 0;
      offered_seen = 0;
      offering = 0;
      ld_valid <= 1'b1;
      ld_data <= {8{64'hdead_10ad_0000_0000}};
      busy <= 1'b0;
    end else begin
      bit taken;

      // Micro-op snoop
      if (uop_valid === 1'b1 && uop_unit(uop_data) == UNIT_LOAD) begin
        if (early && !offered_seen) begin
          load_t load;
          load.address = uop_address(uop_data);
          load.vl = uop_vl(uop_data);
          load.start = cycle;
          loads.push_back(load);
        end
        if (!early && uop_ready === 1'b1) begin
          load_t load;
          load.address = uop_address(uop_data);
          load.vl = uop_vl(uop_data);
          load.start = cycle + longint'(delay);
          loads.push_back(load);
        end
        offered_seen = !(uop_ready === 1'b1);
      end else if (uop_valid === 1'b1 && uop_ready === 1'b1) begin
        offered_seen = 0;
      end

      // Beats
      taken = offering && ld_ready === 1'b1;
      if (taken) begin
        beat++;
      end
      while (loads.size() != 0 && beat >= beat_count(loads[0].vl)) begin
        void'(loads.pop_front());
        beat = 0;
      end
      if (offering && !taken) begin
        ld_valid <= 1'b1;
      end else if (loads.size() != 0 && loads[0].start <= cycle && (draw() % 100) >= gap) begin
        offering = 1;
        ld_valid <= 1'b1;
        ld_data <= beat_data(loads[0], beat);
      end else begin
        offering = 0;
        ld_valid <= 1'b0;
      end
      busy <= loads.size() != 0;
    end
  end

endmodule
