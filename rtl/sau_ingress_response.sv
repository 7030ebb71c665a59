// Response register on the valid-ready response link.
module sau_ingress_response (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_q,
  input  logic        scan_en,

  input  logic        load,
  input  logic [63:0] load_data,
  output logic        free,

  output logic        rsp_valid,
  output logic [63:0] rsp_data,
  input  logic        rsp_ready
);

  logic ready_in;
  logic offered;          // rsp_valid was high in the previous cycle
  logic full;
  logic taken;
  logic data_clk;

  // HANDSHAKE
  // rsp_ready enters a register, so a transfer is known only a cycle later. rsp_valid is
  // therefore high for one cycle at a time, and a response that was not taken is offered
  // again after one low cycle.
  always_ff @(posedge clk) begin
    ready_in <= rsp_ready;
  end

  assign taken = offered & ready_in;
  assign free = !full || taken;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      offered <= 1'b0;
      full    <= 1'b0;
    end else begin
      offered <= rsp_valid;
      if (load) begin
        full <= 1'b1;
      end else if (taken) begin
        full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= load || (full && offered && !ready_in);
    end
  end

  sau_clock_gate u_cg (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rsp_data <= load_data;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n_q) begin
      assert (!(load && !free));
      assert (!(rsp_valid && offered));
      assert (!(rsp_valid && !full));
    end
  end

endmodule
