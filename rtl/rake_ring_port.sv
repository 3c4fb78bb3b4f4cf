// Register ring port, clk side

module rake_ring_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        xfer_req,
  input  logic        xfer_write,
  input  logic [7:0]  xfer_addr,
  input  logic [15:0] xfer_wdata,
  output logic        xfer_ack,
  output logic [15:0] xfer_rdata,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [7:0]  bus_addr,
  output logic [15:0] bus_wdata,
  input  logic        bus_done,
  input  logic [15:0] bus_rdata
);

  logic req_sync;

  // Synchronize the request
  rake_sync u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(xfer_req),
    .q(req_sync)
  );

  // Present the held transfer to the register bus. The ring side keeps the
  // fields stable from before the request rises until the acknowledge.
  assign bus_valid = req_sync && !xfer_ack;
  assign bus_write = xfer_write;
  assign bus_addr = xfer_addr;
  assign bus_wdata = xfer_wdata;

  // Raise the acknowledge on completion, drop it with the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_ack <= 1'b0;
    end else if (bus_valid && bus_done) begin
      xfer_ack <= 1'b1;
    end else if (!req_sync) begin
      xfer_ack <= 1'b0;
    end
  end

  // Hold the read data with the acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_rdata <= 16'd0;
    end else if (bus_valid && bus_done && !bus_write) begin
      xfer_rdata <= bus_rdata;
    end
  end

endmodule
