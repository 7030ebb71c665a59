// Ingress: input skid, lane unpack, configuration, counters, responses and steering queues.
module sau_ingress #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // INPUT LINK
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         in_ready,

  // RESPONSE LINK
  output logic         rsp_valid,
  output logic [63:0]  rsp_data,
  input  logic         rsp_ready,

  // UPDATE LINKS
  output logic         upd0_valid,
  output logic [27:0]  upd0_addr,
  output logic [31:0]  upd0_operand,
  output logic [5:0]   upd0_op,
  input  logic         upd0_credit,
  output logic         upd1_valid,
  output logic [27:0]  upd1_addr,
  output logic [31:0]  upd1_operand,
  output logic [5:0]   upd1_op,
  input  logic         upd1_credit,
  output logic         upd2_valid,
  output logic [27:0]  upd2_addr,
  output logic [31:0]  upd2_operand,
  output logic [5:0]   upd2_op,
  input  logic         upd2_credit,
  output logic         upd3_valid,
  output logic [27:0]  upd3_addr,
  output logic [31:0]  upd3_operand,
  output logic [5:0]   upd3_op,
  input  logic         upd3_credit,

  // FLUSH AND FENCE
  output logic         ctl_flush_req,
  output logic         ctl_fence,
  input  logic         ctl_done,

  // EVENTS
  input  logic [3:0]   evt_hit,
  input  logic [3:0]   evt_miss,
  input  logic [3:0]   evt_capacity,
  input  logic [3:0]   evt_conflict,
  input  logic [3:0]   evt_flush,
  input  logic         evt_sector
);

endmodule
