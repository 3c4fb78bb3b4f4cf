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

  // Distance of one axis from its decided level. The level terms and the
  // negation constant go into one sum with v, to avoid forming 3 r first.
  function automatic logic [18:0] slicer_error(input logic [15:0] v, input logic [15:0] r,
                                               input logic sign, input logic outer);
    logic [18:0] single;
    logic [18:0] double;
    logic [18:0] correction;
    single = sign ? 19'(r) : ~19'(r);
    double = outer ? (sign ? 19'(r) << 1 : ~(19'(r) << 1)) : 19'd0;
    correction = sign ? 19'd0 : (outer ? 19'd2 : 19'd1);
    return 19'(signed'(v)) + single + double + correction;
  endfunction

  // Add three rows without carry propagation, giving {carry, sum}
  function automatic logic [71:0] compress(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    logic [35:0] sum;
    logic [35:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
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
  logic [1:0][18:0] stage1_error;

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

  logic [3:0][35:0] partial_sum;
  logic [3:0][35:0] partial_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0]      error_sum;
  logic [35:0]      noise_sum;
  logic [19:0]      noise_saturated;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]      noise_next;

  logic             stage3_valid;
  logic [3:0][35:0] stage3_sum;
  logic [3:0][35:0] stage3_carry;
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

  assign merge = band_valid && band_first && pending_valid && (band_address == pending_address);

  // Stage t+1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_merge <= 1'b0;
      stage1_address <= '0;
      stage1_llr <= '0;
      stage1_error <= '0;
    end else begin
      stage1_valid <= band_valid;
      stage1_merge <= merge;
      if (band_valid) begin
        stage1_address <= band_address;
        stage1_llr <= llr_value;
        stage1_error <= error_value;
      end
    end
  end

  // Flag errors outside 15 bits in t+1, which saturate the noise sample on
  // their own
  assign error_large[0] = (stage1_error[0][18:14] != '0) && (stage1_error[0][18:14] != '1);
  assign error_large[1] = (stage1_error[1][18:14] != '0) && (stage1_error[1][18:14] != '1);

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
        stage2_error_large <= |error_large;
      end
    end
  end

  // Reduce the nine Booth rows of each product and the row of their
  // negation bits to two rows in t+2, and leave the carry propagation to t+3
  for (genvar index = 0; index < 4; index++) begin : g_scale
    logic [9:0][35:0] row;
    logic [17:0]      negation;
    logic [71:0]      level_1a;
    logic [71:0]      level_1b;
    logic [71:0]      level_1c;
    logic [71:0]      level_2a;
    logic [71:0]      level_2b;
    logic [71:0]      level_3;
    logic [71:0]      level_4;
    logic [71:0]      level_5;

    // Form the rows, each two bits left of the one before
    for (genvar digit = 0; digit < 9; digit++) begin : g_row
      logic [35:0] multiple;
      assign multiple = stage2_booth_two[digit] ? (36'(signed'(stage2_llr[index])) << 1)
                      : (stage2_booth_one[digit] ? 36'(signed'(stage2_llr[index])) : 36'd0);
      assign row[digit] = (stage2_booth_negative[digit] ? ~multiple : multiple) << (2 * digit);
    end

    // Place the negation bits in the last row
    for (genvar digit = 0; digit < 9; digit++) begin : g_negation
      assign negation[2 * digit] = stage2_booth_negative[digit];
      assign negation[2 * digit + 1] = 1'b0;
    end
    assign row[9] = {18'd0, negation};

    // Compress ten rows to two in five levels
    assign level_1a = compress(row[0], row[1], row[2]);
    assign level_1b = compress(row[3], row[4], row[5]);
    assign level_1c = compress(row[6], row[7], row[8]);
    assign level_2a = compress(level_1a[35:0], level_1a[71:36], level_1b[35:0]);
    assign level_2b = compress(level_1b[71:36], level_1c[35:0], level_1c[71:36]);
    assign level_3 = compress(level_2a[35:0], level_2a[71:36], level_2b[35:0]);
    assign level_4 = compress(level_3[35:0], level_3[71:36], level_2b[71:36]);
    assign level_5 = compress(level_4[35:0], level_4[71:36], row[9]);

    assign partial_sum[index] = level_5[35:0];
    assign partial_carry[index] = level_5[71:36];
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
      stage3_sum <= '0;
      stage3_carry <= '0;
    end else begin
      stage3_valid <= stage2_valid;
      if (stage2_valid) begin
        stage3_sum <= partial_sum;
        stage3_carry <= partial_carry;
      end
    end
  end

  // Add the two rows of each product, shift by 12 and saturate
  for (genvar index = 0; index < 4; index++) begin : g_llr
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] scaled;
    /* verilator lint_on UNUSEDSIGNAL */
    assign scaled = stage3_sum[index] + stage3_carry[index];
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
