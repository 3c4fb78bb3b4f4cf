// Reset synchronizer

module rake_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic meta;
  logic held;

  // Assert asynchronously, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Scan tests drive the reset straight from the pin, so that the
  // synchronizer flops can be shifted without resetting the chains.
  assign rst_n_sync = test_mode ? rst_n : held;

endmodule
