// Credit counter and port register of one update link.
module sau_ingress_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        not_empty,
  input  logic [65:0] head_entry,
  output logic        pop,

  output logic        upd_valid,
  output logic [27:0] upd_addr,
  output logic [31:0] upd_operand,
  output logic [5:0]  upd_op,
  input  logic        upd_credit
);

  logic       credit_in;
  logic [2:0] credits;
  logic [2:0] credits_next;
  logic       port_clk;

  // CREDITS
  // The credit flops take reset from the port, like upd_valid, so a credit pulse seen in reset
  // is dropped and the count is zero in the first cycle after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= upd_credit;
    end
  end

  // A credit is spent in the cycle after its pulse, which keeps the loop at four cycles.
  assign pop = not_empty && (credits != 3'd0 || credit_in);
  assign credits_next = credits + 3'(credit_in) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'd0;
    end else begin
      credits <= credits_next;
    end
  end

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= pop;
    end
  end

  sau_clock_gate u_cg (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    upd_op      <= head_entry[65:60];
    upd_addr    <= head_entry[59:32];
    upd_operand <= head_entry[31:0];
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && !scan_en) begin
      assert (credits <= 3'd4);
      assert (!(credits == 3'd4 && credit_in && !pop));
      assert (!(pop && credits == 3'd0 && !credit_in));
    end
  end

endmodule
