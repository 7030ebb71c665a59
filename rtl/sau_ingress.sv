// Ingress: input skid, lane unpack, configuration, counters, responses and steering queues.
module sau_ingress #(
  parameter int QUEUE_DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,   // stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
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


  logic              rst_n_q;

  logic              head_valid;
  logic [255:0]      head_data;
  logic              head_pop;

  logic [3:0]        pending;
  logic [3:0]        update;
  logic [3:0]        flush;
  logic [3:0]        fence;
  logic [3:0]        read;
  logic [3:0]        clear;
  logic [3:0][3:0]   bank;
  logic [3:0][3:0]   rank;
  logic [3:0][65:0]  entry;
  logic [3:0][7:0]   tag;
  logic [3:0][3:0]   argument;

  logic [3:0]        take;
  logic [3:0]        take_update;
  logic              take_read;
  logic              take_clear;
  logic              flush_waiting;
  logic              first_fence;
  logic [7:0]        first_tag;
  logic [3:0]        first_argument;

  logic [3:0][3:0]   queue_free;
  logic [3:0]        queue_not_empty;
  logic [3:0][65:0]  queue_head;
  logic [3:0]        queue_pop;

  logic [3:0]        upd_valid;
  logic [3:0][27:0]  upd_addr;
  logic [3:0][31:0]  upd_operand;
  logic [3:0][5:0]   upd_op;
  logic [3:0]        upd_credit;

  logic              response_free;
  logic              response_load;
  logic [63:0]       response_data;
  logic              flush_respond;
  logic              flush_complete;
  logic [31:0]       counter_value;
  logic              accepted_busy;

  // RESET
  // Port flops that offer or accept a transfer take rst_n itself, everything else this copy.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // SCAN
  // The chains are stitched in the layout, so the RTL ties scan_out low.
  assign scan_out = 4'd0;

  // EDGE 0: INPUT SKID
  sau_ingress_skid u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_q    (rst_n_q),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop)
  );

  // EDGE 1: LANE UNPACK
  sau_ingress_unpack u_unpack (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_q    (rst_n_q),
    .scan_en    (scan_en),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop),
    .take       (take),
    .pending    (pending),
    .update     (update),
    .flush      (flush),
    .fence      (fence),
    .read       (read),
    .clear      (clear),
    .bank       (bank),
    .rank       (rank),
    .entry      (entry),
    .tag        (tag),
    .argument   (argument)
  );

  // EDGE 2: LANE SELECT, CROSSBAR AND QUEUES
  sau_ingress_select u_select (
    .pending        (pending),
    .update         (update),
    .flush          (flush),
    .fence          (fence),
    .read           (read),
    .clear          (clear),
    .bank           (bank),
    .rank           (rank),
    .tag            (tag),
    .argument       (argument),
    .queue_free     (queue_free),
    .response_free  (response_free),
    .accepted_busy  (accepted_busy),
    .flush_complete (flush_complete),
    .take           (take),
    .take_update    (take_update),
    .take_read      (take_read),
    .take_clear     (take_clear),
    .flush_waiting  (flush_waiting),
    .first_fence    (first_fence),
    .first_tag      (first_tag),
    .first_argument (first_argument)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [3:0] lane_here;

    always_comb begin
      for (int j = 0; j < 4; j++) begin
        lane_here[j] = pending[j] & update[j] & bank[j][b];
      end
    end

    sau_ingress_queue #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .rst_n_q     (rst_n_q),
      .scan_en     (scan_en),
      .lane_here   (lane_here),
      .rank        (rank),
      .lane_entry  (entry),
      .take_update (take_update),
      .free        (queue_free[b]),
      .not_empty   (queue_not_empty[b]),
      .head_entry  (queue_head[b]),
      .pop         (queue_pop[b])
    );

    // EDGE 3: CREDIT AND PORT REGISTER
    sau_ingress_link u_link (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .not_empty   (queue_not_empty[b]),
      .head_entry  (queue_head[b]),
      .pop         (queue_pop[b]),
      .upd_valid   (upd_valid[b]),
      .upd_addr    (upd_addr[b]),
      .upd_operand (upd_operand[b]),
      .upd_op      (upd_op[b]),
      .upd_credit  (upd_credit[b])
    );
  end

  assign upd0_valid   = upd_valid[0];
  assign upd0_addr    = upd_addr[0];
  assign upd0_operand = upd_operand[0];
  assign upd0_op      = upd_op[0];
  assign upd1_valid   = upd_valid[1];
  assign upd1_addr    = upd_addr[1];
  assign upd1_operand = upd_operand[1];
  assign upd1_op      = upd_op[1];
  assign upd2_valid   = upd_valid[2];
  assign upd2_addr    = upd_addr[2];
  assign upd2_operand = upd_operand[2];
  assign upd2_op      = upd_op[2];
  assign upd3_valid   = upd_valid[3];
  assign upd3_addr    = upd_addr[3];
  assign upd3_operand = upd_operand[3];
  assign upd3_op      = upd_op[3];
  assign upd_credit   = {upd3_credit, upd2_credit, upd1_credit, upd0_credit};

  // FLUSH AND FENCE
  sau_ingress_control u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_n_q        (rst_n_q),
    .scan_en        (scan_en),
    .flush_waiting  (flush_waiting),
    .first_fence    (first_fence),
    .queues_empty   (queue_not_empty == 4'd0),
    .links_idle     (upd_valid == 4'd0),
    .response_free  (response_free),
    .flush_respond  (flush_respond),
    .flush_complete (flush_complete),
    .ctl_flush_req  (ctl_flush_req),
    .ctl_fence      (ctl_fence),
    .ctl_done       (ctl_done)
  );

  // COUNTERS
  sau_ingress_counters u_counters (
    .clk            (clk),
    .rst_n_q        (rst_n_q),
    .scan_en        (scan_en),
    .take_update    (take_update),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .evt_hit        (evt_hit),
    .evt_miss       (evt_miss),
    .evt_capacity   (evt_capacity),
    .evt_conflict   (evt_conflict),
    .evt_flush      (evt_flush),
    .evt_sector     (evt_sector),
    .clear          (take_clear),
    .clear_argument (first_argument),
    .read_index     (first_argument[2:0]),
    .read_value     (counter_value),
    .accepted_busy  (accepted_busy)
  );

  // RESPONSES
  assign response_load = take_read || flush_respond;

  always_comb begin
    if (flush_respond) begin
      response_data = {first_fence ? 4'd3 : 4'd2, first_tag, 52'd0};
    end else begin
      response_data = {4'd1, first_tag, 17'd0, first_argument[2:0], counter_value};
    end
  end

  sau_ingress_response u_response (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_q   (rst_n_q),
    .scan_en   (scan_en),
    .load      (response_load),
    .load_data (response_data),
    .free      (response_free),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data),
    .rsp_ready (rsp_ready)
  );

endmodule
