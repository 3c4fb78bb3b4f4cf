// Four-state reset check

`timescale 1ns/1ps

module rake_xsim_tb;

  localparam real CLK_PERIOD = 8.68;
  localparam real RING_HALF_PERIOD = 25.0;
  localparam real RING_OFFSET = 1.111;

  localparam int RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 3;
  localparam int RUN_CYCLES = 700;
  localparam int PROGRESS_CYCLES = 100;
  localparam int FRAME_GAP = 8;
  localparam int WORD_GAP = 4;
  localparam int SYMBOL_WORDS = 6;

  // When a reset rises before edge k, the synchronizer's second flop goes
  // high at edge k+1 and the registers take their first value at edge k+2
  localparam int SYNC_EDGES = 2;

  localparam int CONTROLS = 43;
  localparam int BUSES = 7;

  logic         clk;
  logic         rst_n;
  logic [7:0]   sym_valid;
  logic [319:0] sym_data;
  logic [1:0]   llr_valid;
  logic [63:0]  llr_data;
  logic         clk_ring;
  logic         rst_ring_n;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  rake_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .llr_valid(llr_valid),
    .llr_data(llr_data),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Control outputs of the top and of the slice ports
  wire [CONTROLS-1:0] control;

  assign control[1:0] = llr_valid;
  assign control[2] = ring_out_valid;
  assign control[3] = dut.phase;
  assign control[4] = dut.u_slice_0.cmb_valid;
  assign control[12:5] = dut.u_slice_0.cmb_idle;
  assign control[13] = dut.u_slice_0.ring_out_valid;
  assign control[14] = dut.u_slice_1.cmb_valid;
  assign control[22:15] = dut.u_slice_1.cmb_idle;
  assign control[23] = dut.u_slice_1.ring_out_valid;
  assign control[24] = dut.u_slice_2.cmb_valid;
  assign control[32:25] = dut.u_slice_2.cmb_idle;
  assign control[33] = dut.u_slice_2.ring_out_valid;
  assign control[34] = dut.u_slice_3.cmb_valid;
  assign control[42:35] = dut.u_slice_3.cmb_idle;

  localparam logic [CONTROLS-1:0] RING_DOMAIN = (CONTROLS'(1) << 2) | (CONTROLS'(1) << 13)
                                              | (CONTROLS'(1) << 23) | (CONTROLS'(1) << 33);

  // Data buses, reported only
  wire [57:0] cmb_data_0 = dut.u_slice_0.cmb_data;
  wire [57:0] cmb_data_1 = dut.u_slice_1.cmb_data;
  wire [57:0] cmb_data_2 = dut.u_slice_2.cmb_data;
  wire [57:0] cmb_data_3 = dut.u_slice_3.cmb_data;

  string control_name [CONTROLS];
  string bus_name [BUSES];
  int    checks [CONTROLS];
  int    ones [CONTROLS];
  int    unknowns [CONTROLS];
  int    first_unknown [CONTROLS];
  int    bus_unknown_edges [BUSES];
  int    bus_unknown_bits [BUSES];

  int clk_edge;
  int ring_edge;
  int main_start;
  int ring_start;
  bit ring_live;
  int checked_cycles;
  bit stimulus_done;

  // Count the unknown bits of a bus
  function automatic int unknown_bits(input logic [63:0] value, input int width);
    int count;
    count = 0;
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  // Name the checked signals
  initial begin
    control_name[0] = "llr_valid[0]";
    control_name[1] = "llr_valid[1]";
    control_name[2] = "ring_out_valid";
    control_name[3] = "phase (cmb_phase)";
    for (int s = 0; s < 4; s++) begin
      control_name[4 + 10 * s] = $sformatf("u_slice_%0d.cmb_valid", s);
      for (int u = 0; u < 8; u++) begin
        control_name[5 + 10 * s + u] = $sformatf("u_slice_%0d.cmb_idle[%0d]", s, u);
      end
      if (s < 3) begin
        control_name[13 + 10 * s] = $sformatf("u_slice_%0d.ring_out_valid", s);
      end
    end
    bus_name[0] = "llr_data";
    bus_name[1] = "ring_out_data";
    bus_name[2] = "scan_out";
    for (int s = 0; s < 4; s++) begin
      bus_name[3 + s] = $sformatf("u_slice_%0d.cmb_data", s);
    end
  end

  // Generate clk rising at P/2 + k P and clk_ring rising at 26.111 + 50 m ns
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = !clk;
  end

  initial begin
    clk_ring = 1'b0;
    #(RING_OFFSET);
    forever #(RING_HALF_PERIOD) clk_ring = !clk_ring;
  end

  always @(posedge clk_ring) begin
    ring_edge = ring_edge + 1;
    if (ring_start != 0 && ring_edge == ring_start) begin
      ring_live = 1'b1;
      $display("xsim: clk_ring domain checked from ring edge %0d (%0t)", ring_edge, $realtime);
    end
  end

  // Check every control output at every clk edge
  always @(posedge clk) begin
    clk_edge = clk_edge + 1;
    if (main_start != 0 && clk_edge >= main_start && checked_cycles < RUN_CYCLES) begin
      checked_cycles++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (!RING_DOMAIN[i] || ring_live) begin
          checks[i]++;
          if (control[i] === 1'b1) begin
            ones[i]++;
          end else if (control[i] !== 1'b0) begin
            unknowns[i]++;
            if (unknowns[i] == 1) begin
              first_unknown[i] = clk_edge;
              $display("xsim: %s is %b at clk edge %0d (%0t)", control_name[i], control[i], clk_edge, $realtime);
            end
          end
        end
      end
      check_bus(0, llr_data, 64);
      check_bus(1, 64'(ring_out_data), 8);
      check_bus(2, 64'(scan_out), 20);
      check_bus(3, 64'(cmb_data_0), 58);
      check_bus(4, 64'(cmb_data_1), 58);
      check_bus(5, 64'(cmb_data_2), 58);
      check_bus(6, 64'(cmb_data_3), 58);
      if (checked_cycles % PROGRESS_CYCLES == 0) begin
        $display("xsim: %0d cycles checked", checked_cycles);
      end
    end
  end

  task automatic check_bus(input int index, input logic [63:0] value, input int width);
    int count;
    count = unknown_bits(value, width);
    bus_unknown_bits[index] = count;
    if (count != 0) begin
      bus_unknown_edges[index]++;
    end
  endtask

  // Send one ring frame, one byte per clk_ring cycle
  task automatic send_frame(input logic [7:0] header, input logic [7:0] address, input logic [15:0] data);
    logic [3:0][7:0] bytes;
    bytes = {data[7:0], data[15:8], address, header};
    $display("xsim: ring frame %h %h %h %h at %0t", header, address, data[15:8], data[7:0], $realtime);
    for (int b = 0; b < 4; b++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[b];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    repeat (FRAME_GAP) @(negedge clk_ring);
  endtask

  // Send one word on top stream 0, which is stream 0 of slice 0
  task automatic send_word(input logic [39:0] word);
    @(negedge clk);
    sym_valid[0] = 1'b1;
    sym_data[39:0] = word;
    @(negedge clk);
    sym_valid[0] = 1'b0;
    sym_data[39:0] = 40'd0;
    repeat (WORD_GAP - 1) @(negedge clk);
  endtask

  // Reset both domains with every input at a known value
  initial begin
    clk_edge = 0;
    ring_edge = 0;
    main_start = 0;
    ring_start = 0;
    ring_live = 1'b0;
    checked_cycles = 0;
    stimulus_done = 1'b0;
    for (int i = 0; i < CONTROLS; i++) begin
      checks[i] = 0;
      ones[i] = 0;
      unknowns[i] = 0;
      first_unknown[i] = 0;
    end
    for (int i = 0; i < BUSES; i++) begin
      bus_unknown_edges[i] = 0;
      bus_unknown_bits[i] = 0;
    end

    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    sym_valid = 8'd0;
    sym_data = 320'd0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 20'd0;
    $display("xsim: resets asserted, clk %.2f ns, clk_ring %.1f ns", CLK_PERIOD, 2.0 * RING_HALF_PERIOD);

    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        main_start = clk_edge + 1 + SYNC_EDGES;
        $display("xsim: rst_n released before clk edge %0d, clk domain checked from edge %0d", clk_edge + 1, main_start);
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge clk_ring);
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
        ring_start = ring_edge + 1 + SYNC_EDGES;
        $display("xsim: rst_ring_n released before ring edge %0d", ring_edge + 1);
      end
    join

    // Idle both domains for a while
    repeat (64) @(negedge clk);
    $display("xsim: idle inputs up to clk edge %0d", clk_edge);

    // Map finger 0 only for user 0 of slice 0, and set the scale of its four codes
    send_frame(8'h40, 8'h08, 16'h0001);
    for (int code = 0; code < 4; code++) begin
      send_frame(8'h50, 8'(code), 16'h1000);
    end

    // Start user 0 of slice 0 with a pilot and a few symbol words on finger 0
    $display("xsim: pilot and %0d symbol words for slice 0 user 0 from clk edge %0d", SYMBOL_WORDS, clk_edge + 1);
    send_word({1'b1, 1'b0, 3'd0, 3'd0, 16'h0000, 16'h0100});
    for (int n = 0; n < SYMBOL_WORDS; n++) begin
      send_word({1'b0, 1'((n % 3) == 2), 3'd0, 3'd0, 8'(8'h30 - 8'(n)), 8'(8'hD0 + 8'(n)), 8'h10, 8'hF0});
    end
    stimulus_done = 1'b1;
    $display("xsim: stimulus done at clk edge %0d, idle from here", clk_edge);
  end

  // Report every checked output and the summary
  initial begin
    int unknown_outputs;
    wait (checked_cycles == RUN_CYCLES);
    @(negedge clk);

    $display("xsim: %-28s %-8s %8s %8s %8s", "output", "domain", "checks", "ones", "unknown");
    unknown_outputs = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      $display("xsim: %-28s %-8s %8d %8d %8d", control_name[i], RING_DOMAIN[i] ? "clk_ring" : "clk",
               checks[i], ones[i], unknowns[i]);
      if (unknowns[i] != 0) begin
        unknown_outputs++;
      end
    end
    for (int i = 0; i < BUSES; i++) begin
      $display("xsim: data %-23s unknown at %0d edges, %0d bits at the last edge",
               bus_name[i], bus_unknown_edges[i], bus_unknown_bits[i]);
    end

    if (!stimulus_done) begin
      $display("xsim: error: the stimulus did not finish within %0d cycles", RUN_CYCLES);
      $fatal(1, "xsim: stimulus incomplete");
    end
    $display("xsim: %0d control outputs checked over %0d cycles, %0d unknown", CONTROLS, checked_cycles, unknown_outputs);
    $finish;
  end

endmodule
