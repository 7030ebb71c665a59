// Two-flop synchronizer for a level from outside the core clock.
module sau_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= async_in;
    second_stage <= first_stage;
  end

  assign sync_out = second_stage;

endmodule
