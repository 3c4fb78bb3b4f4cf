// Top register decode

module rake_top_regs (
  input  logic            bus_valid,
  input  logic [7:0]      bus_addr,
  output logic            bus_done,
  output logic [15:0]     bus_rdata,
  output logic [1:0]      unit_valid,
  input  logic [1:0]      unit_done,
  input  logic [1:0][15:0] unit_rdata,
  input  logic [1:0][15:0] skip_count
);

  // Send 0x00 to 0x7F to the unit of address bit 6
  assign unit_valid[0] = bus_valid && !bus_addr[7] && !bus_addr[6];
  assign unit_valid[1] = bus_valid && !bus_addr[7] && bus_addr[6];

  // Complete everything else at once
  assign bus_done = bus_addr[7] ? 1'b1 : unit_done[bus_addr[6]];

  // Read the skip counters at 0x80 and 0x81, and 0 elsewhere above 0x7F
  always_comb begin
    if (!bus_addr[7]) begin
      bus_rdata = unit_rdata[bus_addr[6]];
    end else if (bus_addr[6:1] == 6'd0) begin
      bus_rdata = skip_count[bus_addr[0]];
    end else begin
      bus_rdata = 16'd0;
    end
  end

endmodule
