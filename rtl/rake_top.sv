// Rake demodulator top

module rake_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   sym_valid,
  input  logic [319:0] sym_data,
  output logic [1:0]   llr_valid,
  output logic [63:0]  llr_data,
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  logic rst_sync_n;
  logic rst_ring_sync_n;
  logic phase;

  logic [3:0]       cmb_valid;
  logic [3:0][57:0] cmb_data;
  logic [3:0][7:0]  cmb_idle;

  logic [4:0]       ring_valid;
  logic [4:0][7:0]  ring_data;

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

  logic [1:0]       unit_valid;
  logic [1:0]       unit_done;
  logic [1:0][15:0] unit_rdata;
  logic [1:0][15:0] skip_count;

  // The top's own chains 0 to 3 are stitched after placement
  assign scan_out[3:0] = '0;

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

  // Toggle the slot phase, so that the two slices of a unit alternate
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Slices, with the ring running 0, 1, top node, 2, 3
  rake_slice u_slice_0 (
    .clk(clk),
    .rst_n(rst_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .sym_valid(sym_valid[1:0]),
    .sym_data(sym_data[79:0]),
    .cmb_phase(phase),
    .cmb_valid(cmb_valid[0]),
    .cmb_data(cmb_data[0]),
    .cmb_idle(cmb_idle[0]),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_valid[0]),
    .ring_out_data(ring_data[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  rake_slice u_slice_1 (
    .clk(clk),
    .rst_n(rst_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .sym_valid(sym_valid[3:2]),
    .sym_data(sym_data[159:80]),
    .cmb_phase(!phase),
    .cmb_valid(cmb_valid[1]),
    .cmb_data(cmb_data[1]),
    .cmb_idle(cmb_idle[1]),
    .ring_in_valid(ring_valid[0]),
    .ring_in_data(ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data(ring_data[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  rake_slice u_slice_2 (
    .clk(clk),
    .rst_n(rst_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .sym_valid(sym_valid[5:4]),
    .sym_data(sym_data[239:160]),
    .cmb_phase(phase),
    .cmb_valid(cmb_valid[2]),
    .cmb_data(cmb_data[2]),
    .cmb_idle(cmb_idle[2]),
    .ring_in_valid(ring_valid[2]),
    .ring_in_data(ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data(ring_data[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  rake_slice u_slice_3 (
    .clk(clk),
    .rst_n(rst_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .sym_valid(sym_valid[7:6]),
    .sym_data(sym_data[319:240]),
    .cmb_phase(!phase),
    .cmb_valid(cmb_valid[3]),
    .cmb_data(cmb_data[3]),
    .cmb_idle(cmb_idle[3]),
    .ring_in_valid(ring_valid[3]),
    .ring_in_data(ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data(ring_data[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  assign ring_out_valid = ring_valid[4];
  assign ring_out_data = ring_data[4];

  // Top ring node and its clk side
  rake_ring_node u_ring_node (
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_sync_n),
    .in_valid(ring_valid[1]),
    .in_data(ring_data[1]),
    .out_valid(ring_valid[2]),
    .out_data(ring_data[2]),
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

  rake_top_regs u_top_regs (
    .bus_valid(bus_valid),
    .bus_addr(bus_addr),
    .bus_done(bus_done),
    .bus_rdata(bus_rdata),
    .unit_valid(unit_valid),
    .unit_done(unit_done),
    .unit_rdata(unit_rdata),
    .skip_count(skip_count)
  );

  // LLR units, unit j serving slices 2j and 2j+1
  rake_llr_unit u_llr_0 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .cmb_valid(cmb_valid[1:0]),
    .cmb_data(cmb_data[1:0]),
    .cmb_idle(cmb_idle[1:0]),
    .llr_valid(llr_valid[0]),
    .llr_data(llr_data[31:0]),
    .reg_valid(unit_valid[0]),
    .reg_write(bus_write),
    .reg_addr(bus_addr[5:0]),
    .reg_wdata(bus_wdata),
    .reg_done(unit_done[0]),
    .reg_rdata(unit_rdata[0]),
    .skip_count(skip_count[0])
  );

  rake_llr_unit u_llr_1 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .cmb_valid(cmb_valid[3:2]),
    .cmb_data(cmb_data[3:2]),
    .cmb_idle(cmb_idle[3:2]),
    .llr_valid(llr_valid[1]),
    .llr_data(llr_data[63:32]),
    .reg_valid(unit_valid[1]),
    .reg_write(bus_write),
    .reg_addr(bus_addr[5:0]),
    .reg_wdata(bus_wdata),
    .reg_done(unit_done[1]),
    .reg_rdata(unit_rdata[1]),
    .skip_count(skip_count[1])
  );

endmodule
