// Operand select of a bank: word of the data row, clean-word zero and forward match.
module sau_bank_forward (
  input  logic [511:0] read_data,      // macro m at [64*m+63:64*m]
  input  logic [27:0]  addr,
  input  logic         word_dirty,
  input  logic         float_op,

  input  logic [4:0]   older_valid,    // stages 8 to 12, stage 8 in bit 0
  input  logic [139:0] older_addr,
  input  logic [31:0]  int_sum_9,
  input  logic [31:0]  int_sum_10,
  input  logic [31:0]  sum_11,
  input  logic [31:0]  sum_12,

  output logic [31:0]  base,
  output logic [1:0]   source,         // stage 9, 10 or 11 that will hold the sum, or 0
  output logic [4:0]   match
);

  logic [31:0] row_words [16];
  logic [31:0] row_word;

  // WORD OF THE ROW
  for (genvar i = 0; i < 16; i++) begin : g_word
    assign row_words[i] = read_data[32*i +: 32];
  end

  assign row_word = row_words[addr[3:0]];

  // FORWARD MATCH
  // The compares run from registers while the macros read, and only the pick waits for data.
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      match[k] = older_valid[k] & (older_addr[28*k +: 28] == addr);
    end
  end

  // PICK THE NEWEST
  // An FP32 sum still in the adder is taken at the adder input once it is ready, so only its
  // stage is passed on. An INT32 sum is ready from stage 9 on.
  always_comb begin
    base   = word_dirty ? row_word : 32'd0;
    source = 2'd0;
    if (match[0]) begin
      source = 2'd1;
    end else if (match[1]) begin
      if (float_op) begin
        source = 2'd2;
      end else begin
        base = int_sum_9;
      end
    end else if (match[2]) begin
      if (float_op) begin
        source = 2'd3;
      end else begin
        base = int_sum_10;
      end
    end else if (match[3]) begin
      base = sum_11;
    end else if (match[4]) begin
      base = sum_12;
    end
  end

endmodule
