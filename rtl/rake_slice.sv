// Rake slice

module rake_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [1:0]  sym_valid,
  input  logic [79:0] sym_data,
  input  logic        cmb_phase,
  output logic        cmb_valid,
  output logic [57:0] cmb_data,
  output logic [7:0]  cmb_idle,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic rst_sync_n;
  logic rst_ring_sync_n;
  logic phase;

  logic        xfer_req;
  logic        xfer_write;
  logic [7:0]  xfer_addr;
  logic [15:0] xfer_wdata;
  logic        xfer_ack;
  logic [15:0] xfer_rdata;
  logic        xfer_ready;
  logic        bus_valid;
  logic        bus_write;
  logic [7:0]  bus_addr;
  logic [15:0] bus_wdata;
  logic        bus_done;
  logic [15:0] bus_rdata;

  logic [1:0]       word_accept;
  logic [1:0]       word_misrouted;
  logic [1:0]       word_pilot;
  logic [1:0]       word_pair;
  logic [1:0][2:0]  word_user;
  logic [1:0][2:0]  word_finger;
  logic [1:0][31:0] word_data;
  logic [1:0][31:0] word_select;

  logic [63:0]       finger_sync;
  logic [63:0]       finger_par;
  logic [63:0][10:0] finger_cnt;
  logic [63:0]       finger_ahead;
  logic [63:0]       finger_old;

  logic [7:0]       user_run;
  logic [7:0]       user_rpar;
  logic [7:0][10:0] user_ridx;
  logic [7:0]       user_start;
  logic [7:0]       user_start_par;
  logic [7:0]       user_move;

  logic [7:0][7:0] active_gain;
  logic [7:0][7:0] active_map;

  logic [1:0]       seed_write;
  logic [1:0][5:0]  seed_finger;
  logic [1:0][23:0] seed_value;

  logic [3:0]       write_en;
  logic [3:0][8:0]  write_addr;
  logic [3:0][31:0] write_data;

  logic       pick_valid;
  logic [2:0] pick_user;
  logic [4:0] pick_index;

  logic       slot_valid;
  logic [2:0] slot_user;
  logic       slot_rcode;
  logic       slot_pair;
  logic       slot_seed;
  logic       slot_first;
  logic [7:0] slot_mask;
  logic [7:0] slot_gain;

  logic [3:0][31:0] lane_word;

  logic [1:0] sequence_error;
  logic [1:0] overflow;
  logic       missing;
  logic       forced;

  // Reset synchronizers
  rake_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_sync_n)
  );

  rake_reset_sync u_ring_reset_sync (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_ring_sync_n)
  );

  // Hold the ring node busy from the moment rst_n falls until two clk_ring
  // edges after it rises. The clk logic has left reset by then, because it
  // needs two clk edges and a clk_ring period is longer than three.
  rake_reset_sync u_clk_ready_sync (
    .clk(clk_ring),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(xfer_ready)
  );

  // Register the slot phase from the top
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      phase <= 1'b0;
    end else begin
      phase <= cmb_phase;
    end
  end

  // Register ring
  rake_ring_node u_ring_node (
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_sync_n),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .xfer_req(xfer_req),
    .xfer_write(xfer_write),
    .xfer_addr(xfer_addr),
    .xfer_wdata(xfer_wdata),
    .xfer_ack(xfer_ack),
    .xfer_rdata(xfer_rdata),
    .xfer_ready(xfer_ready)
  );

  rake_ring_port u_ring_port (
    .clk(clk),
    .rst_n(rst_sync_n),
    .xfer_req(xfer_req),
    .xfer_write(xfer_write),
    .xfer_addr(xfer_addr),
    .xfer_wdata(xfer_wdata),
    .xfer_ack(xfer_ack),
    .xfer_rdata(xfer_rdata),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done),
    .bus_rdata(bus_rdata)
  );

  // Control
  rake_input u_input (
    .clk(clk),
    .rst_n(rst_sync_n),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .word_accept(word_accept),
    .word_misrouted(word_misrouted),
    .word_pilot(word_pilot),
    .word_pair(word_pair),
    .word_user(word_user),
    .word_finger(word_finger),
    .word_data(word_data),
    .word_select(word_select)
  );

  rake_finger_state u_finger_state (
    .clk(clk),
    .rst_n(rst_sync_n),
    .word_accept(word_accept),
    .word_misrouted(word_misrouted),
    .word_pilot(word_pilot),
    .word_pair(word_pair),
    .word_user(word_user),
    .word_finger(word_finger),
    .word_data(word_data),
    .word_select(word_select),
    .user_run(user_run),
    .user_rpar(user_rpar),
    .user_ridx(user_ridx),
    .user_start(user_start),
    .user_start_par(user_start_par),
    .user_move(user_move),
    .slot_valid(slot_valid),
    .slot_user(slot_user),
    .slot_rcode(slot_rcode),
    .slot_mask(slot_mask),
    .finger_sync(finger_sync),
    .finger_par(finger_par),
    .finger_cnt(finger_cnt),
    .finger_ahead(finger_ahead),
    .finger_old(finger_old),
    .seed_write(seed_write),
    .seed_finger(seed_finger),
    .seed_value(seed_value),
    .write_en(write_en),
    .write_addr(write_addr),
    .write_data(write_data),
    .sequence_error(sequence_error),
    .overflow(overflow)
  );

  rake_scheduler u_scheduler (
    .clk(clk),
    .rst_n(rst_sync_n),
    .phase(phase),
    .word_pilot(word_pilot),
    .word_pair(word_pair),
    .word_select(word_select),
    .finger_sync(finger_sync),
    .finger_par(finger_par),
    .finger_cnt(finger_cnt),
    .finger_ahead(finger_ahead),
    .finger_old(finger_old),
    .active_gain(active_gain),
    .active_map(active_map),
    .user_run(user_run),
    .user_rpar(user_rpar),
    .user_ridx(user_ridx),
    .user_start(user_start),
    .user_start_par(user_start_par),
    .user_move(user_move),
    .pick_valid(pick_valid),
    .pick_user(pick_user),
    .pick_index(pick_index),
    .slot_valid(slot_valid),
    .slot_user(slot_user),
    .slot_rcode(slot_rcode),
    .slot_pair(slot_pair),
    .slot_seed(slot_seed),
    .slot_first(slot_first),
    .slot_mask(slot_mask),
    .slot_gain(slot_gain),
    .missing(missing),
    .forced(forced),
    .cmb_idle(cmb_idle)
  );

  rake_deskew_buffer u_deskew (
    .clk(clk),
    .rst_n(rst_sync_n),
    .write_en(write_en),
    .write_addr(write_addr),
    .write_data(write_data),
    .pick_valid(pick_valid),
    .pick_user(pick_user),
    .pick_index(pick_index),
    .lane_word(lane_word)
  );

  rake_slice_regs u_regs (
    .clk(clk),
    .rst_n(rst_sync_n),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done),
    .bus_rdata(bus_rdata),
    .user_run(user_run),
    .user_move(user_move),
    .sequence_error(sequence_error),
    .overflow(overflow),
    .missing(missing),
    .forced(forced),
    .active_gain(active_gain),
    .active_map(active_map)
  );

  // Datapath
  rake_datapath u_datapath (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .seed_write(seed_write),
    .seed_finger(seed_finger),
    .seed_value(seed_value),
    .slot_valid(slot_valid),
    .slot_user(slot_user),
    .slot_rcode(slot_rcode),
    .slot_pair(slot_pair),
    .slot_seed(slot_seed),
    .slot_first(slot_first),
    .slot_mask(slot_mask),
    .slot_gain(slot_gain),
    .lane_word(lane_word),
    .cmb_valid(cmb_valid),
    .cmb_data(cmb_data)
  );

  // Tie the scan outputs low until the chains are stitched
  assign scan_out = 4'd0;

endmodule
