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

  logic data_clk;

  // HANDSHAKE
  // rsp_valid holds until a cycle with rsp_ready high, as a receiver of a valid-ready link
  // expects. rsp_ready therefore reaches the rsp_valid flop through one gate, the only port path
  // of the ingress that is not a bare wire to a register. A new response is loaded only into an
  // empty register, so rsp_ready goes no further.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= load | (rsp_valid & ~rsp_ready);
    end
  end

  assign free = ~rsp_valid;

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
    if (rst_n && rst_n_q && !scan_en) begin
      assert (!(load && rsp_valid));
    end
  end

endmodule
