// Three-stage binary32 adder with zero for subnormals and tiny results.
module sau_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // OPERAND FIELDS
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic        a_zero;           // zero or subnormal
  logic        b_zero;
  logic        a_all_ones;
  logic        b_all_ones;
  logic        a_nan;
  logic        b_nan;
  logic        a_infinite;
  logic        b_infinite;
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  assign a_exponent    = a[30:23];
  assign b_exponent    = b[30:23];
  assign a_zero        = a_exponent == 8'd0;
  assign b_zero        = b_exponent == 8'd0;
  assign a_all_ones    = a_exponent == 8'hFF;
  assign b_all_ones    = b_exponent == 8'hFF;
  assign a_nan         = a_all_ones & (a[22:0] != 23'd0);
  assign b_nan         = b_all_ones & (b[22:0] != 23'd0);
  assign a_infinite    = a_all_ones & (a[22:0] == 23'd0);
  assign b_infinite    = b_all_ones & (b[22:0] == 23'd0);
  assign a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};

  // ORDER BY EXPONENT
  // The operand with the smaller exponent is aligned, b when the exponents are equal. This
  // keeps the full magnitude compare off the shifter's path.
  logic [8:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic        b_exponent_larger;
  logic [7:0]  exponent_difference;
  logic [7:0]  big_exponent;
  logic [23:0] smaller_significand;

  assign a_minus_b           = {1'b0, a_exponent} - {1'b0, b_exponent};
  assign b_minus_a           = b_exponent - a_exponent;
  assign b_exponent_larger   = a_minus_b[8];
  assign exponent_difference = b_exponent_larger ? b_minus_a : a_minus_b[7:0];
  assign big_exponent        = b_exponent_larger ? b_exponent : a_exponent;
  assign smaller_significand = b_exponent_larger ? a_significand : b_significand;

  // ALIGN
  // Shifts of 26 or more move every bit below the round bit, so the amount saturates at 26.
  // The sticky bit is taken from the unshifted significand under a mask, in parallel with
  // the shift.
  logic [4:0]  shift_amount;
  logic [25:0] shifted;
  logic [23:0] sticky_mask;
  logic        small_sticky;

  assign shift_amount = exponent_difference > 8'd26 ? 5'd26 : exponent_difference[4:0];
  assign shifted      = {smaller_significand, 2'd0} >> shift_amount;

  for (genvar i = 0; i < 24; i++) begin : g_sticky_mask
    assign sticky_mask[i] = shift_amount > 5'(i + 2);
  end

  assign small_sticky = (smaller_significand & sticky_mask) != 24'd0;

  // ORDER BY MAGNITUDE
  // A subnormal has exponent 0 and never beats a normal operand, so the raw bits can be
  // compared. With equal exponents nothing was shifted, and when b is the bigger one the
  // operands are exchanged after the shifter.
  logic        swap;
  logic        exchange;
  logic        big_sign;
  logic [23:0] big_significand;
  logic [25:0] small_aligned;    // significand, guard and round

  assign swap            = b[30:0] > a[30:0];
  assign exchange        = swap & ~b_exponent_larger;
  assign big_sign        = swap ? b[31] : a[31];
  assign big_significand = swap ? b_significand : a_significand;
  assign small_aligned   = exchange ? {a_significand, 2'd0} : shifted;

  // SPECIAL OPERANDS
  logic nan_result;
  logic infinite_result;
  logic infinite_sign;

  assign nan_result      = a_nan | b_nan | (a_infinite & b_infinite & (a[31] ^ b[31]));
  assign infinite_result = a_infinite | b_infinite;
  assign infinite_sign   = a_infinite ? a[31] : b[31];

  // STAGE 1 REGISTER
  logic        s1_big_sign;
  logic        s1_subtract;
  logic [7:0]  s1_big_exponent;
  logic [23:0] s1_big_significand;
  logic [25:0] s1_small_aligned;
  logic        s1_small_sticky;
  logic        s1_nan;
  logic        s1_infinite;
  logic        s1_infinite_sign;

  always_ff @(posedge clk) begin
    s1_big_sign        <= big_sign;
    s1_subtract        <= a[31] ^ b[31];
    s1_big_exponent    <= big_exponent;
    s1_big_significand <= big_significand;
    s1_small_aligned   <= small_aligned;
    s1_small_sticky    <= small_sticky;
    s1_nan             <= nan_result;
    s1_infinite        <= infinite_result;
    s1_infinite_sign   <= infinite_sign;
  end

  // SIGNIFICAND ADD
  // The bigger magnitude comes first, so a subtraction never goes negative. The subtraction
  // adds the inverted operand, and its +1 enters as a carry out of a padding bit 0.
  logic [31:0] adder_a;
  logic [31:0] adder_b;
  logic [27:0] raw_sum;

  // Bit 0 and bits 31 to 29 of the sum are padding.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] adder_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign adder_a = {4'd0, s1_big_significand, 3'd0, 1'b1};
  assign adder_b = {{4{s1_subtract}}, {s1_small_aligned, s1_small_sticky} ^ {27{s1_subtract}}, s1_subtract};

  sau_int_add u_significand_add (
    .a   (adder_a),
    .b   (adder_b),
    .sum (adder_sum)
  );

  assign raw_sum = adder_sum[28:1];

  // LEADING ZERO COUNT
  // A tree of pairs over 32 bits, with the sum at the top. The lowest node of each level needs
  // no zero flag, and a zero sum is seen after the shift.
  logic [31:1] count_input;
  logic [15:1] all_zero_1;
  logic [15:0] count_1;
  logic [7:1]  all_zero_2;
  logic [1:0]  count_2 [8];
  logic [3:1]  all_zero_3;
  logic [2:0]  count_3 [4];
  logic        all_zero_4;
  logic [3:0]  count_4 [2];
  logic [4:0]  count_5;

  assign count_input = {raw_sum, 3'd0};

  for (genvar i = 0; i < 16; i++) begin : g_count_1
    assign count_1[i] = ~count_input[2*i+1];
    if (i > 0) begin : g_flag
      assign all_zero_1[i] = ~(count_input[2*i+1] | count_input[2*i]);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_count_2
    assign count_2[i] = all_zero_1[2*i+1] ? {1'b1, count_1[2*i]} : {1'b0, count_1[2*i+1]};
    if (i > 0) begin : g_flag
      assign all_zero_2[i] = all_zero_1[2*i+1] & all_zero_1[2*i];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_count_3
    assign count_3[i] = all_zero_2[2*i+1] ? {1'b1, count_2[2*i]} : {1'b0, count_2[2*i+1]};
    if (i > 0) begin : g_flag
      assign all_zero_3[i] = all_zero_2[2*i+1] & all_zero_2[2*i];
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_count_4
    assign count_4[i] = all_zero_3[2*i+1] ? {1'b1, count_3[2*i]} : {1'b0, count_3[2*i+1]};
  end

  assign all_zero_4 = all_zero_3[3] & all_zero_3[2];
  assign count_5    = all_zero_4 ? {1'b1, count_4[0]} : {1'b0, count_4[1]};

  // STAGE 2 REGISTER
  logic [27:0] s2_raw_sum;
  logic [4:0]  s2_leading_zeros;
  logic        s2_big_sign;
  logic        s2_subtract;
  logic [7:0]  s2_big_exponent;
  logic        s2_nan;
  logic        s2_infinite;
  logic        s2_infinite_sign;

  always_ff @(posedge clk) begin
    s2_raw_sum       <= raw_sum;
    s2_leading_zeros <= count_5;
    s2_big_sign      <= s1_big_sign;
    s2_subtract      <= s1_subtract;
    s2_big_exponent  <= s1_big_exponent;
    s2_nan           <= s1_nan;
    s2_infinite      <= s1_infinite;
    s2_infinite_sign <= s1_infinite_sign;
  end

  // NORMALISE
  // The biased exponent is that of the bigger operand, plus one for the carry bit, less the
  // shift. It is kept signed in 10 bits, so a tiny result shows as zero or negative.
  logic [27:4] normalized;       // bits 3 to 0 are zero for a shift over two
  logic        zero_sum;
  logic [9:0]  exponent;
  logic        tiny;

  assign normalized = 24'((s2_raw_sum << s2_leading_zeros) >> 4);
  assign zero_sum   = ~normalized[27];
  assign exponent   = {2'd0, s2_big_exponent} + 10'd1 - {5'd0, s2_leading_zeros};
  assign tiny       = exponent[9] | (exponent == 10'd0);

  // ROUND TO NEAREST EVEN
  // More than two leading zeros only come from operands whose exponents differ by at most
  // one, and such a sum is exact. So the sum is rounded for each of the three short shifts
  // straight from the stage 2 register, while the shifter normalises the exact case. A carry
  // out of the fraction runs into the exponent field and gives 1.0 at the next exponent.
  logic [31:0] unrounded [3];    // {exponent[8:0], fraction}
  logic [2:0]  round_up;
  logic [31:0] rounded [3];
  logic [2:0]  overflow_at;

  for (genvar k = 0; k < 3; k++) begin : g_round
    assign unrounded[k] = {9'({1'b0, s2_big_exponent} + 9'd1 - 9'(k)), s2_raw_sum[26-k -: 23]};
    assign round_up[k]  = s2_raw_sum[3-k] & (s2_raw_sum[4-k] | (s2_raw_sum[2-k:0] != '0));

    sau_int_add u_round (
      .a   (unrounded[k]),
      .b   ({31'd0, round_up[k]}),
      .sum (rounded[k])
    );

    assign overflow_at[k] = rounded[k][31:23] >= 9'd255;
  end

  // RESULT
  // Only a subtraction of nearly equal operands gets below 2^-126, and then it is exact, so
  // a tiny result is flushed with the sign of the bigger operand.
  logic [30:0] magnitude;
  logic        overflow;
  logic [31:0] result;

  always_comb begin
    case (s2_leading_zeros)
      5'd0: begin
        magnitude = rounded[0][30:0];
        overflow  = overflow_at[0];
      end
      5'd1: begin
        magnitude = rounded[1][30:0];
        overflow  = overflow_at[1];
      end
      5'd2: begin
        magnitude = rounded[2][30:0];
        overflow  = overflow_at[2];
      end
      default: begin
        magnitude = {exponent[7:0], normalized[26:4]};
        overflow  = 1'b0;
      end
    endcase
  end

  always_comb begin
    if (s2_nan) begin
      result = CANONICAL_NAN;
    end else if (s2_infinite) begin
      result = {s2_infinite_sign, 8'hFF, 23'd0};
    end else if (zero_sum) begin
      result = {s2_big_sign & ~s2_subtract, 31'd0};
    end else if (tiny) begin
      result = {s2_big_sign, 31'd0};
    end else if (overflow) begin
      result = {s2_big_sign, 8'hFF, 23'd0};
    end else begin
      result = {s2_big_sign, magnitude};
    end
  end

  // STAGE 3 REGISTER
  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
