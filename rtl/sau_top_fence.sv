// Completion of FLUSH and FENCE for the ingress, from the banks' dones and the egress state.
module sau_top_fence (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       logic_rst_n,
  input  logic       scan_en,      // for the checks
  input  logic [3:0] flush_done,
  input  logic       fence,
  input  logic [3:0] bank_empty,
  input  logic       output_empty,
  input  logic       credits_full,
  output logic       ctl_done
);

  logic [3:0] done_seen;
  logic       fence_seen;
  logic       complete;
  logic       released;

  // INPUT REGISTERS
  // The dones cross from the lower bank row, so they are registered before the gate below.
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      done_seen  <= 4'b0000;
      fence_seen <= 1'b0;
    end else begin
      done_seen  <= flush_done;
      fence_seen <= fence;
    end
  end

  // COMPLETION
  assign complete = (&done_seen) & (&bank_empty) & output_empty & (credits_full | ~fence_seen);
  assign released = ~|done_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_done <= 1'b0;
    end else if (complete) begin
      ctl_done <= 1'b1;
    end else if (released) begin
      ctl_done <= 1'b0;
    end
  end

  // CHECKS
  // A bank raises its done only with both egress credits back, so its FIFO is empty by then.
  always_ff @(posedge clk) begin
    if (rst_n && logic_rst_n && !scan_en) begin
      assert ((done_seen & ~bank_empty) == 4'b0000);
    end
  end

endmodule
