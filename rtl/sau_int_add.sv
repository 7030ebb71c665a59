// 32-bit wrapping adder built as a Ladner-Fischer parallel-prefix carry network.
module sau_int_add (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // Level 1 pairs the bits, levels 2 to 5 are a Sklansky tree over the odd bits, and level 6
  // fills in the even bits from the odd bit below. This halves the fanout for one more level.
  logic [31:0] generate_bit;
  logic [31:0] propagate_bit;
  logic [31:0] generate_1;
  logic [31:0] propagate_1;
  logic [31:0] generate_2;
  logic [31:0] propagate_2;
  logic [31:0] generate_3;
  logic [31:0] propagate_3;
  logic [31:0] generate_4;
  logic [31:0] propagate_4;

  // The add wraps and has no carry-in, so the carry out of bit 31 and the group propagate of
  // the last level are never read. Both are kept so that every level has the same cells.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] generate_5;
  logic [31:0] propagate_5;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [30:0] carry_out;    // carry out of bit i, from bits i to 0
  logic [31:0] carry_in;

  // BIT GENERATE AND PROPAGATE
  assign generate_bit  = a & b;
  assign propagate_bit = a ^ b;

  // LEVEL 1: ODD BITS TAKE THEIR EVEN NEIGHBOUR
  for (genvar i = 0; i < 32; i++) begin : g_level_1
    if (i % 2 == 1) begin : g_cell
      assign generate_1[i]  = generate_bit[i] | (propagate_bit[i] & generate_bit[i-1]);
      assign propagate_1[i] = propagate_bit[i] & propagate_bit[i-1];
    end else begin : g_pass
      assign generate_1[i]  = generate_bit[i];
      assign propagate_1[i] = propagate_bit[i];
    end
  end

  // LEVEL 2: SPANS OF 4
  for (genvar i = 0; i < 32; i++) begin : g_level_2
    if (i % 2 == 1 && (i / 2) % 2 == 1) begin : g_cell
      assign generate_2[i]  = generate_1[i] | (propagate_1[i] & generate_1[(i/4)*4 + 1]);
      assign propagate_2[i] = propagate_1[i] & propagate_1[(i/4)*4 + 1];
    end else begin : g_pass
      assign generate_2[i]  = generate_1[i];
      assign propagate_2[i] = propagate_1[i];
    end
  end

  // LEVEL 3: SPANS OF 8
  for (genvar i = 0; i < 32; i++) begin : g_level_3
    if (i % 2 == 1 && (i / 4) % 2 == 1) begin : g_cell
      assign generate_3[i]  = generate_2[i] | (propagate_2[i] & generate_2[(i/8)*8 + 3]);
      assign propagate_3[i] = propagate_2[i] & propagate_2[(i/8)*8 + 3];
    end else begin : g_pass
      assign generate_3[i]  = generate_2[i];
      assign propagate_3[i] = propagate_2[i];
    end
  end

  // LEVEL 4: SPANS OF 16
  for (genvar i = 0; i < 32; i++) begin : g_level_4
    if (i % 2 == 1 && (i / 8) % 2 == 1) begin : g_cell
      assign generate_4[i]  = generate_3[i] | (propagate_3[i] & generate_3[(i/16)*16 + 7]);
      assign propagate_4[i] = propagate_3[i] & propagate_3[(i/16)*16 + 7];
    end else begin : g_pass
      assign generate_4[i]  = generate_3[i];
      assign propagate_4[i] = propagate_3[i];
    end
  end

  // LEVEL 5: SPANS OF 32
  for (genvar i = 0; i < 32; i++) begin : g_level_5
    if (i % 2 == 1 && (i / 16) % 2 == 1) begin : g_cell
      assign generate_5[i]  = generate_4[i] | (propagate_4[i] & generate_4[15]);
      assign propagate_5[i] = propagate_4[i] & propagate_4[15];
    end else begin : g_pass
      assign generate_5[i]  = generate_4[i];
      assign propagate_5[i] = propagate_4[i];
    end
  end

  // LEVEL 6: EVEN BITS TAKE THE ODD BIT BELOW
  for (genvar i = 0; i < 31; i++) begin : g_level_6
    if (i % 2 == 0 && i > 0) begin : g_cell
      assign carry_out[i] = generate_5[i] | (propagate_5[i] & generate_5[i-1]);
    end else begin : g_pass
      assign carry_out[i] = generate_5[i];
    end
  end

  // SUM
  assign carry_in = {carry_out, 1'b0};
  assign sum      = propagate_bit ^ carry_in;

endmodule
