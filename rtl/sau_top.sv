// Scatter-add update cache: ingress, four banks, writeback egress and fence completion.
module sau_top #(
  parameter int WB_CREDITS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // INPUT LINK
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         in_ready,

  // RESPONSE LINK
  output logic         rsp_valid,
  output logic [63:0]  rsp_data,
  input  logic         rsp_ready,

  // WRITEBACK LINK
  output logic         wb_valid,
  output logic [511:0] wb_data,
  output logic [15:0]  wb_mask,
  output logic [25:0]  wb_addr,
  output logic [5:0]   wb_op,
  input  logic         wb_credit
);

endmodule
