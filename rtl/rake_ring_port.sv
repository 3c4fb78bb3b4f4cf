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
  logic take;
  logic write_open;

  // Synchronize the request
  rake_sync u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(xfer_req),
    .q(req_sync)
  );

  // Present a new request, or a write still open, to the register bus. The
  // ring side keeps the fields stable until the acknowledge has fallen.
  assign take = req_sync && !xfer_ack;
  assign bus_valid = take || write_open;
  assign bus_write = xfer_write;
  assign bus_addr = xfer_addr;
  assign bus_wdata = xfer_wdata;

  // Acknowledge a write when it is taken and a read when it completes. A
  // write that cannot complete at once stays open here, so that a ring
  // reset that clears the request does not lose it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_ack <= 1'b0;
    end else if (take && (bus_done || xfer_write)) begin
      xfer_ack <= 1'b1;
    end else if (!req_sync && !write_open) begin
      xfer_ack <= 1'b0;
    end
  end

  // Keep a taken write open until it completes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_open <= 1'b0;
    end else if (take && xfer_write && !bus_done) begin
      write_open <= 1'b1;
    end else if (write_open && bus_done) begin
      write_open <= 1'b0;
    end
  end

  // Hold the read data with the acknowledge. It has no reset, so that a read
  // that completes just before rst_n still returns the value it read.
  always_ff @(posedge clk) begin
    if (take && bus_done && !xfer_write) begin
      xfer_rdata <= bus_rdata;
    end
  end

endmodule
