// Round-robin pick of one bank among those with a sector waiting.
module sau_egress_arbiter (
  input  logic       clk,
  input  logic       partition_rst_n,  // for the checks
  input  logic       rst_n,
  input  logic       scan_en,          // for the checks
  input  logic [3:0] request,
  input  logic       advance,
  output logic [3:0] grant,
  output logic [1:0] grant_index
);

  logic [1:0] last_index;
  logic [1:0] candidate;
  logic       found;

  // PICK AFTER THE LAST GRANT
  always_comb begin
    grant       = 4'b0000;
    grant_index = 2'd0;
    found       = 1'b0;
    candidate   = 2'd0;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_index + 2'(step);
      if (!found && request[candidate]) begin
        grant[candidate] = 1'b1;
        grant_index      = candidate;
        found            = 1'b1;
      end
    end
  end

  // POINTER
  // Reset to bank 3, so bank 0 has the first turn.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_index <= 2'd3;
    end else if (advance) begin
      last_index <= grant_index;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (partition_rst_n && rst_n && !scan_en) begin
      assert ((grant & (grant - 4'd1)) == 4'b0000);
      assert ((grant & ~request) == 4'b0000);
      assert (!(advance && grant == 4'b0000));
    end
  end

endmodule
