// One 32x46 tag macro of a bank: one read and one write port on the core clock.
module sau_tag_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [4:0]  read_row,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_row,
  input  logic [45:0] write_data,
  input  logic [45:0] write_mask
);

  // CLOCK GATES
  // The macro view charges its access energy on every clock edge, enabled or not, so each clock
  // pin runs only in cycles that use its port.
  logic read_clk;
  logic write_clk;

  sau_macro_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  sau_macro_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // MACRO
  fakeregfile_32x46 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
