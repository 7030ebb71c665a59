// Writeback credit counter, with the input register of the returned credits.
module sau_egress_credits #(
  parameter int WB_CREDITS = 4
) (
  input  logic clk,
  input  logic partition_rst_n,  // for the checks
  input  logic rst_n,
  input  logic scan_en,          // for the checks
  input  logic wb_credit,
  input  logic send,
  output logic have_credit,
  output logic credits_full
);

  localparam int COUNT_BITS = $clog2(WB_CREDITS + 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(WB_CREDITS);

  logic                  credit_returned;
  logic [COUNT_BITS-1:0] count;

  // RETURNED CREDIT
  // Cleared in reset, so a credit that arrives in the last reset cycle is not counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= wb_credit;
    end
  end

  // COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= FULL_COUNT;
    end else if (send && !credit_returned) begin
      count <= count - 1'b1;
    end else if (credit_returned && !send) begin
      count <= count + 1'b1;
    end
  end

  assign have_credit  = count != '0;
  assign credits_full = count == FULL_COUNT;

  // CHECKS
  always_ff @(posedge clk) begin
    if (partition_rst_n && rst_n && !scan_en) begin
      assert (count <= FULL_COUNT);
      assert (!(send && count == '0));
      assert (!(credit_returned && !send && count == FULL_COUNT));
    end
  end

endmodule
