// Proof wrapper that holds sau_int_add to the wrapping sum of its inputs.
module int_add_check (
  input logic [31:0] a,
  input logic [31:0] b
);

  logic [31:0] sum;

  sau_int_add u_add (
    .a,
    .b,
    .sum
  );

  always_comb begin
    assert (sum == a + b);
  end

endmodule
