// Tag stage of a bank: tag bypass, compare, victim choice and the stalls of an update.
module sau_bank_tag (
  input  logic         clk,
  input  logic         rst_n,          // partition port, for the checks
  input  logic         reset_n,
  input  logic         scan_en,

  // BUFFER HEAD
  input  logic         head_valid,
  input  logic [65:0]  head_entry,        // {op, operand, addr}
  output logic         take,

  // WALKER
  input  logic         walk_active,
  input  logic         walk_read,
  input  logic [4:0]   walk_set,

  // TAG READ PORT
  output logic         tag_read_enable,
  output logic [4:0]   tag_read_row,
  input  logic [183:0] tag_read_data,     // way w at [46*w+45:46*w]

  // TAG WRITES MISSING FROM THE READ
  input  logic         next_write,        // lands at the coming edge
  input  logic [1:0]   next_write_way,
  input  logic [4:0]   next_write_row,
  input  logic [45:0]  next_write_data,
  input  logic [3:0]   last_write_ways,   // landed at the last edge
  input  logic [4:0]   last_write_row,
  input  logic [45:0]  last_write_data,

  // OLDER UPDATES AND SHARED RESOURCES
  input  logic [4:0]   older_valid,       // stages 6 to 10
  input  logic [34:0]  older_row,         // {way, set} of each
  input  logic         hold,
  input  logic         evict_blocked,

  // DECISION
  output logic         valid,
  output logic         advance,
  output logic [27:0]  addr,
  output logic [31:0]  operand,
  output logic         float_op,
  output logic [1:0]   way,
  output logic [45:0]  tag_word,
  output logic         allocate,
  output logic         word_dirty,
  output logic         evict,
  output logic [15:0]  evict_mask,
  output logic [23:0]  evict_line,
  output logic [5:0]   evict_op,
  output logic         event_hit,
  output logic         event_miss,
  output logic         event_capacity,
  output logic         event_conflict
);

  logic        stage_clk;
  logic [5:0]  op;
  logic [18:0] tag;
  logic [4:0]  set;
  logic [3:0]  word;
  logic [45:0] way_word [4];
  logic [3:0]  way_valid;
  logic [3:0]  way_dirty;
  logic [3:0]  hit_ways;
  logic [3:0]  busy_ways;
  logic        hit;
  logic [1:0]  hit_way;
  logic        same_op;
  logic        conflict;
  logic        victim_found;
  logic [1:0]  victim_way;
  logic [18:0] old_tag;
  logic [15:0] old_dirty;
  logic [5:0]  old_op;
  logic [15:0] word_bit;
  logic        wait_line;
  logic        stall;

  // STAGE REGISTER
  sau_clock_gate u_cg (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    {op, operand, addr} <= head_entry;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
    end else begin
      valid <= take | (valid & !advance);
    end
  end

  assign float_op = op[1:0] == 2'd0;

  assign tag  = addr[27:9];
  assign set  = addr[8:4];
  assign word = addr[3:0];

  // READ ADDRESS
  // A waiting update reads its set again at every edge, so its tags are never older than the
  // last edge and only the two writes below can be missing from them.
  assign take            = head_valid & !walk_active & (!valid | advance);
  assign tag_read_enable = walk_read | valid | head_valid;

  always_comb begin
    if (walk_read) begin
      tag_read_row = walk_set;
    end else if (valid & !advance) begin
      tag_read_row = set;
    end else begin
      tag_read_row = head_entry[8:4];
    end
  end

  // TAG BYPASS
  // The write at the coming edge is newer than the one that landed at the last edge.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_word[w] = tag_read_data[46*w +: 46];
      if (last_write_ways[w] && last_write_row == set) begin
        way_word[w] = last_write_data;
      end
      if (next_write && next_write_way == 2'(w) && next_write_row == set) begin
        way_word[w] = next_write_data;
      end
    end
  end

  // COMPARE
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_valid[w] = way_word[w][19];
      way_dirty[w] = |way_word[w][35:20];
      hit_ways[w]  = way_valid[w] & (way_word[w][18:0] == tag);
    end
  end

  assign hit = |hit_ways;

  always_comb begin
    hit_way = 2'd0;
    for (int w = 0; w < 4; w++) begin
      if (hit_ways[w]) begin
        hit_way = 2'(w);
      end
    end
  end

  // BUSY WAYS
  // A way is busy while an older update to it has a data write that lands at or after this
  // update's data read, which is every older update in stages 6 to 10.
  always_comb begin
    busy_ways = '0;
    for (int k = 0; k < 5; k++) begin
      if (older_valid[k] && older_row[7*k +: 5] == set) begin
        busy_ways[older_row[7*k+5 +: 2]] = 1'b1;
      end
    end
  end

  // VICTIM
  sau_bank_victim u_victim (
    .clk          (clk),
    .reset_n      (reset_n),
    .set          (set),
    .way_valid    (way_valid),
    .way_usable   (~busy_ways),
    .victim_found (victim_found),
    .victim_way   (victim_way),
    .access       (advance),
    .access_way   (way)
  );

  // OUTCOME
  assign old_tag   = way_word[way][18:0];
  assign old_dirty = way_word[way][35:20];
  assign old_op    = way_word[way][41:36];
  assign same_op   = old_op == op;
  assign conflict  = hit & !same_op;
  assign allocate  = !hit | conflict;
  assign way       = hit ? hit_way : victim_way;
  assign wait_line = conflict ? |(hit_ways & busy_ways) : (!hit & !victim_found);
  assign evict     = allocate & way_valid[way] & way_dirty[way];
  assign stall     = hold | wait_line | (evict & evict_blocked);
  assign advance   = valid & !stall;

  assign word_bit   = 16'(1) << word;
  assign word_dirty = !allocate & |(old_dirty & word_bit);
  assign evict_mask = old_dirty;
  assign evict_line = {old_tag, set};
  assign evict_op   = old_op;

  always_comb begin
    if (allocate) begin
      tag_word = {4'b0000, op, word_bit, 1'b1, tag};
    end else begin
      tag_word = {4'b0000, op, old_dirty | word_bit, 1'b1, tag};
    end
  end

  assign event_hit      = !allocate;
  assign event_miss     = allocate;
  assign event_capacity = !hit & evict;
  assign event_conflict = conflict;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && reset_n && !scan_en && valid) begin
      assert ((hit_ways & (hit_ways - 4'd1)) == 4'd0);
      assert (!(conflict && !way_dirty[hit_way]));
    end
  end

endmodule
