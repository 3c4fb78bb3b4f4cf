// Finger write state

module rake_finger_state
  import rake_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       word_accept,
  input  logic [1:0]       word_misrouted,
  input  logic [1:0]       word_pilot,
  input  logic [1:0]       word_pair,
  input  logic [1:0][2:0]  word_user,
  input  logic [1:0][2:0]  word_finger,
  input  logic [1:0][31:0] word_data,
  input  logic [1:0][31:0] word_select,
  input  logic [7:0]       user_run,
  input  logic [7:0]       user_rpar,
  input  logic [7:0][10:0] user_ridx,
  input  logic [7:0]       user_start,
  input  logic [7:0]       user_start_par,
  input  logic [7:0]       user_move,
  input  logic             slot_valid,
  input  logic [2:0]       slot_user,
  input  logic             slot_rcode,
  input  logic [7:0]       slot_mask,
  output logic [63:0]      finger_sync,
  output logic [63:0]      finger_par,
  output logic [63:0][10:0] finger_cnt,
  output logic [63:0]      finger_ahead,
  output logic [63:0]      finger_old,
  output logic [1:0]       seed_write,
  output logic [1:0][5:0]  seed_finger,
  output logic [1:0][23:0] seed_value,
  output logic [3:0]       write_en,
  output logic [3:0][8:0]  write_addr,
  output logic [3:0][31:0] write_data,
  output logic [1:0]       sequence_error,
  output logic [1:0]       overflow
);

  logic [63:0][1:0] finger_ph;

  logic [1:0]       word_bad;
  logic [1:0]       word_write;
  logic [1:0]       word_rollover;
  logic [1:0][4:0]  ring_index;
  logic [1:0][10:0] next_cnt;
  logic [1:0][1:0]  next_ph;

  logic [7:0][11:0] near_limit;
  logic [7:0][10:0] far_limit;
  logic [7:0]       far_always;
  logic [10:0]      slot_ridx;
  logic [11:0]      near_early;
  logic [10:0]      far_early;
  logic             far_early_always;

  function automatic logic [11:0] sat12(input logic [15:0] value);
    if (value[15] && (value[14:11] != 4'hF)) begin
      return 12'h800;
    end else if (!value[15] && (value[14:11] != 4'h0)) begin
      return 12'h7FF;
    end
    return value[11:0];
  endfunction

  // Map select bit j of a stream, which is {user, finger[2], finger[0]}, to its finger
  function automatic int finger_of(input int stream, input int j);
    return ((j >> 2) << 3) | (((j >> 1) & 1) << 2) | (stream << 1) | (j & 1);
  endfunction

  // Form overflow limits from the read index. A word of a finger that is
  // ahead sits 1920 places further on, so its limit is ridx - 1888.
  for (genvar u = 0; u < 8; u++) begin : g_limit
    assign near_limit[u] = {1'b0, user_ridx[u]} + 12'(RING_WORDS);
    assign far_limit[u] = user_ridx[u] - 11'(SLOT_WORDS - RING_WORDS);
    assign far_always[u] = (user_ridx[u] < 11'(SLOT_WORDS - RING_WORDS));
  end

  // Form limits one lower for the user in the slot register, whose
  // second half may still be read from the SRAM
  assign slot_ridx = user_ridx[slot_user];
  assign near_early = {1'b0, slot_ridx} + 12'(RING_WORDS - 1);
  assign far_early = slot_ridx - 11'(SLOT_WORDS - RING_WORDS + 1);
  assign far_early_always = (slot_ridx < 11'(SLOT_WORDS - RING_WORDS + 1));

  // Look up the addressed finger of each stream
  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic        cur_sync;
    logic        cur_par;
    logic [1:0]  cur_ph;
    logic [10:0] cur_cnt;
    logic        cur_ahead;
    logic        cur_old;
    logic        full;
    logic        symbol;
    logic        rejoined;
    logic        in_flight;
    logic [11:0] near;
    logic [10:0] far;
    logic        always_far;
    logic [10:0] rejoin;
    logic        reach;
    logic [31:0] select;

    assign select = word_select[s];

    always_comb begin
      cur_sync = 1'b0;
      cur_par = 1'b0;
      cur_ph = 2'd0;
      cur_cnt = 11'd0;
      cur_ahead = 1'b0;
      cur_old = 1'b0;
      for (int j = 0; j < 32; j++) begin
        if (select[j]) begin
          cur_sync = cur_sync | finger_sync[finger_of(s, j)];
          cur_par = cur_par | finger_par[finger_of(s, j)];
          cur_ph = cur_ph | finger_ph[finger_of(s, j)];
          cur_cnt = cur_cnt | finger_cnt[finger_of(s, j)];
          cur_ahead = cur_ahead | finger_ahead[finger_of(s, j)];
          cur_old = cur_old | finger_old[finger_of(s, j)];
        end
      end
    end

    // Check the word against the finger's count
    assign full = (cur_cnt == 11'(SLOT_WORDS));
    assign symbol = word_accept[s] && !word_pilot[s];
    assign word_bad[s] = symbol && cur_sync && ((word_pair[s] != (cur_ph == 2'd2)) || full);
    assign word_write[s] = symbol && cur_sync && !word_bad[s];
    assign sequence_error[s] = word_misrouted[s] || word_bad[s];
    assign ring_index[s] = cur_cnt[4:0];
    assign next_cnt[s] = cur_cnt + 11'd1;
    assign next_ph[s] = (cur_ph == 2'd2) ? 2'd0 : cur_ph + 2'd1;

    // Mark a pilot whose finger had written a whole slot of the other parity.
    // When the pilot's parity also differs from the read parity, that slot is
    // the one being read and the finger goes ahead.
    assign word_rollover[s] = cur_sync && !cur_old && full && (cur_par != word_pair[s]);

    // Flag a write past the reader's ring. An old finger is never read, and
    // a finger that rejoined writes the next slot, which the reader has not
    // started. The second half of a pick that stepped ridx in the last
    // cycle reads the SRAM in the cycle of this word's write, so a finger 4
    // to 7 that the slot register holds in C is held to the early limits.
    assign rejoined = !cur_ahead && (cur_par != user_rpar[word_user[s]]);
    assign in_flight = slot_valid && slot_rcode && (slot_user == word_user[s]) && word_finger[s][2]
                       && slot_mask[{1'b1, word_finger[s][1:0]}];
    assign near = in_flight ? near_early : near_limit[word_user[s]];
    assign far = in_flight ? far_early : far_limit[word_user[s]];
    assign always_far = in_flight ? far_early_always : far_always[word_user[s]];
    assign rejoin = in_flight ? 11'(RING_WORDS - 1) : 11'(RING_WORDS);
    assign reach = cur_ahead ? (always_far || (cur_cnt >= far))
                 : rejoined ? (cur_cnt >= rejoin)
                 : ({1'b0, cur_cnt} >= near);
    assign overflow[s] = word_write[s] && user_run[word_user[s]] && !cur_old && reach;

    // Pass pilot estimates to the seed registers
    assign seed_write[s] = word_accept[s] && word_pilot[s];
    assign seed_finger[s] = {word_user[s], word_finger[s]};
    assign seed_value[s] = {sat12(word_data[s][31:16]), sat12(word_data[s][15:0])};
  end

  // Update the 64 fingers
  for (genvar i = 0; i < 64; i++) begin : g_finger
    localparam int S = (i >> 1) & 1;
    localparam int U = i >> 3;
    localparam int J = ((i >> 3) << 2) | (((i >> 2) & 1) << 1) | (i & 1);

    logic hit;
    logic pilot;
    logic bad;
    logic write;
    logic read_parity;

    assign hit = word_select[S][J];
    assign pilot = hit && word_pilot[S];
    assign bad = hit && word_bad[S];
    assign write = hit && word_write[S];

    // A pilot in the cycle of a slot move compares with the new read parity
    assign read_parity = user_rpar[U] ^ user_move[U];

    // A pilot's changes to its own finger win over a slot move or start
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        finger_sync[i] <= 1'b0;
        finger_par[i] <= 1'b0;
        finger_cnt[i] <= 11'd0;
        finger_ph[i] <= 2'd0;
        finger_ahead[i] <= 1'b0;
        finger_old[i] <= 1'b0;
      end else if (pilot) begin
        finger_sync[i] <= 1'b1;
        finger_par[i] <= word_pair[S];
        finger_cnt[i] <= 11'd0;
        finger_ph[i] <= 2'd0;
        finger_ahead[i] <= user_run[U] && (word_pair[S] != read_parity) && word_rollover[S];
        finger_old[i] <= user_start[U] && (word_pair[S] != user_start_par[U]);
      end else begin
        if (write) begin
          finger_cnt[i] <= next_cnt[S];
          finger_ph[i] <= next_ph[S];
        end
        if (bad) begin
          finger_sync[i] <= 1'b0;
        end
        if (user_move[U] && (finger_par[i] != user_rpar[U])) begin
          finger_ahead[i] <= 1'b0;
        end
        if ((user_move[U] && (finger_par[i] == user_rpar[U])) || user_start[U]) begin
          finger_old[i] <= 1'b1;
        end
      end
    end
  end

  // Register writes at the SRAM pins
  for (genvar k = 0; k < 4; k++) begin : g_sram
    localparam int S = k >> 1;
    localparam logic BANK = logic'(k & 1);

    logic bank_write;

    assign bank_write = word_write[S] && (word_finger[S][0] == BANK);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_en[k] <= 1'b0;
        write_addr[k] <= 9'd0;
        write_data[k] <= 32'd0;
      end else begin
        write_en[k] <= bank_write;
        if (bank_write) begin
          write_addr[k] <= {word_user[S], word_finger[S][2], ring_index[S]};
          write_data[k] <= word_data[S];
        end
      end
    end
  end

endmodule
