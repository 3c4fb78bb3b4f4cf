// Symbol stream input

module rake_input (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      sym_valid,
  input  logic [79:0]     sym_data,
  output logic [1:0]      word_accept,
  output logic [1:0]      word_misrouted,
  output logic [1:0]      word_pilot,
  output logic [1:0]      word_pair,
  output logic [1:0][2:0] word_user,
  output logic [1:0][2:0] word_finger,
  output logic [1:0][31:0] word_data,
  output logic [1:0][31:0] word_select
);

  logic [1:0]       valid_reg;
  logic [1:0][39:0] data_reg;
  logic [1:0][31:0] select_next;

  // Decode the addressed finger ahead of the register, so that the finger
  // states see a one-hot select straight from flops
  for (genvar s = 0; s < 2; s++) begin : g_decode
    logic [2:0] user;
    logic [2:0] finger;

    assign user = sym_data[40 * s + 32 +: 3];
    assign finger = sym_data[40 * s + 35 +: 3];

    for (genvar j = 0; j < 32; j++) begin : g_finger
      assign select_next[s][j] = sym_valid[s] && (finger[1] == 1'(s)) && ({user, finger[2], finger[0]} == 5'(j));
    end
  end

  // Register both streams
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_reg <= 2'b00;
      data_reg <= '0;
      word_select <= '0;
    end else begin
      valid_reg <= sym_valid;
      data_reg <= sym_data;
      word_select <= select_next;
    end
  end

  // Decode fields and check the stream
  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic on_stream;

    assign word_data[s] = data_reg[s][31:0];
    assign word_user[s] = data_reg[s][34:32];
    assign word_finger[s] = data_reg[s][37:35];
    assign word_pair[s] = data_reg[s][38];
    assign word_pilot[s] = data_reg[s][39];

    assign on_stream = (data_reg[s][36] == 1'(s));
    assign word_accept[s] = valid_reg[s] && on_stream;
    assign word_misrouted[s] = valid_reg[s] && !on_stream;
  end

endmodule
