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
  output logic [3:0][3:0]    decision,
  output logic               cmb_valid,
  output logic [57:0]        cmb_data
);

  // Add three rows without carry propagation, giving {carry, sum}
  function automatic logic [73:0] compress(input logic [36:0] a, input logic [36:0] b, input logic [36:0] c);
    logic [36:0] sum;
    logic [36:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Scale the combined power
  logic [26:0] reference;

  assign reference = 27'((35'(gain) * 35'(sum_power)) >> 8);

  // Compare the one's complement magnitude m with 2R. For a positive v this
  // is v >= 2R, and for a negative v it is v < -2R. With P = G A, m >= 2R
  // holds exactly when P + ~{m >> 1, 8'hFF} is negative, so the rows of P
  // and the inverted bound are summed without carries and only the sign is
  // propagated. This keeps the product's carry chain off the decision.
  logic [22:0]      magnitude_i;
  logic [22:0]      magnitude_q;
  logic [7:0][36:0] power_row;
  logic [73:0]      shared_low;
  logic [73:0]      shared_high;
  logic             outer_i;
  logic             outer_q;

  assign magnitude_i = sum_i[22:0] ^ {23{sum_i[23]}};
  assign magnitude_q = sum_q[22:0] ^ {23{sum_q[23]}};

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_power_row
    assign power_row[bit_index] = gain[bit_index] ? (37'(sum_power) << bit_index) : 37'd0;
  end

  assign shared_low = compress(power_row[0], power_row[1], power_row[2]);
  assign shared_high = compress(power_row[3], power_row[4], power_row[5]);

  for (genvar axis = 0; axis < 2; axis++) begin : g_outer
    logic [36:0] bound;
    logic [73:0] level_1;
    logic [73:0] level_2a;
    logic [73:0] level_2b;
    logic [73:0] level_3;
    logic [73:0] level_4;
    logic [36:0] total;

    assign bound = ~37'({(axis == 0 ? magnitude_i[22:1] : magnitude_q[22:1]), 8'hFF});
    assign level_1 = compress(power_row[6], power_row[7], bound);
    assign level_2a = compress(shared_low[36:0], shared_low[73:37], shared_high[36:0]);
    assign level_2b = compress(shared_high[73:37], level_1[36:0], level_1[73:37]);
    assign level_3 = compress(level_2a[36:0], level_2a[73:37], level_2b[36:0]);
    assign level_4 = compress(level_3[36:0], level_3[73:37], level_2b[73:37]);
    assign total = level_4[36:0] + level_4[73:37];

    if (axis == 0) begin : g_i
      assign outer_i = total[36];
    end else begin : g_q
      assign outer_q = total[36];
    end
  end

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
  // holds it, so that no multiplexer lengthens the slicer path. Every
  // update lane gets its own copy to keep the fanout off the loop.
  logic decision_clock;

  rake_clock_gate u_decision_gate (
    .clk(clk),
    .enable(decide),
    .scan_en(scan_en),
    .gated_clk(decision_clock)
  );

  // Keep the copies apart, because synthesis would merge equal flops
  for (genvar lane = 0; lane < 4; lane++) begin : g_decision
    (* keep *)
    always_ff @(posedge decision_clock or negedge rst_n) begin
      if (!rst_n) begin
        decision[lane] <= '0;
      end else begin
        decision[lane] <= {outer_q, sum_q[23], outer_i, sum_i[23]};
      end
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
      cmb_data <= slot_valid ? {slot_first, slot_code, slot_user, decision[0], out_reference, out_q, out_i}
                             : 58'd0;
    end
  end

endmodule
