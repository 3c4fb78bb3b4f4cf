// Slice datapath

module rake_datapath
  import rake_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        seed_write,
  input  logic [1:0][5:0]   seed_finger,
  input  logic [1:0][23:0]  seed_value,
  input  logic              slot_valid,
  input  logic [2:0]        slot_user,
  input  logic              slot_rcode,
  input  logic              slot_pair,
  input  logic              slot_seed,
  input  logic              slot_first,
  input  logic [7:0]        slot_mask,
  input  logic [7:0]        slot_gain,
  input  logic [3:0][31:0]  lane_word,
  output logic              cmb_valid,
  output logic [57:0]       cmb_data
);

  // Carry the slot down, entry n in cycle S+n
  logic [11:2] valid_pipe;
  logic [2:0]  user_pipe [2:11];
  logic        code_pipe [2:9];
  logic        pair_pipe [2:9];
  logic        first_pipe [2:9];
  logic [7:0]  gain_pipe [2:8];
  logic        seed_issue;
  logic [7:0]  mask_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      seed_issue <= 1'b0;
      mask_issue <= '0;
      for (int n = 2; n <= 11; n++) begin
        user_pipe[n] <= '0;
      end
      for (int n = 2; n <= 9; n++) begin
        code_pipe[n] <= 1'b0;
        pair_pipe[n] <= 1'b0;
        first_pipe[n] <= 1'b0;
      end
      for (int n = 2; n <= 8; n++) begin
        gain_pipe[n] <= '0;
      end
    end else begin
      valid_pipe <= {valid_pipe[10:2], slot_valid};
      seed_issue <= slot_seed;
      mask_issue <= slot_mask;
      user_pipe[2] <= slot_user;
      code_pipe[2] <= slot_rcode;
      pair_pipe[2] <= slot_pair;
      first_pipe[2] <= slot_first;
      gain_pipe[2] <= slot_gain;
      for (int n = 3; n <= 11; n++) begin
        user_pipe[n] <= user_pipe[n - 1];
      end
      for (int n = 3; n <= 9; n++) begin
        code_pipe[n] <= code_pipe[n - 1];
        pair_pipe[n] <= pair_pipe[n - 1];
        first_pipe[n] <= first_pipe[n - 1];
      end
      for (int n = 3; n <= 8; n++) begin
        gain_pipe[n] <= gain_pipe[n - 1];
      end
    end
  end

  // Hold the gain in S+8 and S+9 for the update. Slots are at least two
  // cycles apart, so the next slot loads it only at the end of S+9. The
  // slicer takes its gain from the pipe instead, to keep this fanout off
  // its longer path. The update's step shift is decoded into a register
  // of its own, to keep its multiplexer selects off the gain multipliers.
  // It flags k = 0 and k = 1 and leaves k = 2 implied, because a flag equal
  // to G[7] would be merged with the gain register.
  logic [7:0] update_gain;
  logic [1:0] update_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_gain <= '0;
      update_shift <= '0;
    end else if (valid_pipe[7]) begin
      update_gain <= gain_pipe[7];
      update_shift <= {!gain_pipe[7][7] && gain_pipe[7][6], !gain_pipe[7][7] && !gain_pipe[7][6]};
    end
  end

  // Select both halves of the slot. These come straight from flops,
  // because they steer the estimate multiplexers of all four lanes.
  logic       read_valid;
  logic       read_half;
  logic [2:0] read_user;
  logic       read_seed;
  logic       read_code;
  logic [7:0] read_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_half <= 1'b0;
      read_user <= '0;
      read_seed <= 1'b0;
      read_code <= 1'b0;
      read_mask <= '0;
    end else if (valid_pipe[2]) begin
      read_valid <= 1'b1;
      read_half <= 1'b0;
      read_user <= user_pipe[2];
      read_seed <= seed_issue;
      read_code <= code_pipe[2];
      read_mask <= mask_issue;
    end else if (read_valid && !read_half) begin
      read_half <= 1'b1;
      read_mask <= {4'b0000, read_mask[7:4]};
    end else begin
      read_valid <= 1'b0;
    end
  end

  // Read seeds and estimates. A finger outside C reads its running
  // estimate even in a seed slot, so that the update writes that value back.
  logic [3:0]       read_seed_lane;
  logic [3:0][23:0] read_estimate;
  logic [3:0][23:0] updated_estimate;

  assign read_seed_lane = {4{read_seed}} & read_mask[3:0];

  rake_estimates u_estimates (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .seed_write(seed_write),
    .seed_finger(seed_finger),
    .seed_value(seed_value),
    .read_seed(read_seed_lane),
    .read_user(read_user),
    .read_half(read_half),
    .read_estimate(read_estimate),
    .write_valid(valid_pipe[11:10]),
    .write_user({user_pipe[11], user_pipe[10]}),
    .write_estimate(updated_estimate)
  );

  // Derotate in four lanes
  logic [3:0][20:0] lane_derotated_i;
  logic [3:0][20:0] lane_derotated_q;
  logic [3:0][23:0] lane_power;
  logic [3:0][15:0] lane_sample;
  logic [3:0][23:0] lane_estimate;
  logic [3:0]       lane_contribute;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rake_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .word(lane_word[lane]),
      .code(read_code),
      .contribute(read_valid && read_mask[lane]),
      .estimate(read_estimate[lane]),
      .derotated_i(lane_derotated_i[lane]),
      .derotated_q(lane_derotated_q[lane]),
      .power(lane_power[lane]),
      .sample(lane_sample[lane]),
      .estimate_used(lane_estimate[lane]),
      .contribute_used(lane_contribute[lane])
    );
  end

  // Sum the fingers
  logic signed [23:0] sum_i;
  logic signed [23:0] sum_q;
  logic [26:0]        sum_power;

  rake_combiner u_combiner (
    .clk(clk),
    .rst_n(rst_n),
    .second_half(valid_pipe[7]),
    .derotated_i(lane_derotated_i),
    .derotated_q(lane_derotated_q),
    .power(lane_power),
    .sum_i(sum_i),
    .sum_q(sum_q),
    .sum_power(sum_power)
  );

  // Slice and format the output
  logic [3:0][3:0] decision;

  rake_slicer u_slicer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sum_i(sum_i),
    .sum_q(sum_q),
    .sum_power(sum_power),
    .gain(gain_pipe[8]),
    .decide(valid_pipe[8]),
    .slot_valid(valid_pipe[9]),
    .slot_user(user_pipe[9]),
    .slot_code({pair_pipe[9], code_pipe[9]}),
    .slot_first(first_pipe[9]),
    .decision(decision),
    .cmb_valid(cmb_valid),
    .cmb_data(cmb_data)
  );

  // Update finger k and then finger k+4 in lane k
  for (genvar lane = 0; lane < LANES; lane++) begin : g_update
    rake_update u_update (
      .clk(clk),
      .rst_n(rst_n),
      .sample(lane_sample[lane]),
      .estimate(lane_estimate[lane]),
      .contribute(lane_contribute[lane]),
      .gain(update_gain),
      .shift(update_shift),
      .decision(decision[lane]),
      .updated(updated_estimate[lane])
    );
  end

endmodule
