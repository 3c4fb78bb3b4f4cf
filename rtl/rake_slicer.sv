// Slicer and combined output

module rake_slicer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic signed [23:0] sum_i,
  input  logic signed [23:0] sum_q,
  input  logic [26:0]        sum_power,
  input  logic [7:0]         gain,
  input  logic               decide,
  input  logic               slot_valid,
  input  logic [2:0]         slot_user,
  input  logic [1:0]         slot_code,
  input  logic               slot_first,
  output logic [3:0]         decision,
  output logic               cmb_valid,
  output logic [57:0]        cmb_data
);

  // Scale the combined power
  logic [26:0] reference;

  assign reference = 27'((35'(gain) * 35'(sum_power)) >> 8);

  // Compare the one's complement magnitude with 2R. For a positive v this is
  // v >= 2R, and for a negative v it is v < -2R, so one comparator serves.
  logic [22:0] magnitude_i;
  logic [22:0] magnitude_q;
  logic        outer_i;
  logic        outer_q;

  assign magnitude_i = sum_i[22:0] ^ {23{sum_i[23]}};
  assign magnitude_q = sum_q[22:0] ^ {23{sum_q[23]}};
  assign outer_i = {5'b00000, magnitude_i} >= {reference, 1'b0};
  assign outer_q = {5'b00000, magnitude_q} >= {reference, 1'b0};

  // Register the output values
  logic signed [17:0] soft_i;
  logic signed [17:0] soft_q;
  logic [20:0]        reference_shifted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_i <= '0;
      soft_q <= '0;
      reference_shifted <= '0;
    end else begin
      soft_i <= sum_i[23:6];
      soft_q <= sum_q[23:6];
      reference_shifted <= reference[26:6];
    end
  end

  // Hold the decision for two cycles, because the update of the second
  // half of the slot uses it one cycle after the first. A clock gate
  // holds it, so that no multiplexer lengthens the slicer path.
  logic decision_clock;

  rake_clock_gate u_decision_gate (
    .clk(clk),
    .enable(decide),
    .scan_en(scan_en),
    .gated_clk(decision_clock)
  );

  always_ff @(posedge decision_clock or negedge rst_n) begin
    if (!rst_n) begin
      decision <= '0;
    end else begin
      decision <= {outer_q, sum_q[23], outer_i, sum_i[23]};
    end
  end

  // Saturate the output fields
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic [15:0] out_reference;

  always_comb begin
    if (soft_i > 18'sd32767) begin
      out_i = 16'h7fff;
    end else if (soft_i < -18'sd32768) begin
      out_i = 16'h8000;
    end else begin
      out_i = soft_i[15:0];
    end

    if (soft_q > 18'sd32767) begin
      out_q = 16'h7fff;
    end else if (soft_q < -18'sd32768) begin
      out_q = 16'h8000;
    end else begin
      out_q = soft_q[15:0];
    end

    if (reference_shifted > 21'd65535) begin
      out_reference = 16'hffff;
    end else begin
      out_reference = reference_shifted[15:0];
    end
  end

  // Register the combined output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmb_valid <= 1'b0;
      cmb_data <= '0;
    end else begin
      cmb_valid <= slot_valid;
      cmb_data <= slot_valid ? {slot_first, slot_code, slot_user, decision, out_reference, out_q, out_i}
                             : 58'd0;
    end
  end

endmodule
