// Decision-directed estimate update

module rake_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] sample,
  input  logic [23:0] estimate,
  input  logic        contribute,
  input  logic [7:0]  gain,
  input  logic [1:0]  shift,
  input  logic [3:0]  decision,
  output logic [23:0] updated
);

  // Delay the finger by two cycles while the slot is summed and sliced.
  // The lane zeroes the sample of a finger outside C, so p is 0 for it.
  logic [1:0]        wait_contribute;
  logic [1:0][15:0]  wait_sample;
  logic [1:0][23:0]  wait_estimate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_contribute <= '0;
      wait_sample <= '0;
      wait_estimate <= '0;
    end else begin
      wait_contribute <= {wait_contribute[0], contribute};
      wait_sample <= {wait_sample[0], sample};
      wait_estimate <= {wait_estimate[0], estimate};
    end
  end

  // Scale h by G. A finger outside C gets G = 0, so that no G h terms
  // reach its update and its estimate is written back unchanged.
  logic signed [8:0]  gain_used;
  logic signed [11:0] wait_channel_i;
  logic signed [11:0] wait_channel_q;

  assign gain_used = $signed({1'b0, wait_contribute[1] ? gain : 8'd0});
  assign wait_channel_i = wait_estimate[1][11:0];
  assign wait_channel_q = wait_estimate[1][23:12];

  // Normalize the step by the top bits of G. The error of h is scaled by
  // 1 - G D / 2**(10 + k) at each symbol, which stays above -0.13 for D up
  // to 18 with k = 0, 1 or 2 for G below 64, below 128 and from 128 on.
  // The shift input flags k = 0 (bit 0) and k = 1 (bit 1). Shift h by k
  // here, so that the select stays off the first step.
  logic signed [13:0] wait_scaled_i;
  logic signed [13:0] wait_scaled_q;

  always_comb begin
    if (shift[0]) begin
      wait_scaled_i = 14'(wait_channel_i);
      wait_scaled_q = 14'(wait_channel_q);
    end else if (shift[1]) begin
      wait_scaled_i = 14'(wait_channel_i) <<< 1;
      wait_scaled_q = 14'(wait_channel_q) <<< 1;
    end else begin
      wait_scaled_i = 14'(wait_channel_i) <<< 2;
      wait_scaled_q = 14'(wait_channel_q) <<< 2;
    end
  end

  // Register the finger for the first step
  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [13:0] channel_i;
  logic signed [13:0] channel_q;
  logic signed [20:0] gain_channel_i;
  logic signed [20:0] gain_channel_q;
  logic [1:0]         step_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
      channel_i <= '0;
      channel_q <= '0;
      gain_channel_i <= '0;
      gain_channel_q <= '0;
      step_shift <= '0;
    end else begin
      sample_i <= wait_sample[1][7:0];
      sample_q <= wait_sample[1][15:8];
      channel_i <= wait_scaled_i;
      channel_q <= wait_scaled_q;
      gain_channel_i <= 21'(gain_used) * 21'(wait_channel_i);
      gain_channel_q <= 21'(gain_used) * 21'(wait_channel_q);
      step_shift <= shift;
    end
  end

  // Map the decision to levels
  logic              sign_i;
  logic              outer_i;
  logic              sign_q;
  logic              outer_q;
  logic signed [2:0] level_i;
  logic signed [2:0] level_q;

  assign {outer_q, sign_q, outer_i, sign_i} = decision;
  assign level_i = sign_i ? (outer_i ? -3'sd3 : -3'sd1) : (outer_i ? 3'sd3 : 3'sd1);
  assign level_q = sign_q ? (outer_q ? -3'sd3 : -3'sd1) : (outer_q ? 3'sd3 : 3'sd1);

  // Split the sum 2**(10 + k) h + 256 p - G h D, where D = 2 + 8 per outer
  // axis, over both steps. The first step forms 2**(10 + k) h - G h D and
  // p, and the second adds 256 p, because the whole sum does not fit behind
  // the decision fanout in one cycle. The part without D is formed beside
  // the decision fanout, so that only one subtraction follows it. Adding
  // the estimate before the shift gives h + (e >>> (10 + k)) exactly.
  logic signed [11:0] product_i;
  logic signed [11:0] product_q;
  logic signed [25:0] fixed_i;
  logic signed [25:0] fixed_q;
  logic signed [25:0] outer_term_i;
  logic signed [25:0] outer_term_q;
  logic signed [25:0] base_i;
  logic signed [25:0] base_q;

  assign product_i = 12'(sample_i) * 12'(level_i) + 12'(sample_q) * 12'(level_q);
  assign product_q = 12'(sample_q) * 12'(level_i) - 12'(sample_i) * 12'(level_q);

  assign fixed_i = (26'(channel_i) <<< 10) - (26'(gain_channel_i) <<< 1);
  assign fixed_q = (26'(channel_q) <<< 10) - (26'(gain_channel_q) <<< 1);

  always_comb begin
    outer_term_i = '0;
    outer_term_q = '0;
    if (outer_i && outer_q) begin
      outer_term_i = 26'(gain_channel_i) <<< 4;
      outer_term_q = 26'(gain_channel_q) <<< 4;
    end else if (outer_i || outer_q) begin
      outer_term_i = 26'(gain_channel_i) <<< 3;
      outer_term_q = 26'(gain_channel_q) <<< 3;
    end
  end

  assign base_i = fixed_i - outer_term_i;
  assign base_q = fixed_q - outer_term_q;

  // Register the first step. Bits 7:0 of the base are dropped, because
  // 256 p has none there and they cannot carry into the result.
  logic signed [17:0] base_high_i;
  logic signed [17:0] base_high_q;
  logic signed [11:0] symbol_i;
  logic signed [11:0] symbol_q;
  logic [1:0]         total_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_high_i <= '0;
      base_high_q <= '0;
      symbol_i <= '0;
      symbol_q <= '0;
      total_shift <= '0;
    end else begin
      base_high_i <= 18'(base_i >>> 8);
      base_high_q <= 18'(base_q >>> 8);
      symbol_i <= product_i;
      symbol_q <= product_q;
      total_shift <= step_shift;
    end
  end

  // Add 256 p, shift and saturate. The bits above the kept field are
  // checked for each shift beside the field select, so that the select
  // does not come before the saturation check.
  logic signed [17:0] total_i;
  logic signed [17:0] total_q;
  logic [11:0]        kept_i;
  logic [11:0]        kept_q;
  logic               spill_i;
  logic               spill_q;
  logic [11:0]        updated_i;
  logic [11:0]        updated_q;

  assign total_i = base_high_i + 18'(symbol_i);
  assign total_q = base_high_q + 18'(symbol_q);

  always_comb begin
    if (total_shift[0]) begin
      kept_i = total_i[13:2];
      kept_q = total_q[13:2];
      spill_i = (total_i[17:13] != {5{total_i[17]}});
      spill_q = (total_q[17:13] != {5{total_q[17]}});
    end else if (total_shift[1]) begin
      kept_i = total_i[14:3];
      kept_q = total_q[14:3];
      spill_i = (total_i[17:14] != {4{total_i[17]}});
      spill_q = (total_q[17:14] != {4{total_q[17]}});
    end else begin
      kept_i = total_i[15:4];
      kept_q = total_q[15:4];
      spill_i = (total_i[17:15] != {3{total_i[17]}});
      spill_q = (total_q[17:15] != {3{total_q[17]}});
    end
  end

  assign updated_i = spill_i ? (total_i[17] ? 12'h800 : 12'h7ff) : kept_i;
  assign updated_q = spill_q ? (total_q[17] ? 12'h800 : 12'h7ff) : kept_q;

  assign updated = {updated_q, updated_i};

endmodule
