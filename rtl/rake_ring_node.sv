// Register ring node

module rake_ring_node (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic        xfer_req,
  output logic        xfer_write,
  output logic [7:0]  xfer_addr,
  output logic [15:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [15:0] xfer_rdata,
  input  logic        xfer_ready
);

  import rake_pkg::RING_WRITE;
  import rake_pkg::RING_READ;

  logic        in_valid_reg;
  logic [7:0]  in_data_reg;
  logic [1:0]  in_position;
  logic [7:0]  frame_header;
  logic [7:0]  frame_address;
  logic [7:0]  frame_data_high;

  logic        ack_sync;
  logic        read_valid;
  logic [7:0]  read_address;
  logic [15:0] read_data;

  logic [2:0]       queue_valid;
  logic [2:0][7:0]  queue_data;

  logic        frame_end;
  logic [1:0]  command;
  logic [2:0]  hop;
  logic        done_bit;
  logic        busy_bit;
  logic        taken;
  logic        idle;
  logic        read_hit;
  logic        start_write;
  logic        start_read;
  logic        return_read;
  logic [7:0]  header_out;
  logic [7:0]  data_high_out;
  logic [7:0]  data_low_out;

  // Input register and byte position
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      in_valid_reg <= 1'b0;
      in_data_reg <= 8'd0;
      in_position <= 2'd0;
    end else begin
      in_valid_reg <= in_valid;
      in_data_reg <= in_data;
      if (in_valid) begin
        in_position <= in_valid_reg ? in_position + 2'd1 : 2'd0;
      end
    end
  end

  // Collect bytes 0 to 2 of the frame
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      frame_header <= 8'd0;
      frame_address <= 8'd0;
      frame_data_high <= 8'd0;
    end else if (in_valid_reg) begin
      case (in_position)
        2'd0: frame_header <= in_data_reg;
        2'd1: frame_address <= in_data_reg;
        2'd2: frame_data_high <= in_data_reg;
        default: ;
      endcase
    end
  end

  // Decode the frame while byte 3 is in the input register
  assign frame_end = in_valid_reg && (in_position == 2'd3);
  assign command = frame_header[7:6];
  assign hop = frame_header[5:3];
  assign done_bit = frame_header[2];
  assign busy_bit = frame_header[1];
  assign taken = (hop == 3'd0) && (command == RING_WRITE || command == RING_READ) && !done_bit && !busy_bit;
  assign idle = !xfer_req && !ack_sync && xfer_ready;
  assign read_hit = read_valid && (read_address == frame_address);

  // Start a read only into an empty buffer. Replacing data that its read
  // has not collected lets two reads in flight evict each other forever.
  assign start_write = frame_end && taken && (command == RING_WRITE) && idle;
  assign start_read = frame_end && taken && (command == RING_READ) && !read_valid && idle;
  assign return_read = frame_end && taken && (command == RING_READ) && read_hit;

  // Build the outgoing frame
  always_comb begin
    header_out = frame_header;
    data_high_out = frame_data_high;
    data_low_out = in_data_reg;
    if (taken) begin
      if (command == RING_WRITE) begin
        header_out[2] = idle;
        header_out[1] = !idle;
      end else if (read_hit) begin
        header_out[2] = 1'b1;
        data_high_out = read_data[15:8];
        data_low_out = read_data[7:0];
      end else begin
        header_out[1] = 1'b1;
      end
    end else if (hop != 3'd0) begin
      header_out[5:3] = hop - 3'd1;
    end
  end

  // Output register, one byte a cycle
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      out_valid <= 1'b0;
      out_data <= 8'd0;
      queue_valid <= 3'd0;
      queue_data <= '0;
    end else if (frame_end) begin
      out_valid <= 1'b1;
      out_data <= header_out;
      queue_valid <= 3'b111;
      queue_data <= {data_low_out, data_high_out, frame_address};
    end else begin
      out_valid <= queue_valid[0];
      out_data <= queue_data[0];
      queue_valid <= {1'b0, queue_valid[2:1]};
      queue_data <= {8'd0, queue_data[2:1]};
    end
  end

  // Synchronize the acknowledge
  rake_sync u_ack_sync (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .d(xfer_ack),
    .q(ack_sync)
  );

  // Raise the request, drop it on the acknowledge
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      xfer_req <= 1'b0;
    end else if (start_write || start_read) begin
      xfer_req <= 1'b1;
    end else if (ack_sync) begin
      xfer_req <= 1'b0;
    end
  end

  // The transfer fields have no reset. A ring reset in mid-transfer must
  // not change what the clk side may already have sampled.
  always_ff @(posedge clk_ring) begin
    if (start_write || start_read) begin
      xfer_write <= start_write;
      xfer_addr <= frame_address;
      xfer_wdata <= {frame_data_high, in_data_reg};
    end
  end

  // Fill the read buffer. It holds its data until a read of its address
  // collects it, or until rst_ring_n.
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      read_valid <= 1'b0;
      read_address <= 8'd0;
      read_data <= 16'd0;
    end else if (xfer_req && ack_sync && !xfer_write) begin
      read_valid <= 1'b1;
      read_address <= xfer_addr;
      read_data <= xfer_rdata;
    end else if (return_read) begin
      read_valid <= 1'b0;
    end
  end

endmodule
