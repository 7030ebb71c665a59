`timescale 1ns/1ps

module xcheck_reset_tb;

  localparam int RESET_EDGES  = 8;
  localparam int CHECK_CYCLES = 100;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [255:0] in_data = 'x;
  logic         rsp_ready = 1'b0;
  logic         wb_credit = 1'b0;
  logic [15:0]  scan_out;
  logic [63:0]  rsp_data;
  logic [511:0] wb_data;
  logic [15:0]  wb_mask;
  logic [25:0]  wb_addr;
  logic [5:0]   wb_op;
  logic         in_ready;
  logic         rsp_valid;
  logic         wb_valid;

  sau_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (16'h0000),
    .scan_out  (scan_out),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data),
    .rsp_ready (rsp_ready),
    .wb_valid  (wb_valid),
    .wb_data   (wb_data),
    .wb_mask   (wb_mask),
    .wb_addr   (wb_addr),
    .wb_op     (wb_op),
    .wb_credit (wb_credit)
  );

  always #0.588 clk = ~clk;

  // CONTROL SIGNALS
  // The top's ports, and every partition's valid, credit, ready, done and event output as
  // it arrives in sau_top.
  int errors = 0;
  int cycle;

  `define CHECK_KNOWN(signal) \
    if ($isunknown(signal)) begin \
      errors = errors + 1; \
      if (errors <= 20) $display("cycle %0d after reset: %s is %b", cycle, `"signal`", signal); \
    end

  task automatic check_control();
    `CHECK_KNOWN(in_ready)
    `CHECK_KNOWN(rsp_valid)
    `CHECK_KNOWN(wb_valid)
    `CHECK_KNOWN(dut.upd_valid)
    `CHECK_KNOWN(dut.upd_credit)
    `CHECK_KNOWN(dut.evict_valid)
    `CHECK_KNOWN(dut.evict_credit)
    `CHECK_KNOWN(dut.ctl_flush_req)
    `CHECK_KNOWN(dut.ctl_flush_done)
    `CHECK_KNOWN(dut.ctl_done)
    `CHECK_KNOWN(dut.evt_hit)
    `CHECK_KNOWN(dut.evt_miss)
    `CHECK_KNOWN(dut.evt_capacity)
    `CHECK_KNOWN(dut.evt_conflict)
    `CHECK_KNOWN(dut.evt_flush)
    `CHECK_KNOWN(dut.evt_sector)
  endtask

  // RESET AND IDLE
  // Every flop starts unknown. Inputs change on the falling edge, away from the sampling edge.
  initial begin
    if (!$value$plusargs("rsp_ready=%d", rsp_ready)) rsp_ready = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    if (in_ready !== 1'b0 || rsp_valid !== 1'b0 || wb_valid !== 1'b0) begin
      errors = errors + 1;
      $display("end of reset: in_ready %b rsp_valid %b wb_valid %b, all must be 0", in_ready, rsp_valid, wb_valid);
    end
    rst_n = 1'b1;
    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      check_control();
      @(negedge clk);
    end
    $display("xcheck_reset: rsp_ready %0d, %0d reset edges, %0d cycles checked, %0d unknown", rsp_ready,
             RESET_EDGES, CHECK_CYCLES, errors);
    $finish;
  end

endmodule
