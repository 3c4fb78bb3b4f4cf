// LLR unit

module rake_llr_unit (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            cmb_valid,
  input  logic [1:0][57:0]      cmb_data,
  input  logic [1:0][7:0]       cmb_idle,
  output logic                  llr_valid,
  output logic [31:0]           llr_data,
  input  logic                  reg_valid,
  input  logic                  reg_write,
  input  logic [5:0]            reg_addr,
  input  logic [15:0]           reg_wdata,
  output logic                  reg_done,
  output logic [15:0]           reg_rdata,
  output logic [15:0]           skip_count
);

  // LLR of the sign bit of one axis
  function automatic logic [18:0] sign_llr(input logic [15:0] v, input logic [15:0] r);
    logic signed [18:0] value;
    logic signed [18:0] level;
    logic signed [18:0] magnitude;
    value = 19'(signed'(v));
    level = signed'({3'b000, r});
    magnitude = v[15] ? -value : value;
    if (magnitude <= 2 * level) begin
      return value;
    end else if (v[15]) begin
      return 2 * (value + level);
    end else begin
      return 2 * (value - level);
    end
  endfunction

  // LLR of the outer bit of one axis
  function automatic logic [18:0] outer_llr(input logic [15:0] v, input logic [15:0] r);
    logic signed [18:0] value;
    logic signed [18:0] level;
    value = 19'(signed'(v));
    level = signed'({3'b000, r});
    return v[15] ? 2 * level + value : 2 * level - value;
  endfunction

  // Distance of one axis from its decided level
  function automatic logic [18:0] slicer_error(input logic [15:0] v, input logic [15:0] r,
                                               input logic sign, input logic outer);
    logic signed [18:0] distance;
    distance = outer ? 19'(3 * r) : 19'(r);
    return sign ? 19'(signed'(v)) + distance : 19'(signed'(v)) - distance;
  endfunction

  // Sum up to five radix-4 Booth rows of a product, each row two bits left
  // of the one before
  function automatic logic [27:0] booth_rows(input logic [18:0] multiplicand, input logic [4:0] one,
                                             input logic [4:0] two, input logic [4:0] negative);
    logic [27:0] sum;
    logic [27:0] row;
    sum = '0;
    for (int index = 0; index < 5; index++) begin
      row = two[index] ? 28'(signed'({multiplicand, 1'b0})) : (one[index] ? 28'(signed'(multiplicand)) : 28'd0);
      row = negative[index] ? ~row : row;
      sum = sum + (row << (2 * index)) + (28'(negative[index]) << (2 * index));
    end
    return sum;
  endfunction

  // Clamp a scaled LLR, already shifted by 12, to 8 bits
  function automatic logic [7:0] saturate_llr(input logic [35:12] scaled);
    if (!scaled[35] && (|scaled[34:19])) begin
      return 8'h7F;
    end else if (scaled[35] && !(&scaled[34:19])) begin
      return 8'h80;
    end else begin
      return scaled[19:12];
    end
  endfunction

  logic [15:0]      idle;

  logic             band_valid;
  logic             band_slice;
  logic [57:0]      band_word;
  logic [5:0]       band_address;
  logic             band_first;

  logic             pending_valid;
  logic [5:0]       pending_address;
  logic [15:0]      pending_scale;

  logic             merge;
  logic [3:0][18:0] llr_value;
  logic [1:0][18:0] error_value;
  logic [1:0]       error_large;

  logic             stage1_valid;
  logic             stage1_merge;
  logic [5:0]       stage1_address;
  logic [3:0][18:0] stage1_llr;
  logic [1:0][14:0] stage1_error;
  logic             stage1_error_large;

  logic [1:0][12:0] square_high;
  logic [1:0][14:0] square_cross;
  logic [1:0][15:0] square_low;
  logic [31:0]      state_word;
  logic [15:0]      symbol_scale;
  logic [18:0]      scale_bits;
  logic [8:0]       booth_one;
  logic [8:0]       booth_two;
  logic [8:0]       booth_negative;

  logic             stage2_valid;
  logic             stage2_merge;
  logic [5:0]       stage2_address;
  logic [3:0][18:0] stage2_llr;
  logic [15:0]      stage2_scale;
  logic [8:0]       stage2_booth_one;
  logic [8:0]       stage2_booth_two;
  logic [8:0]       stage2_booth_negative;
  logic [15:0]      stage2_noise;
  logic [1:0][12:0] stage2_square_high;
  logic [1:0][14:0] stage2_square_cross;
  logic [1:0][15:0] stage2_square_low;
  logic             stage2_error_large;

  logic [3:0][27:0] product_low;
  logic [3:0][25:0] product_high;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0]      error_sum;
  logic [35:0]      noise_sum;
  logic [19:0]      noise_saturated;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]      noise_next;

  logic             stage3_valid;
  logic [3:0][27:0] stage3_product_low;
  logic [3:0][25:0] stage3_product_high;
  logic [3:0][7:0]  llr_byte;

  logic             write_valid;
  logic             write_merged;
  logic [5:0]       write_address;
  logic [31:0]      write_data;

  logic             merged_write;
  logic             ring_read;
  logic             read_wait;
  logic             noise_skip;
  logic             direct_write;

  logic             a_en;
  logic             a_write;
  logic [7:0]       a_addr;
  logic [31:0]      a_write_data;
  logic [31:0]      a_mask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]      a_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Register the idle flags of both slices
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= '0;
    end else begin
      idle <= cmb_idle;
    end
  end

  // Band register, the two slices never deliver in one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_valid <= 1'b0;
      band_slice <= 1'b0;
      band_word <= '0;
    end else begin
      band_valid <= cmb_valid[0] || cmb_valid[1];
      if (cmb_valid[0] || cmb_valid[1]) begin
        band_slice <= cmb_valid[1];
        band_word <= cmb_valid[1] ? cmb_data[1] : cmb_data[0];
      end
    end
  end

  assign band_address = {band_slice, band_word[54:52], band_word[56:55]};
  assign band_first = band_word[57];

  // LLR values in cycle t
  assign llr_value[0] = sign_llr(band_word[15:0], band_word[47:32]);
  assign llr_value[1] = outer_llr(band_word[15:0], band_word[47:32]);
  assign llr_value[2] = sign_llr(band_word[31:16], band_word[47:32]);
  assign llr_value[3] = outer_llr(band_word[31:16], band_word[47:32]);

  // Slicer errors
  assign error_value[0] = slicer_error(band_word[15:0], band_word[47:32], band_word[48], band_word[49]);
  assign error_value[1] = slicer_error(band_word[31:16], band_word[47:32], band_word[50], band_word[51]);

  // Flag errors outside 15 bits, which saturate the noise sample on their own
  assign error_large[0] = (error_value[0][18:14] != '0) && (error_value[0][18:14] != '1);
  assign error_large[1] = (error_value[1][18:14] != '0) && (error_value[1][18:14] != '1);

  assign merge = band_valid && band_first && pending_valid && (band_address == pending_address);

  // Stage t+1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_merge <= 1'b0;
      stage1_address <= '0;
      stage1_llr <= '0;
      stage1_error <= '0;
      stage1_error_large <= 1'b0;
    end else begin
      stage1_valid <= band_valid;
      stage1_merge <= merge;
      if (band_valid) begin
        stage1_address <= band_address;
        stage1_llr <= llr_value;
        stage1_error[0] <= error_value[0][14:0];
        stage1_error[1] <= error_value[1][14:0];
        stage1_error_large <= |error_large;
      end
    end
  end

  // Square each error in parts, from its upper 7 and lower 8 bits
  for (genvar axis = 0; axis < 2; axis++) begin : g_square
    logic [6:0] upper;
    logic [7:0] lower;
    assign upper = stage1_error[axis][14:8];
    assign lower = stage1_error[axis][7:0];
    assign square_high[axis] = signed'(upper) * signed'(upper);
    assign square_cross[axis] = signed'(upper) * signed'({1'b0, lower});
    assign square_low[axis] = lower * lower;
  end

  // Take the scale from the state word or from the pending register. A
  // merged scale is read here one cycle after the pending register was freed,
  // and a new ring write can refill it no earlier than the end of this cycle.
  assign symbol_scale = stage1_merge ? pending_scale : state_word[31:16];

  // Recode the scale into radix-4 Booth digits while still in t+1, which
  // takes the recoding out of the multipliers in t+2
  assign scale_bits = {2'b00, symbol_scale, 1'b0};
  for (genvar digit = 0; digit < 9; digit++) begin : g_recode
    logic [2:0] bits;
    assign bits = scale_bits[2 * digit +: 3];
    assign booth_one[digit] = bits[1] ^ bits[0];
    assign booth_two[digit] = (bits == 3'b011) || (bits == 3'b100);
    assign booth_negative[digit] = bits[2];
  end

  // Stage t+2. The state word arrives late in t+1, so the scale is only
  // recoded and registered here, and the products take t+2 and t+3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_merge <= 1'b0;
      stage2_address <= '0;
      stage2_llr <= '0;
      stage2_scale <= '0;
      stage2_booth_one <= '0;
      stage2_booth_two <= '0;
      stage2_booth_negative <= '0;
      stage2_noise <= '0;
      stage2_square_high <= '0;
      stage2_square_cross <= '0;
      stage2_square_low <= '0;
      stage2_error_large <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_merge <= stage1_merge;
      if (stage1_valid) begin
        stage2_address <= stage1_address;
        stage2_llr <= stage1_llr;
        stage2_scale <= symbol_scale;
        stage2_booth_one <= booth_one;
        stage2_booth_two <= booth_two;
        stage2_booth_negative <= booth_negative;
        stage2_noise <= state_word[15:0];
        stage2_square_high <= square_high;
        stage2_square_cross <= square_cross;
        stage2_square_low <= square_low;
        stage2_error_large <= stage1_error_large;
      end
    end
  end

  // Sum the lower five and the upper four Booth rows of each product
  for (genvar index = 0; index < 4; index++) begin : g_scale
    assign product_low[index] = booth_rows(stage2_llr[index], stage2_booth_one[4:0], stage2_booth_two[4:0],
                                           stage2_booth_negative[4:0]);
    assign product_high[index] = 26'(booth_rows(stage2_llr[index], {1'b0, stage2_booth_one[8:5]},
                                                {1'b0, stage2_booth_two[8:5]}, {1'b0, stage2_booth_negative[8:5]}));
  end

  // Update the noise average. With S the sum of squares and n = S >> 4,
  // noise + ((n - noise) >>> 4) equals (240 * noise + S) >> 8, which is one
  // sum of the partial squares. A saturated sample takes the other sum.
  assign error_sum = 36'(stage2_square_high[0]) * 65536 + 36'(stage2_square_high[1]) * 65536
                   + 36'(signed'(stage2_square_cross[0])) * 512 + 36'(signed'(stage2_square_cross[1])) * 512
                   + 36'(stage2_square_low[0]) + 36'(stage2_square_low[1]);
  assign noise_sum = 36'(stage2_noise) * 256 - 36'(stage2_noise) * 16
                   + 36'(stage2_square_high[0]) * 65536 + 36'(stage2_square_high[1]) * 65536
                   + 36'(signed'(stage2_square_cross[0])) * 512 + 36'(signed'(stage2_square_cross[1])) * 512
                   + 36'(stage2_square_low[0]) + 36'(stage2_square_low[1]);
  assign noise_saturated = 20'(stage2_noise) * 15 + 20'd65535;
  assign noise_next = (stage2_error_large || (|error_sum[29:20])) ? noise_saturated[19:4] : noise_sum[23:8];

  // Stage t+3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_product_low <= '0;
      stage3_product_high <= '0;
    end else begin
      stage3_valid <= stage2_valid;
      if (stage2_valid) begin
        stage3_product_low <= product_low;
        stage3_product_high <= product_high;
      end
    end
  end

  // Join the two parts of each product, shift by 12 and saturate
  for (genvar index = 0; index < 4; index++) begin : g_llr
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] scaled;
    /* verilator lint_on UNUSEDSIGNAL */
    assign scaled = 36'(signed'(stage3_product_low[index])) + 36'(signed'(stage3_product_high[index])) * 1024;
    assign llr_byte[index] = saturate_llr(scaled[35:12]);
  end

  // Port A write registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_merged <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_valid <= stage2_valid;
      write_merged <= stage2_merge;
      if (stage2_valid) begin
        write_address <= stage2_address;
        write_data <= {stage2_scale, noise_next};
      end
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_data <= '0;
    end else begin
      llr_valid <= stage3_valid;
      if (stage3_valid) begin
        llr_data <= llr_byte;
      end
    end
  end

  // Port A priority: merged write, ring read, plain write, direct write
  assign merged_write = write_valid && write_merged;
  assign ring_read = reg_valid && !reg_write && !read_wait && !merged_write;
  assign noise_skip = write_valid && !write_merged && ring_read;
  assign direct_write = pending_valid && idle[pending_address[5:2]] && !write_valid && !ring_read
                        && !(band_valid && band_address == pending_address);

  assign a_en = write_valid || ring_read || direct_write;
  assign a_write = !ring_read;
  assign a_addr = {2'b00, ring_read ? reg_addr : (write_valid ? write_address : pending_address)};
  assign a_write_data = write_valid ? write_data : {pending_scale, 16'h0000};
  assign a_mask = (write_valid && !write_merged) ? 32'h0000FFFF : 32'hFFFFFFFF;

  rake_sram_256x32 u_state_sram (
    .clk(clk),
    .a_en(a_en),
    .a_write(a_write),
    .a_addr(a_addr),
    .a_write_data(a_write_data),
    .a_mask(a_mask),
    .a_read_data(a_read_data),
    .b_en(band_valid),
    .b_addr({2'b00, band_address}),
    .b_read_data(state_word)
  );

  // Take the noise read data one cycle after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
    end else begin
      read_wait <= ring_read;
    end
  end

  assign reg_done = reg_write ? !pending_valid : read_wait;
  assign reg_rdata = a_read_data[15:0];

  // Pending scale register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_address <= '0;
      pending_scale <= '0;
    end else if (merge || direct_write) begin
      pending_valid <= 1'b0;
    end else if (reg_valid && reg_write && !pending_valid) begin
      pending_valid <= 1'b1;
      pending_address <= reg_addr;
      pending_scale <= reg_wdata;
    end
  end

  // Count skipped noise updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_count <= '0;
    end else if (noise_skip && skip_count != 16'hFFFF) begin
      skip_count <= skip_count + 16'd1;
    end
  end

endmodule
