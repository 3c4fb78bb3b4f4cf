// Finger lane

module rake_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  word,
  input  logic         code,
  input  logic         contribute,
  input  logic [23:0]  estimate,
  output logic [20:0]  derotated_i,
  output logic [20:0]  derotated_q,
  output logic [23:0]  power,
  output logic [15:0]  sample,
  output logic [23:0]  estimate_used,
  output logic         contribute_used
);

  // Register the sample and estimate at the region edge. A finger outside C
  // gets a zero sample here and a zero power at the end, but keeps its
  // estimate for the update.
  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [11:0] channel_i;
  logic signed [11:0] channel_q;
  logic               contribute_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
      channel_i <= '0;
      channel_q <= '0;
      contribute_first <= 1'b0;
    end else begin
      sample_i <= contribute ? (code ? word[23:16] : word[7:0]) : 8'd0;
      sample_q <= contribute ? (code ? word[31:24] : word[15:8]) : 8'd0;
      channel_i <= estimate[11:0];
      channel_q <= estimate[23:12];
      contribute_first <= contribute;
    end
  end

  // Split the estimate as h = 64 * high + low, with a signed high part and an
  // unsigned low part. The first stage forms the narrow products and the
  // second adds them, because the full products and their sums do not fit
  // one cycle. The power uses h^2 = 4096 high^2 + 128 high low + low^2,
  // whose 6-bit products are shallower than 12 by 6 ones.
  logic signed [5:0] high_i;
  logic signed [5:0] high_q;
  logic signed [6:0] low_i;
  logic signed [6:0] low_q;

  assign high_i = channel_i[11:6];
  assign high_q = channel_q[11:6];
  assign low_i = $signed({1'b0, channel_i[5:0]});
  assign low_q = $signed({1'b0, channel_q[5:0]});

  // Square a 6-bit unsigned value from its symmetric partial products,
  // which are about half those of a general multiplier
  function automatic logic [11:0] square(input logic [5:0] value);
    logic [11:0] result;
    result = '0;
    for (int i = 0; i < 6; i++) begin
      result = result + (12'(value[i]) << (2 * i));
      for (int j = i + 1; j < 6; j++) begin
        result = result + (12'(value[i] & value[j]) << (i + j + 1));
      end
    end
    return result;
  endfunction

  // Square the high parts through their one's complement m, as
  // high^2 = m^2 + sign (2 m + 1), which needs no negation
  logic [4:0]  magnitude_i;
  logic [4:0]  magnitude_q;
  logic [11:0] odd_term_i;
  logic [11:0] odd_term_q;

  assign magnitude_i = channel_i[10:6] ^ {5{channel_i[11]}};
  assign magnitude_q = channel_q[10:6] ^ {5{channel_q[11]}};
  assign odd_term_i = channel_i[11] ? 12'({magnitude_i, 1'b1}) : 12'd0;
  assign odd_term_q = channel_q[11] ? 12'({magnitude_q, 1'b1}) : 12'd0;

  // Form the narrow products
  logic signed [14:0] partial_i_high;
  logic signed [14:0] partial_i_low;
  logic signed [14:0] partial_q_high;
  logic signed [14:0] partial_q_low;
  logic [11:0]        partial_power_high;
  logic signed [12:0] partial_power_cross;
  logic [12:0]        partial_power_low;
  logic signed [7:0]  delayed_sample_i;
  logic signed [7:0]  delayed_sample_q;
  logic signed [11:0] delayed_channel_i;
  logic signed [11:0] delayed_channel_q;
  logic               contribute_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_i_high <= '0;
      partial_i_low <= '0;
      partial_q_high <= '0;
      partial_q_low <= '0;
      partial_power_high <= '0;
      partial_power_cross <= '0;
      partial_power_low <= '0;
      delayed_sample_i <= '0;
      delayed_sample_q <= '0;
      delayed_channel_i <= '0;
      delayed_channel_q <= '0;
      contribute_second <= 1'b0;
    end else begin
      partial_i_high <= 15'(sample_i) * 15'(high_i) + 15'(sample_q) * 15'(high_q);
      partial_i_low <= 15'(sample_i) * 15'(low_i) + 15'(sample_q) * 15'(low_q);
      partial_q_high <= 15'(sample_q) * 15'(high_i) - 15'(sample_i) * 15'(high_q);
      partial_q_low <= 15'(sample_q) * 15'(low_i) - 15'(sample_i) * 15'(low_q);
      partial_power_high <= square({1'b0, magnitude_i}) + odd_term_i
                          + square({1'b0, magnitude_q}) + odd_term_q;
      partial_power_cross <= 13'(high_i) * 13'(low_i) + 13'(high_q) * 13'(low_q);
      partial_power_low <= 13'(square(channel_i[5:0])) + 13'(square(channel_q[5:0]));
      delayed_sample_i <= sample_i;
      delayed_sample_q <= sample_q;
      delayed_channel_i <= channel_i;
      delayed_channel_q <= channel_q;
      contribute_second <= contribute_first;
    end
  end

  // Add the products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      derotated_i <= '0;
      derotated_q <= '0;
      power <= '0;
      sample <= '0;
      estimate_used <= '0;
      contribute_used <= 1'b0;
    end else begin
      derotated_i <= (21'(partial_i_high) <<< 6) + 21'(partial_i_low);
      derotated_q <= (21'(partial_q_high) <<< 6) + 21'(partial_q_low);
      power <= contribute_second ? (24'(partial_power_high) << 12) + (24'(partial_power_cross) << 7)
                                   + 24'(partial_power_low) : 24'd0;
      sample <= {delayed_sample_q, delayed_sample_i};
      estimate_used <= {delayed_channel_q, delayed_channel_i};
      contribute_used <= contribute_second;
    end
  end

endmodule
