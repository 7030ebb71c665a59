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

  logic              partition_rst_n;
  logic              logic_rst_n;

  logic [3:0]        upd_valid;
  logic [3:0][27:0]  upd_addr;
  logic [3:0][31:0]  upd_operand;
  logic [3:0][5:0]   upd_op;
  logic [3:0]        upd_credit;

  logic [3:0]        evict_valid;
  logic [3:0][511:0] evict_data;
  logic [3:0][15:0]  evict_mask;
  logic [3:0][23:0]  evict_line;
  logic [3:0][5:0]   evict_op;
  logic [3:0]        evict_credit;

  logic              ctl_flush_req;
  logic              ctl_fence;
  logic              ctl_done;
  logic [3:0]        ctl_flush_done;

  logic [3:0]        evt_hit;
  logic [3:0]        evt_miss;
  logic [3:0]        evt_capacity;
  logic [3:0]        evt_conflict;
  logic [3:0]        evt_flush;
  logic              evt_sector;

  logic [3:0]        bank_empty;
  logic              credits_full;

  // RESET
  sau_top_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .partition_rst_n (partition_rst_n),
    .logic_rst_n     (logic_rst_n)
  );

  // INGRESS
  sau_ingress u_ingress (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_ready      (in_ready),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .rsp_ready     (rsp_ready),
    .upd0_valid    (upd_valid[0]),
    .upd0_addr     (upd_addr[0]),
    .upd0_operand  (upd_operand[0]),
    .upd0_op       (upd_op[0]),
    .upd0_credit   (upd_credit[0]),
    .upd1_valid    (upd_valid[1]),
    .upd1_addr     (upd_addr[1]),
    .upd1_operand  (upd_operand[1]),
    .upd1_op       (upd_op[1]),
    .upd1_credit   (upd_credit[1]),
    .upd2_valid    (upd_valid[2]),
    .upd2_addr     (upd_addr[2]),
    .upd2_operand  (upd_operand[2]),
    .upd2_op       (upd_op[2]),
    .upd2_credit   (upd_credit[2]),
    .upd3_valid    (upd_valid[3]),
    .upd3_addr     (upd_addr[3]),
    .upd3_operand  (upd_operand[3]),
    .upd3_op       (upd_op[3]),
    .upd3_credit   (upd_credit[3]),
    .ctl_flush_req (ctl_flush_req),
    .ctl_fence     (ctl_fence),
    .ctl_done      (ctl_done),
    .evt_hit       (evt_hit),
    .evt_miss      (evt_miss),
    .evt_capacity  (evt_capacity),
    .evt_conflict  (evt_conflict),
    .evt_flush     (evt_flush),
    .evt_sector    (evt_sector)
  );

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    sau_bank u_bank (
      .clk            (clk),
      .rst_n          (partition_rst_n),
      .scan_en        (scan_en),
      .scan_in        (scan_in[2*b+1:2*b]),
      .scan_out       (scan_out[2*b+1:2*b]),
      .upd_valid      (upd_valid[b]),
      .upd_addr       (upd_addr[b]),
      .upd_operand    (upd_operand[b]),
      .upd_op         (upd_op[b]),
      .upd_credit     (upd_credit[b]),
      .evict_valid    (evict_valid[b]),
      .evict_data     (evict_data[b]),
      .evict_mask     (evict_mask[b]),
      .evict_line     (evict_line[b]),
      .evict_op       (evict_op[b]),
      .evict_credit   (evict_credit[b]),
      .ctl_flush_req  (ctl_flush_req),
      .ctl_flush_done (ctl_flush_done[b]),
      .evt_hit        (evt_hit[b]),
      .evt_miss       (evt_miss[b]),
      .evt_capacity   (evt_capacity[b]),
      .evt_conflict   (evt_conflict[b]),
      .evt_flush      (evt_flush[b])
    );
  end

  // EGRESS
  sau_egress #(
    .WB_CREDITS (WB_CREDITS)
  ) u_egress (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .logic_rst_n  (logic_rst_n),
    .scan_en      (scan_en),
    .evict_valid  (evict_valid),
    .evict_data   (evict_data),
    .evict_mask   (evict_mask),
    .evict_line   (evict_line),
    .evict_op     (evict_op),
    .evict_credit (evict_credit),
    .wb_valid     (wb_valid),
    .wb_data      (wb_data),
    .wb_mask      (wb_mask),
    .wb_addr      (wb_addr),
    .wb_op        (wb_op),
    .wb_credit    (wb_credit),
    .evt_sector   (evt_sector),
    .bank_empty   (bank_empty),
    .credits_full (credits_full)
  );

  // FENCE
  sau_top_fence u_fence (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .logic_rst_n  (logic_rst_n),
    .scan_en      (scan_en),
    .flush_done   (ctl_flush_done),
    .fence        (ctl_fence),
    .bank_empty   (bank_empty),
    .output_empty (~wb_valid),
    .credits_full (credits_full),
    .ctl_done     (ctl_done)
  );

  // TOP SCAN CHAINS
  // Chains 12 to 15 are stitched through the top's own flops in layout.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  assign top_scan_in     = scan_in[15:12];
  assign scan_out[15:12] = 4'b0000;

endmodule
