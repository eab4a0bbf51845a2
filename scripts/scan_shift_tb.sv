// Shifts a distinct bit stream through every scan chain at once and checks it at each scan output.
`timescale 1ns/10ps
module scan_shift_tb;
  import scan_chain_table::*;

  localparam realtime PERIOD = 10.0;   // 100 MHz shift clock
  localparam int CHECKED = 128;        // bits compared after the first one emerges

  logic clock = 1'b0;
  logic reset_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (.clock(clock), .reset_n(reset_n), .scan_in(scan_in), .scan_out(scan_out));

  always #(PERIOD / 2) clock = ~clock;

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > result) begin
        result = LENGTH[chain];
      end
    end
    return result;
  endfunction

  localparam int EDGES = longest() + CHECKED;

  // PATTERN
  // Each chain gets its own 32-bit xorshift stream, so that a chain one flop short or long, or two
  // chains swapped, shows a mismatch within a few bits.
  bit pattern [CHAINS][EDGES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit [31:0] state = 32'h9e3779b9 ^ (chain * 32'h85ebca6b);
      for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][edge_index] = state[0];
      end
    end
  end

  // SHIFT AND CHECK
  // The stream enters on falling edges. After rising edge s, a chain of length L shows bit s - L of
  // its stream (inverted if the chain inverts an odd number of times) and before edge L only the X
  // of the flops' start state.
  int first_known [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int failed = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int edge_count = 1; edge_count <= EDGES; edge_count++) begin
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count < EDGES) begin
          scan_in[chain] = pattern[chain][edge_count];
        end
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = edge_count;
        end
        if (edge_count >= LENGTH[chain] && edge_count < LENGTH[chain] + CHECKED) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][edge_count - LENGTH[chain]] ^ INVERTS[chain])) begin
            if (mismatches[chain] < 3) begin
              $display("chain %0d: after edge %0d scan_out is %b, expected %b", chain, edge_count,
                       scan_out[chain], pattern[chain][edge_count - LENGTH[chain]] ^ INVERTS[chain]);
            end
            mismatches[chain]++;
          end
        end
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] == LENGTH[chain] && mismatches[chain] == 0) begin
        $display("PASS chain %0d: %0d flops, first bit out after edge %0d, %0d bits compared",
                 chain, LENGTH[chain], first_known[chain], compared[chain]);
      end else begin
        $display("FAIL chain %0d: %0d flops, first bit out after edge %0d, %0d of %0d bits wrong",
                 chain, LENGTH[chain], first_known[chain], mismatches[chain], compared[chain]);
        failed++;
      end
    end
    if (failed > 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end
endmodule
