// Finger combiner

module rake_combiner (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               second_half,
  input  logic [3:0][20:0]   derotated_i,
  input  logic [3:0][20:0]   derotated_q,
  input  logic [3:0][23:0]   power,
  output logic signed [23:0] sum_i,
  output logic signed [23:0] sum_q,
  output logic [26:0]        sum_power
);

  // Add the four lanes
  logic signed [22:0] lanes_i;
  logic signed [22:0] lanes_q;
  logic [25:0]        lanes_power;

  assign lanes_i = 23'($signed(derotated_i[0])) + 23'($signed(derotated_i[1]))
                 + 23'($signed(derotated_i[2])) + 23'($signed(derotated_i[3]));
  assign lanes_q = 23'($signed(derotated_q[0])) + 23'($signed(derotated_q[1]))
                 + 23'($signed(derotated_q[2])) + 23'($signed(derotated_q[3]));
  assign lanes_power = 26'(power[0]) + 26'(power[1]) + 26'(power[2]) + 26'(power[3]);

  // Accumulate both halves of the slot. The first half loads the sum
  // registers and the second adds to them, so that they hold the slot's
  // total in the cycle after its second half. Other cycles load values
  // that nothing downstream uses.
  logic signed [23:0] carried_i;
  logic signed [23:0] carried_q;
  logic [26:0]        carried_power;

  assign carried_i = second_half ? sum_i : 24'sd0;
  assign carried_q = second_half ? sum_q : 24'sd0;
  assign carried_power = second_half ? sum_power : 27'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
      sum_power <= '0;
    end else begin
      sum_i <= carried_i + 24'(lanes_i);
      sum_q <= carried_q + 24'(lanes_q);
      sum_power <= carried_power + 27'(lanes_power);
    end
  end

endmodule
