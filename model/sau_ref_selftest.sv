module sau_ref_selftest;
  import sau_ref_pkg::*;

  localparam int MAX_CASES = 8192;

  logic [31:0] vectors[0:4*MAX_CASES];
  int          errors;

  task automatic expect_true(bit condition, string text);
    if (!condition) begin
      errors++;
      $display("SELFTEST ERROR %s", text);
    end
  endtask

  // FP32 VECTORS
  task automatic check_vectors();
    int count;
    $readmemh("tests/cases/fp32_add_vectors.hex", vectors);
    count = int'(vectors[0]);
    expect_true(count > 0 && count <= MAX_CASES, "vector file not read");
    for (int i = 0; i < count; i++) begin
      logic [31:0] a = vectors[1 + 4*i];
      logic [31:0] b = vectors[2 + 4*i];
      logic [31:0] sum = fp32_add(a, b);
      logic [31:0] chain = fp32_add(fp32_add(32'd0, a), b);
      expect_true(sum == vectors[3 + 4*i],
                  $sformatf("fp32_add(%08h, %08h) = %08h, expected %08h", a, b, sum, vectors[3 + 4*i]));
      expect_true(chain == vectors[4 + 4*i],
                  $sformatf("(+0 + %08h) + %08h = %08h, expected %08h", a, b, chain, vectors[4 + 4*i]));
    end
    $display("fp32 vectors: %0d cases", count);
  endtask

  function automatic logic [255:0] beat(logic [63:0] lane0, logic [63:0] lane1, logic [63:0] lane2,
                                        logic [63:0] lane3);
    return {lane3, lane2, lane1, lane0};
  endfunction

  function automatic logic [255:0] nop_beat();
    return {4{config_lane(CFG_NOP, 8'd0, 18'd0, 32'd0)}};
  endfunction

  // SEGMENT MATCHING
  task automatic check_segments();
    sau_model    model;
    logic [29:0] word0 = word_address(1, 3, 5, 0);
    logic [29:0] word5 = word_address(1, 3, 5, 5);
    logic [25:0] line = word0[29:4];
    logic [511:0] data;

    // two IADD and one COUNT then an FADD conflict: the first sector is the integer prefix
    model = new();
    model.take_beat(beat(update_lane(OP_IADD, word0, 32'd7), update_lane(OP_COUNT, word0, 32'hFFFF),
                         update_lane(OP_IADD, word5, 32'd3), update_lane(OP_FADD, word5, 32'h3F80_0000)), 0);
    data = '0;
    data[31:0] = 32'd8;
    data[32*5 +: 32] = 32'd3;
    expect_true(model.take_sector(line, 16'h0021, data, 6'd1), "integer prefix rejected");
    data = '0;
    data[32*5 +: 32] = 32'h3F80_0000;
    expect_true(model.take_sector(line, 16'h0020, data, 6'd0), "FADD remainder rejected");
    expect_true(model.errors == 0, "segment errors");

    // a wrong partial, a wrong op and a word outside the mask are all refused
    model = new();
    model.take_beat(beat(update_lane(OP_IADD, word0, 32'd7), update_lane(OP_IADD, word0, 32'd1),
                         config_lane(CFG_NOP, 0, 0, 0), config_lane(CFG_NOP, 0, 0, 0)), 0);
    data = '0;
    data[31:0] = 32'd9;
    expect_true(!model.take_sector(line, 16'h0001, data, 6'd1), "wrong partial accepted");
    data[31:0] = 32'd8;
    expect_true(!model.take_sector(line, 16'h0001, data, 6'd0), "wrong op accepted");
    data[63:32] = 32'd1;
    expect_true(!model.take_sector(line, 16'h0001, data, 6'd1), "word outside the mask accepted");
    data[63:32] = 32'd0;
    expect_true(model.take_sector(line, 16'h0001, data, 6'd1), "full prefix rejected");
    expect_true(model.errors == 3, "expected three refusals");

    // a REGION_WRITE changes the op of later lanes only
    model = new();
    model.take_beat(beat(update_lane(OP_IADD, word0, 32'd1), config_lane(CFG_REGION_WRITE, 0, 18'd0, 32'd9),
                         update_lane(OP_IADD, word0, 32'd2), config_lane(CFG_FLUSH, 8'h44, 0, 0)), 0);
    data = '0;
    data[31:0] = 32'd1;
    expect_true(model.take_sector(line, 16'h0001, data, 6'h01), "old region code rejected");
    data[31:0] = 32'd2;
    expect_true(model.take_sector(line, 16'h0001, data, {4'd9, 2'd1}), "new region code rejected");
    model.response_offered(1'b1);
    model.response_taken({RSP_FLUSH, 8'h44, 52'd0}, 1'b1);
    expect_true(model.errors == 0, "region errors");

    // a FLUSH response with an update ahead of it still pending is refused
    model = new();
    model.take_beat(beat(update_lane(OP_IADD, word0, 32'd1), config_lane(CFG_FLUSH, 8'h12, 0, 0),
                         update_lane(OP_IADD, word0, 32'd2), config_lane(CFG_NOP, 0, 0, 0)), 0);
    model.response_offered(1'b1);
    expect_true(model.errors == 1, "FLUSH with a pending update accepted");

    // a sector that carries an update behind the FLUSH is refused at the response
    model = new();
    model.take_beat(beat(update_lane(OP_IADD, word0, 32'd1), config_lane(CFG_FLUSH, 8'h12, 0, 0),
                         update_lane(OP_IADD, word0, 32'd2), config_lane(CFG_NOP, 0, 0, 0)), 0);
    data = '0;
    data[31:0] = 32'd3;
    expect_true(model.take_sector(line, 16'h0001, data, 6'd1), "merged sector refused early");
    model.response_offered(1'b1);
    expect_true(model.errors == 1, "sector past the FLUSH accepted");

    // counters: accepted is exact; hits and misses sum to the updates at a quiet point
    model = new();
    model.take_beat(beat(update_lane(OP_IADD, word0, 32'd1), update_lane(OP_IADD, word0, 32'd2),
                         config_lane(CFG_COUNTER_READ, 8'h01, 18'd0, 0), config_lane(CFG_FENCE, 8'h02, 0, 0)), 0);
    model.take_beat(beat(config_lane(CFG_COUNTER_READ, 8'h03, 18'd1, 0), config_lane(CFG_COUNTER_READ, 8'h04, 18'd2, 0),
                         config_lane(CFG_COUNTER_READ, 8'h05, 18'd6, 0), config_lane(CFG_NOP, 0, 0, 0)), 1);
    model.response_taken({RSP_COUNTER, 8'h01, 17'd0, 3'd0, 32'd2}, 1'b1);
    data = '0;
    data[31:0] = 32'd3;
    expect_true(model.take_sector(line, 16'h0001, data, 6'd1), "fence sector refused");
    model.response_taken({RSP_FENCE, 8'h02, 52'd0}, 1'b1);
    model.response_taken({RSP_COUNTER, 8'h03, 17'd0, 3'd1, 32'd1}, 1'b1);
    model.response_taken({RSP_COUNTER, 8'h04, 17'd0, 3'd2, 32'd1}, 1'b1);
    model.response_taken({RSP_COUNTER, 8'h05, 17'd0, 3'd6, 32'd1}, 1'b1);
    expect_true(model.errors == 0, "counter errors");
    model.take_beat(beat(config_lane(CFG_FLUSH, 8'h06, 0, 0), config_lane(CFG_COUNTER_READ, 8'h07, 18'd2, 0),
                         config_lane(CFG_COUNTER_READ, 8'h08, 18'd1, 0), config_lane(CFG_NOP, 0, 0, 0)), 2);
    model.response_taken({RSP_FLUSH, 8'h06, 52'd0}, 1'b1);
    model.response_taken({RSP_COUNTER, 8'h07, 17'd0, 3'd2, 32'd2}, 1'b1);
    model.response_taken({RSP_COUNTER, 8'h08, 17'd0, 3'd1, 32'd1}, 1'b1);
    expect_true(model.errors == 1, "wrong misses accepted");
    model.take_beat(beat(config_lane(CFG_FLUSH, 8'h09, 0, 0), config_lane(CFG_COUNTER_READ, 8'h0A, 18'd6, 0),
                         config_lane(CFG_COUNTER_READ, 8'h0B, 18'd0, 0), config_lane(CFG_NOP, 0, 0, 0)), 3);
    model.response_taken({RSP_FLUSH, 8'h09, 52'd0}, 1'b1);
    model.response_taken({RSP_COUNTER, 8'h0A, 17'd0, 3'd6, 32'd0}, 1'b1);
    model.response_taken({RSP_COUNTER, 8'h0B, 17'd0, 3'd0, 32'd3}, 1'b1);
    expect_true(model.errors == 3, "wrong sectors or accepted value accepted");

    // the two writebacks of the FADD then IADD case land in memory in eviction order
    model = new();
    model.memory[word0] = 32'h3F80_0000;
    model.take_beat(beat(update_lane(OP_FADD, word0, 32'h3F80_0000), update_lane(OP_IADD, word0, 32'd1),
                         nop_beat()[63:0], nop_beat()[63:0]), 0);
    data = '0;
    data[31:0] = 32'h3F80_0000;
    expect_true(model.take_sector(line, 16'h0001, data, 6'd0), "FADD partial refused");
    data[31:0] = 32'd1;
    expect_true(model.take_sector(line, 16'h0001, data, 6'd1), "IADD partial refused");
    expect_true(model.read_memory(word0) == 32'h4000_0001,
                $sformatf("memory %08h, expected 40000001", model.read_memory(word0)));
    expect_true(model.errors == 0, "memory errors");
  endtask

  initial begin
    errors = 0;
    check_vectors();
    check_segments();
    if (errors == 0) $display("SELFTEST PASS");
    else $display("SELFTEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
