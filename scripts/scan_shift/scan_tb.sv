// Scan shift testbench

`timescale 1ns / 1ps

module scan_tb;

  localparam int Chains = `SCAN_CHAINS;

  logic clk = 1'b0;
  logic clk_ring = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;
  logic [Chains-1:0] pattern;
  string stimulus_path;
  string response_path;
  int cycles;
  int stimulus;
  int response;

  `SCAN_DUT dut (
    .clk(clk),
    .clk_ring(clk_ring),
    .rst_n(1'b1),
    .rst_ring_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks at 20 ns, clk rising at 10 ns
  // clk_ring rises 5 ns after clk, so that a chain passing from clk to
  // clk_ring flops without a lockup latch loses a cycle.
  always #10 clk = ~clk;

  initial begin
    #5;
    forever #10 clk_ring = ~clk_ring;
  end

  // Apply one pattern bit a chain each cycle and record the outputs
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_tb: +stimulus, +response and +cycles are required");
    end
    stimulus = $fopen(stimulus_path, "r");
    response = $fopen(response_path, "w");
    if (stimulus == 0 || response == 0) begin
      $fatal(1, "scan_tb: cannot open %s or %s", stimulus_path, response_path);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2;
      if ($fscanf(stimulus, "%h", pattern) != 1) begin
        $fatal(1, "scan_tb: stimulus ends at cycle %0d", cycle);
      end
      scan_in = pattern;
      #6;
      $fdisplay(response, "%h", scan_out);
      #12;
      if (cycle % 1000 == 999) begin
        $display("scan_tb: cycle %0d of %0d", cycle + 1, cycles);
      end
    end

    $fclose(stimulus);
    $fclose(response);
    $display("scan_tb: shifted %0d cycles", cycles);
    $finish;
  end

endmodule
