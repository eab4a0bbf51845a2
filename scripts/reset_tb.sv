// Starts the netlist from X, resets it with idle inputs and checks that no control output is unknown.
`timescale 1ns/10ps
module reset_tb;
  import reset_control_table::*;

  localparam realtime CLK_PERIOD = 1.041667;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime CORE_RELEASE = 40.3;   // off both clocks' edges
  localparam realtime APB_RELEASE = 45.7;
  localparam int CYCLES_AFTER = 80;          // clk cycles watched after the later release

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [CONTROLS-1:0] controls;

  reset_dut dut (.clk(clk), .pclk(pclk), .rst_n(rst_n), .presetn(presetn), .controls(controls));

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #0.3137;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  initial begin
    #(CORE_RELEASE) rst_n = 1'b1;
  end

  initial begin
    #(APB_RELEASE) presetn = 1'b1;
  end

  // CHECKS
  // Every control is sampled on each falling clk edge. While its reset is low it must be 0, and from
  // the release on it must be 0 or 1.
  int in_reset [CONTROLS];
  int unknown [CONTROLS];
  int samples_in_reset [CONTROLS];
  int samples_after [CONTROLS];
  int failed = 0;

  initial begin
    int cycles;
    cycles = 0;
    @(posedge clk);
    while (cycles < CYCLES_AFTER) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        automatic logic held = APB[index] ? presetn : rst_n;
        if (!held) begin
          samples_in_reset[index]++;
          if (controls[index] !== 1'b0) begin
            if (in_reset[index] == 0) begin
              $display("%s is %b at %0.3f ns, in reset", NAMES[index], controls[index], $realtime);
            end
            in_reset[index]++;
          end
        end else begin
          samples_after[index]++;
          if ($isunknown(controls[index])) begin
            if (unknown[index] == 0) begin
              $display("%s is %b at %0.3f ns, after release", NAMES[index], controls[index], $realtime);
            end
            unknown[index]++;
          end
        end
      end
      if (rst_n && presetn) begin
        cycles++;
      end
    end

    // RESULTS
    for (int index = 0; index < CONTROLS; index++) begin
      if (in_reset[index] == 0 && unknown[index] == 0) begin
        $display("PASS %s: 0 in %0d samples in reset, known in %0d after", NAMES[index],
                 samples_in_reset[index], samples_after[index]);
      end else begin
        $display("FAIL %s: not 0 in %0d of %0d samples in reset, unknown in %0d of %0d after",
                 NAMES[index], in_reset[index], samples_in_reset[index], unknown[index],
                 samples_after[index]);
        failed++;
      end
    end
    if (failed > 0) begin
      $error("RESET FAIL: %0d of %0d control outputs", failed, CONTROLS);
    end else begin
      $display("RESET PASS: %0d control outputs", CONTROLS);
    end
    $finish;
  end
endmodule
