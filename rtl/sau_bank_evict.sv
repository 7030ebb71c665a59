// Eviction register of a bank and its two credits on the eviction link.
module sau_bank_evict (
  input  logic         clk,
  input  logic         rst_n,          // partition port, for evict_valid
  input  logic         reset_n,        // registered copy
  input  logic         scan_en,

  input  logic         reserve,
  input  logic         load,
  input  logic [511:0] load_data,
  input  logic [15:0]  load_mask,
  input  logic [23:0]  load_line,
  input  logic [5:0]   load_op,

  output logic         evict_valid,
  output logic [511:0] evict_data,
  output logic [15:0]  evict_mask,
  output logic [23:0]  evict_line,
  output logic [5:0]   evict_op,
  input  logic         evict_credit,

  output logic         credit_available,
  output logic         credits_home
);

  logic         register_clk;
  logic [511:0] masked_data;
  logic         credit_return;
  logic [1:0]   credits;

  // EVICTION REGISTER
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      masked_data[32*i +: 32] = load_data[32*i +: 32] & {32{load_mask[i]}};
    end
  end

  sau_clock_gate u_cg (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  always_ff @(posedge register_clk) begin
    evict_data <= masked_data;
    evict_mask <= load_mask;
    evict_line <= load_line;
    evict_op   <= load_op;
  end

  // A sector is sent in the cycle after its load, since its credit was taken at the tag stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_valid <= 1'b0;
    end else begin
      evict_valid <= load;
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= 1'b0;
      credits       <= 2'd2;
    end else begin
      credit_return <= evict_credit;
      credits       <= credits + {1'b0, credit_return} - {1'b0, reserve};
    end
  end

  assign credit_available = credits != 2'd0;
  assign credits_home     = credits == 2'd2;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && reset_n && !scan_en) begin
      assert (credits <= 2'd2);
      assert (!(reserve && credits == 2'd0));
      assert (!(credit_return && !reserve && credits == 2'd2));
    end
  end

endmodule
