// Writeback egress: per-bank sector FIFOs, round-robin arbiter, credits and the output register.
module sau_egress #(
  parameter int WB_CREDITS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              logic_rst_n,
  input  logic              scan_en,

  // EVICTION LINKS
  input  logic [3:0]        evict_valid,
  input  logic [3:0][511:0] evict_data,
  input  logic [3:0][15:0]  evict_mask,
  input  logic [3:0][23:0]  evict_line,
  input  logic [3:0][5:0]   evict_op,
  output logic [3:0]        evict_credit,

  // WRITEBACK LINK
  output logic              wb_valid,
  output logic [511:0]      wb_data,
  output logic [15:0]       wb_mask,
  output logic [25:0]       wb_addr,
  output logic [5:0]        wb_op,
  input  logic              wb_credit,

  // STATUS
  output logic              evt_sector,
  output logic [3:0]        bank_empty,
  output logic              credits_full
);

  localparam int SECTOR_BITS = 558;

  logic [3:0]                  request;
  logic [3:0][SECTOR_BITS-1:0] head_sector;
  logic [3:0]                  grant;
  logic [1:0]                  grant_index;
  logic [3:0]                  pop;
  logic                        have_credit;
  logic                        send;
  logic [SECTOR_BITS-1:0]      chosen_sector;
  logic                        output_clk;

  // BANK FIFOS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    sau_egress_fifo #(
      .SECTOR_BITS (SECTOR_BITS)
    ) u_fifo (
      .clk             (clk),
      .partition_rst_n (rst_n),
      .rst_n           (logic_rst_n),
      .scan_en         (scan_en),
      .write_valid     (evict_valid[b]),
      .write_sector    ({evict_op[b], evict_line[b], evict_mask[b], evict_data[b]}),
      .pop             (pop[b]),
      .head_valid      (request[b]),
      .head_sector     (head_sector[b]),
      .empty           (bank_empty[b])
    );
  end

  // ARBITER AND CREDITS
  sau_egress_arbiter u_arbiter (
    .clk             (clk),
    .partition_rst_n (rst_n),
    .rst_n           (logic_rst_n),
    .scan_en         (scan_en),
    .request         (request),
    .advance         (send),
    .grant           (grant),
    .grant_index     (grant_index)
  );

  sau_egress_credits #(
    .WB_CREDITS (WB_CREDITS)
  ) u_credits (
    .clk             (clk),
    .partition_rst_n (rst_n),
    .rst_n           (logic_rst_n),
    .scan_en         (scan_en),
    .wb_credit       (wb_credit),
    .send            (send),
    .have_credit     (have_credit),
    .credits_full    (credits_full)
  );

  assign send = have_credit & |request;
  assign pop  = grant & {4{have_credit}};

  // SECTOR SELECT
  always_comb begin
    chosen_sector = '0;
    for (int b = 0; b < 4; b++) begin
      chosen_sector = chosen_sector | (head_sector[b] & {SECTOR_BITS{grant[b]}});
    end
  end

  // OUTPUT REGISTER
  sau_clock_gate u_cg_output (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    wb_op   <= chosen_sector[557:552];
    wb_addr <= {chosen_sector[551:528], grant_index};
    wb_mask <= chosen_sector[527:512];
    wb_data <= chosen_sector[511:0];
  end

  // LINK STROBES
  // These take the partitions' reset directly, a cycle ahead of the logic behind them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid     <= 1'b0;
      evt_sector   <= 1'b0;
      evict_credit <= 4'b0000;
    end else begin
      wb_valid     <= send;
      evt_sector   <= send;
      evict_credit <= pop;
    end
  end

endmodule
