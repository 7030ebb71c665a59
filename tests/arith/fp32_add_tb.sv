// Unit testbench that streams the FP32 add vectors through sau_fp32_add, one per cycle.
`timescale 1ns / 1ps

module fp32_add_tb;

  localparam int MAX_VECTORS = 262144;
  localparam int LATENCY     = 3;
  localparam logic [31:0] MISSING = 32'hFFFF_FFFF;    // never an expected sum

  logic        clk = 1'b0;
  logic [31:0] a   = 32'd0;
  logic [31:0] b   = 32'd0;
  logic [31:0] sum;

  logic [95:0] vectors [MAX_VECTORS + 1];
  string       path;
  int          count;
  int          passed;
  int          failed;

  sau_fp32_add dut (
    .clk,
    .a,
    .b,
    .sum
  );

  always #0.588 clk = ~clk;

  // CHECK ONE RESULT
  task automatic check(input int index);
    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic [31:0] expected;
    operand_a = vectors[index + 1][95:64];
    operand_b = vectors[index + 1][63:32];
    expected  = vectors[index + 1][31:0];
    if (expected != MISSING && sum == expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("vector %0d: %08h + %08h gave %08h, expected %08h", index, operand_a, operand_b, sum, expected);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/fp32_add_unit_vectors.hex";
    end

    // Unloaded entries keep the MISSING pattern, so a short file fails.
    for (int i = 0; i <= MAX_VECTORS; i++) begin
      vectors[i] = {3{MISSING}};
    end
    $readmemh(path, vectors);
    count = int'(vectors[0][31:0]);
    if (vectors[0][95:32] != 64'd0 || count < 1 || count > MAX_VECTORS) begin
      $display("%s: bad vector count %h", path, vectors[0]);
      $display("BENCH FAIL");
      $fatal(1, "no vectors");
    end

    // Inputs change on the falling edge. Vector k is taken at the next rising edge, and its sum
    // is at the output after the third.
    for (int k = 0; k < count + LATENCY; k++) begin
      @(negedge clk);
      if (k >= LATENCY) begin
        check(k - LATENCY);
      end
      if (k < count) begin
        a = vectors[k + 1][95:64];
        b = vectors[k + 1][63:32];
      end else begin
        a = $urandom();
        b = $urandom();
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != count) begin
      $display("BENCH FAIL");
      $fatal(1, "FP32 add mismatches");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
