// Cache bank: tag lookup, forwarding, FP32 and INT32 adders, dirty tracking and eviction.
module sau_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  // UPDATE LINK
  input  logic         upd_valid,
  input  logic [27:0]  upd_addr,
  input  logic [31:0]  upd_operand,
  input  logic [5:0]   upd_op,
  output logic         upd_credit,

  // EVICTION LINK
  output logic         evict_valid,
  output logic [511:0] evict_data,
  output logic [15:0]  evict_mask,
  output logic [23:0]  evict_line,
  output logic [5:0]   evict_op,
  input  logic         evict_credit,

  // FLUSH HANDSHAKE
  input  logic         ctl_flush_req,
  output logic         ctl_flush_done,

  // EVENTS
  output logic         evt_hit,
  output logic         evt_miss,
  output logic         evt_capacity,
  output logic         evt_conflict,
  output logic         evt_flush
);

endmodule
