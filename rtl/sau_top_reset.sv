// Reset synchronizer of the unit, with its test bypass and the top logic's own copy.
module sau_top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic partition_rst_n,
  output logic logic_rst_n
);

  logic synced_rst_n;

  sau_sync u_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (synced_rst_n)
  );

  // Scan test drives the reset straight from the pin.
  assign partition_rst_n = test_mode ? rst_n : synced_rst_n;

  always_ff @(posedge clk) begin
    logic_rst_n <= partition_rst_n;
  end

endmodule
