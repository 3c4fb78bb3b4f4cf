// Deskew buffer

module rake_deskew_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       write_en,
  input  logic [3:0][8:0]  write_addr,
  input  logic [3:0][31:0] write_data,
  input  logic             pick_valid,
  input  logic [2:0]       pick_user,
  input  logic [4:0]       pick_index,
  output logic [3:0][31:0] lane_word
);

  logic       read_en;
  logic [8:0] read_addr;
  logic       second_half;
  logic       read_done;

  logic [3:0][31:0] read_data;

  // Address the first half after the pick, the second half a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= 1'b0;
      read_addr <= 9'd0;
      second_half <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_done <= read_en;
      second_half <= pick_valid;
      if (pick_valid) begin
        read_en <= 1'b1;
        read_addr <= {pick_user, 1'b0, pick_index};
      end else if (second_half) begin
        read_en <= 1'b1;
        read_addr[5] <= 1'b1;
      end else begin
        read_en <= 1'b0;
      end
    end
  end

  // SRAM k holds fingers k and k+4
  rake_sram_512x32 u_sram_0 (
    .clk(clk),
    .write_en(write_en[0]),
    .write_addr(write_addr[0]),
    .write_data(write_data[0]),
    .read_en(read_en),
    .read_addr(read_addr),
    .read_data(read_data[0])
  );

  rake_sram_512x32 u_sram_1 (
    .clk(clk),
    .write_en(write_en[1]),
    .write_addr(write_addr[1]),
    .write_data(write_data[1]),
    .read_en(read_en),
    .read_addr(read_addr),
    .read_data(read_data[1])
  );

  rake_sram_512x32 u_sram_2 (
    .clk(clk),
    .write_en(write_en[2]),
    .write_addr(write_addr[2]),
    .write_data(write_data[2]),
    .read_en(read_en),
    .read_addr(read_addr),
    .read_data(read_data[2])
  );

  rake_sram_512x32 u_sram_3 (
    .clk(clk),
    .write_en(write_en[3]),
    .write_addr(write_addr[3]),
    .write_data(write_data[3]),
    .read_en(read_en),
    .read_addr(read_addr),
    .read_data(read_data[3])
  );

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic        collide;
    logic [31:0] written;
    logic [31:0] held;

    // The macro gives no defined data for a read of the address written at
    // the same edge, so keep that word and return it in place of the read.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        collide <= 1'b0;
        written <= 32'd0;
      end else begin
        collide <= write_en[k] && read_en && (write_addr[k] == read_addr);
        written <= write_data[k];
      end
    end

    // Register the read data at the pins, through one mux because the
    // macro's access time takes most of the cycle
    assign held = collide ? written : lane_word[k];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_word[k] <= 32'd0;
      end else begin
        lane_word[k] <= (read_done && !collide) ? read_data[k] : held;
      end
    end
  end

endmodule
