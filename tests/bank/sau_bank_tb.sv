// Unit bench of one bank: credit-link driver, egress model, memory model and directed cases.
`timescale 1ns/1ps
module sau_bank_tb;

  // CLOCK AND DUT
  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic         upd_valid;
  logic [27:0]  upd_addr;
  logic [31:0]  upd_operand;
  logic [5:0]   upd_op;
  logic         upd_credit;
  logic         evict_valid;
  logic [511:0] evict_data;
  logic [15:0]  evict_mask;
  logic [23:0]  evict_line;
  logic [5:0]   evict_op;
  logic         evict_credit;
  logic         ctl_flush_req;
  logic         ctl_flush_done;
  logic         evt_hit;
  logic         evt_miss;
  logic         evt_capacity;
  logic         evt_conflict;
  logic         evt_flush;
  logic [1:0]   scan_out;

  always #0.588 clk = ~clk;

  sau_bank dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .upd_valid      (upd_valid),
    .upd_addr       (upd_addr),
    .upd_operand    (upd_operand),
    .upd_op         (upd_op),
    .upd_credit     (upd_credit),
    .evict_valid    (evict_valid),
    .evict_data     (evict_data),
    .evict_mask     (evict_mask),
    .evict_line     (evict_line),
    .evict_op       (evict_op),
    .evict_credit   (evict_credit),
    .ctl_flush_req  (ctl_flush_req),
    .ctl_flush_done (ctl_flush_done),
    .evt_hit        (evt_hit),
    .evt_miss       (evt_miss),
    .evt_capacity   (evt_capacity),
    .evt_conflict   (evt_conflict),
    .evt_flush      (evt_flush)
  );

  // STATE OF THE BENCH
  int          errors;
  longint      cycle;
  int          credits;
  int          sent;
  int          credit_pulses;
  int          gap_percent;
  int          egress_delay_max;
  bit          egress_hold;
  int          hits;
  int          misses;
  int          capacities;
  int          conflicts;
  int          flushes;
  int          sectors;
  longint      last_hit_cycle;
  logic [69:0] queue [$];
  longint      credit_due [$];
  logic [31:0] expected_int [int];
  real         expected_real [int];
  logic [31:0] memory_int [int];
  real         memory_real [int];
  logic [15:0] sector_mask [$];
  logic [5:0]  sector_op [$];
  logic [23:0] sector_line [$];
  logic [31:0] word_bits [int];    // last value written back, by word

  // FP32 HELPERS
  function automatic logic [31:0] float_of(input int value);
    logic [31:0] magnitude;
    int          exponent;
    if (value == 0) begin
      return 32'd0;
    end
    magnitude = (value < 0) ? -value : value;
    exponent = 31;
    while (!magnitude[31]) begin
      magnitude = magnitude << 1;
      exponent = exponent - 1;
    end
    return {value < 0, 8'(exponent + 127), magnitude[30:8]};
  endfunction

  function automatic real real_of(input logic [31:0] x);
    logic [63:0] d;
    if (x[30:23] == 8'd0) begin
      return 0.0;
    end
    d = {x[31], 11'(int'(x[30:23]) - 127 + 1023), x[22:0], 29'd0};
    return $bitstoreal(d);
  endfunction

  function automatic void fail(input string what);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, what);
  endfunction

  // INGRESS MODEL
  // Holds a credit count like the ingress and sends one update per cycle while it has one.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      credits       <= 0;
      upd_valid     <= 1'b0;
      credit_pulses <= 0;
    end else if (scan_en) begin
      // The ingress's port registers shift along their chains, so the link carries random bits.
      credits     <= 0;
      upd_valid   <= 1'($urandom);
      upd_addr    <= 28'($urandom);
      upd_operand <= $urandom;
      upd_op      <= 6'($urandom);
    end else begin
      automatic int next_credits = credits + (upd_credit ? 1 : 0);
      if (upd_credit) begin
        credit_pulses <= credit_pulses + 1;
      end
      upd_valid <= 1'b0;
      if (queue.size() != 0 && queue[0][69]) begin
        void'(queue.pop_front());
      end else if (next_credits > 0 && queue.size() != 0 && ($urandom_range(99) >= gap_percent)) begin
        automatic logic [69:0] item = queue.pop_front();
        upd_valid    <= 1'b1;
        upd_addr     <= item[27:0];
        upd_operand  <= item[59:28];
        upd_op       <= item[65:60];
        next_credits = next_credits - 1;
        sent         <= sent + 1;
      end
      credits <= next_credits;
      if (next_credits > 4) begin
        fail("more than four update credits");
      end
    end
  end

  // EGRESS MODEL
  always @(posedge clk) begin
    if (!rst_n) begin
      evict_credit <= 1'b0;
      credit_due.delete();
    end else if (scan_en) begin
      evict_credit <= 1'($urandom);
      credit_due.delete();
    end else begin
      evict_credit <= 1'b0;
      if (!egress_hold && credit_due.size() != 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        evict_credit <= 1'b1;
      end
      if (evict_valid) begin
        credit_due.push_back(cycle + longint'($urandom_range(egress_delay_max, 1)));
        if (credit_due.size() > 2) begin
          fail("more than two sectors held in the egress");
        end
        take_sector();
      end
    end
  end

  task automatic take_sector();
    sectors++;
    sector_mask.push_back(evict_mask);
    sector_op.push_back(evict_op);
    sector_line.push_back(evict_line);
    for (int i = 0; i < 16; i++) begin
      automatic int    key  = int'({evict_line, 4'(i)});
      automatic logic [31:0] data = evict_data[32*i +: 32];
      if (evict_mask[i]) begin
        word_bits[key] = data;
      end
      if (!evict_mask[i]) begin
        if (data != 32'd0) begin
          fail($sformatf("word %0d of line %h is not zero outside the mask", i, evict_line));
        end
      end else if (evict_op[1:0] == 2'd0) begin
        if (!memory_real.exists(key)) begin
          memory_real[key] = 0.0;
        end
        memory_real[key] = memory_real[key] + real_of(data);
      end else begin
        if (!memory_int.exists(key)) begin
          memory_int[key] = 32'd0;
        end
        memory_int[key] = memory_int[key] + data;
      end
    end
  endtask

  // EVENTS
  always @(posedge clk) begin
    if (rst_n && !scan_en) begin
      if (evt_hit) begin
        hits++;
        last_hit_cycle = cycle;
      end
      if (evt_miss) begin
        misses++;
      end
      if (evt_capacity) begin
        capacities++;
      end
      if (evt_conflict) begin
        conflicts++;
      end
      if (evt_flush) begin
        flushes++;
      end
    end
  end

  // STIMULUS HELPERS
  function automatic logic [27:0] address(input int tag, input int set, input int word);
    return {19'(tag), 5'(set), 4'(word)};
  endfunction

  // Op of a word: lines of kind 0 take IADD, kind 1 FADD, kind 2 both, by word.
  function automatic logic [1:0] op_of(input logic [27:0] addr);
    case (addr[10:9] ^ addr[5:4])
      2'd0:    return 2'd1;
      2'd1:    return 2'd0;
      default: return {1'b0, addr[0]};
    endcase
  endfunction

  task automatic send(input logic [27:0] addr, input int value, input logic [3:0] region);
    automatic logic [1:0]  op = op_of(addr);
    automatic logic [31:0] operand;
    automatic int          key = int'(addr);
    if (op == 2'd0) begin
      operand = float_of(value);
      if (!expected_real.exists(key)) begin
        expected_real[key] = 0.0;
      end
      expected_real[key] = expected_real[key] + real'(value);
    end else begin
      operand = 32'(value);
      if (!expected_int.exists(key)) begin
        expected_int[key] = 32'd0;
      end
      expected_int[key] = expected_int[key] + operand;
    end
    queue.push_back({4'd0, region, op, operand, addr});
  endtask

  // An idle cycle of the link, for the cases that need exact spacing.
  task automatic idle();
    queue.push_back({1'b1, 69'd0});
  endtask

  task automatic drain();
    automatic int guard = 0;
    while (queue.size() != 0 || hits + misses != sent) begin
      @(posedge clk);
      guard++;
      if (guard > 100000) begin
        fail("updates do not drain");
        break;
      end
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic flush();
    automatic int guard = 0;
    drain();
    ctl_flush_req <= 1'b1;
    while (!ctl_flush_done) begin
      @(posedge clk);
      guard++;
      if (guard > 20000) begin
        fail("flush does not complete");
        break;
      end
    end
    if (credit_due.size() != 0) begin
      fail("done raised with a sector still held");
    end
    repeat ($urandom_range(3)) @(posedge clk);
    ctl_flush_req <= 1'b0;
    while (ctl_flush_done) begin
      @(posedge clk);
    end
    repeat (3) @(posedge clk);
  endtask

  // Raises the request in the cycle after the last update is sent, as the ingress may, or gap
  // cycles later.
  task automatic flush_behind(input int gap = 0);
    automatic int guard = 0;
    while (queue.size() != 0) begin
      @(posedge clk);
    end
    repeat (1 + gap) @(posedge clk);
    ctl_flush_req <= 1'b1;
    while (!ctl_flush_done) begin
      @(posedge clk);
      guard++;
      if (guard > 20000) begin
        fail("flush does not complete");
        break;
      end
    end
    if (credit_due.size() != 0) begin
      fail("done raised with a sector still held");
    end
    if (hits + misses != sent) begin
      fail("done raised before every update reached the tag stage");
    end
    ctl_flush_req <= 1'b0;
    while (ctl_flush_done) begin
      @(posedge clk);
    end
    repeat (3) @(posedge clk);
  endtask

  task automatic expect_victim(input int tag, input int set);
    automatic int first = sectors;
    drain();
    if (sectors != first + 1 || sector_line[first] != {19'(tag), 5'(set)}) begin
      fail($sformatf("miss in set %0d did not evict tag %0d", set, tag));
    end
  endtask

  task automatic check_memory(input string label);
    automatic int checked = 0;
    foreach (expected_int[key]) begin
      automatic logic [31:0] got = memory_int.exists(key) ? memory_int[key] : 32'd0;
      checked++;
      if (got !== expected_int[key]) begin
        fail($sformatf("%s: word %h holds %h, expected %h", label, key, got, expected_int[key]));
      end
    end
    foreach (expected_real[key]) begin
      automatic real got = memory_real.exists(key) ? memory_real[key] : 0.0;
      checked++;
      if (got != expected_real[key]) begin
        fail($sformatf("%s: word %h holds %f, expected %f", label, key, got, expected_real[key]));
      end
    end
    if (hits + misses != sent) begin
      fail($sformatf("%s: %0d hits and %0d misses for %0d updates", label, hits, misses, sent));
    end
    if (capacities + conflicts + flushes != sectors) begin
      fail($sformatf("%s: %0d sectors for %0d evictions", label, sectors,
                     capacities + conflicts + flushes));
    end
    $display("%s: %0d words, %0d updates, %0d hits, %0d misses, %0d capacity, %0d conflict, %0d flush",
             label, checked, sent, hits, misses, capacities, conflicts, flushes);
  endtask

  task automatic clear_model();
    expected_int.delete();
    expected_real.delete();
    memory_int.delete();
    memory_real.delete();
    sector_mask.delete();
    sector_op.delete();
    sector_line.delete();
    word_bits.delete();
    queue.delete();
    sent = 0;
    hits = 0;
    misses = 0;
    capacities = 0;
    conflicts = 0;
    flushes = 0;
    sectors = 0;
  endtask

  task automatic reset_bank(input int length);
    rst_n <= 1'b0;
    repeat (length) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    clear_model();
  endtask

  task automatic wait_credits();
    automatic int guard = 0;
    while (credits != 4) begin
      @(posedge clk);
      guard++;
      if (guard > 200) begin
        fail("initial credits do not arrive");
        break;
      end
    end
  endtask

  // TESTS
  task automatic test_random(input int count, input string label = "random");
    for (int n = 0; n < count; n++) begin
      automatic int tag    = $urandom_range(5);
      automatic int set    = $urandom_range(2);
      automatic int word   = ($urandom_range(3) == 0) ? $urandom_range(15) : $urandom_range(2);
      automatic int value  = $urandom_range(16) - 8;
      automatic logic [3:0] region = ($urandom_range(19) == 0) ? 4'd1 : 4'd0;
      if (tag == 5) begin
        tag = 19'h7ffff;
      end
      if (op_of(address(tag, set, word)) != 2'd0) begin
        value = int'($urandom);
      end
      send(address(tag, set, word), value, region);
      if ($urandom_range(199) == 0) begin
        flush();
      end
    end
    flush();
    check_memory(label);
  endtask

  task automatic test_stream();
    automatic longint first;
    automatic int     base_hits;
    // back-to-back IADD to one word
    send(address(0, 4, 3), 1, 4'd0);
    drain();
    base_hits = hits;
    for (int n = 0; n < 200; n++) begin
      send(address(0, 4, 3), n, 4'd0);
    end
    first = cycle;
    drain();
    $display("FIGURE iadd_one_word_cycles %0d", last_hit_cycle - first);
    if (hits - base_hits != 200 || last_hit_cycle - first > 210) begin
      fail("back-to-back IADD to one word does not run at one a cycle");
    end
    // IADD to two words of one line, alternating
    base_hits = hits;
    for (int n = 0; n < 200; n++) begin
      send(address(0, 4, n % 2), n, 4'd0);
    end
    first = cycle;
    drain();
    $display("FIGURE iadd_two_words_cycles %0d", last_hit_cycle - first);
    if (hits - base_hits != 200 || last_hit_cycle - first > 210) begin
      fail("IADD to two words of one line does not run at one a cycle");
    end
    // FADD and IADD words of one line take turns, so every update is a conflict
    for (int n = 0; n < 20; n++) begin
      send(address(2, 4, n % 2), n, 4'd0);
    end
    drain();
    // FP32 chain to one word: at most two bubbles each
    send(address(1, 4, 1), 1, 4'd0);
    drain();
    for (int n = 0; n < 60; n++) begin
      send(address(1, 4, 1), n % 7, 4'd0);
    end
    first = cycle;
    drain();
    $display("FIGURE fadd_one_word_cycles %0d", last_hit_cycle - first);
    if (last_hit_cycle - first > 3 * 60 + 10) begin
      fail("FP32 chain to one word is slower than three cycles an update");
    end
    // FP32 chains to two words interleaved with a third
    for (int n = 0; n < 90; n++) begin
      send(address(1, 4, (n % 3 == 2) ? 9 : n % 3), n % 5, 4'd0);
    end
    drain();
    flush();
    check_memory("stream");
  endtask

  task automatic test_directed();
    automatic int first_sector;
    // Four ways hit in consecutive cycles, then a miss to the same set.
    for (int w = 0; w < 4; w++) begin
      send(address(w, 7, 0), w + 1, 4'd0);
    end
    drain();
    for (int w = 0; w < 4; w++) begin
      send(address(w, 7, 0), 10 + w, 4'd0);
    end
    send(address(9, 7, 0), 3, 4'd0);
    send(address(8, 7, 1), 4, 4'd0);
    drain();
    // Update waiting at the tag stage: line with word 0 dirty, FADD to word 5, IADD to the line.
    send(address(2, 8, 0), 2, 4'd0);
    drain();
    first_sector = sectors;
    send(address(2, 8, 4), 3, 4'd0);
    send(address(2, 8, 4), 4, 4'd0);
    send(address(2, 8, 7), 5, 4'd0);
    drain();
    if (sectors != first_sector + 1) begin
      fail("the conflict did not evict the line once");
    end else if (sector_mask[first_sector] != 16'h0011 || sector_op[first_sector] != 6'd0) begin
      fail($sformatf("conflict eviction has mask %h op %h, expected 0011 and 00",
                     sector_mask[first_sector], sector_op[first_sector]));
    end
    // Region change on a hot line: a conflict per update, same arithmetic.
    for (int n = 0; n < 12; n++) begin
      send(address(3, 9, 2), n, 4'(n % 2));
    end
    drain();
    // Dirty misses back to back in one set, with slow credits.
    egress_delay_max = 30;
    for (int n = 0; n < 24; n++) begin
      send(address(20 + n, 10, n % 16), n, 4'd0);
    end
    drain();
    egress_delay_max = 4;
    // Pseudo-LRU order: fill ways 0 to 3, touch way 1, then two misses.
    for (int w = 0; w < 4; w++) begin
      send(address(w, 12, 0), 1, 4'd0);
      drain();
    end
    send(address(1, 12, 3), 1, 4'd0);
    drain();
    send(address(4, 12, 0), 1, 4'd0);
    expect_victim(2, 12);
    send(address(5, 12, 0), 1, 4'd0);
    expect_victim(0, 12);
    // Misses right ahead of a flush with slow credits, then a second flush at once.
    egress_delay_max = 40;
    for (int n = 0; n < 8; n++) begin
      send(address(30 + n, 11, n), n, 4'd0);
      send(address(40 + n, 31, 0), n, 4'd0);
    end
    flush_behind();
    flush();
    egress_delay_max = 4;
    check_memory("directed");
  endtask

  task automatic test_reset();
    automatic int pulses;
    automatic longint released;
    for (int n = 0; n < 40; n++) begin
      send(address(n % 6, n % 3, n % 4), n, 4'd0);
    end
    repeat (25) @(posedge clk);
    reset_bank(8);
    released = cycle;
    pulses = credit_pulses;
    while (!upd_credit) begin
      @(posedge clk);
    end
    $display("FIGURE credit_after_reset_cycles %0d", cycle - released);
    wait_credits();
    if (cycle - released < 32) begin
      fail("credits returned before the tag walk could finish");
    end
    if (credit_pulses - pulses != 4) begin
      fail($sformatf("%0d initial credits", credit_pulses - pulses));
    end
    send(address(0, 0, 0), 5, 4'd0);
    test_random(400);
  endtask

  // GATED MACRO CLOCKS
  // Each register-file clock runs only in cycles that use its port. These cases put a data
  // re-read, a tag re-read, or a walker read or clear, at the edge where a missed clock loses an
  // update. A pattern sends one update a cycle, and a dot is an idle cycle. Line kinds follow
  // op_of: kind 0 takes IADD, kind 1 FADD, kind 2 FADD on even words and IADD on odd ones.
  function automatic logic [27:0] line_word(input int set, input int first_tag, input int line,
                                            input int kind, input int word);
    return address(4 * (first_tag + line) + (kind ^ (set % 4)), set, word);
  endfunction

  task automatic send_pattern(input string pattern, input bit tag_kind, input int set, input int first_tag);
    for (int i = 0; i < pattern.len(); i++) begin
      automatic logic [27:0] addr;
      if (pattern[i] == ".") begin
        idle();
        continue;
      end
      if (!tag_kind) begin
        // A and B: FADD to line 0; X and Y: IADD to line 1, each pair in two data macros
        case (pattern[i])
          "A": addr = line_word(set, first_tag, 0, 1, 3);
          "B": addr = line_word(set, first_tag, 0, 1, 10);
          "X": addr = line_word(set, first_tag, 1, 0, 6);
          "Y": addr = line_word(set, first_tag, 1, 0, 13);
          default: fail($sformatf("no update for letter %s", pattern[i]));
        endcase
      end else begin
        // O, P, R and Q: FADD to line 0; C: IADD to line 0, a conflict; A: FADD to line 1;
        // Z: IADD to line 2
        case (pattern[i])
          "O": addr = line_word(set, first_tag, 0, 2, 0);
          "P": addr = line_word(set, first_tag, 0, 2, 6);
          "R": addr = line_word(set, first_tag, 0, 2, 10);
          "Q": addr = line_word(set, first_tag, 0, 2, 14);
          "C": addr = line_word(set, first_tag, 0, 2, 13);
          "A": addr = line_word(set, first_tag, 1, 1, 2);
          "Z": addr = line_word(set, first_tag, 2, 0, 7);
          default: fail($sformatf("no update for letter %s", pattern[i]));
        endcase
      end
      send(addr, (op_of(addr) == 2'd0) ? $urandom_range(9, 1) : int'($urandom), 4'd0);
    end
    drain();
  endtask

  task automatic test_gating();
    automatic string data_patterns[$] = '{"X.AAX", "X..AAX", "XAAX", "X...AAX", "X.AAXY", "X..AAXY",
                                          "X.AAXX", "X..AAXX", "XX.AAX", "X.AABX", "X.AAAX", "X.A.AX"};
    automatic string tag_patterns[$] = '{"O.....AAPZQ", "O.....AAP.Q", "O.....AAPRZQ", "O.....AAZPZQ",
                                         "O.....PRC", "O.....PR.C", "O.....P.RC", "O.....PC",
                                         "O.....AAPC", "O.....AAP.C", "O.....PRQ.C"};
    automatic int lines = 0;

    // FP32 waits with an older IADD to the word that the update behind them re-reads
    foreach (data_patterns[i]) begin
      send_pattern(data_patterns[i], 1'b0, 4 + i, 800 + 4 * i);
    end
    flush();
    check_memory("gating, data re-read");
    clear_model();

    // tag stage waits behind an FP32 wait and on a conflict while tag words of its set land
    foreach (tag_patterns[i]) begin
      send_pattern(tag_patterns[i], 1'b1, 4 + i, 900 + 4 * i);
    end
    flush();
    check_memory("gating, tag re-read");
    clear_model();

    // Ways 0 to 2 of set 30 hold lines. With the bank's two evict credits in the egress, an
    // allocation fills way 3 and the miss behind it waits for a credit, long after that tag
    // write has landed. Capacity misses to the full set 29, spaced so that none of them waits at
    // the tag stage, take one to three credits.
    for (int flood = 1; flood <= 3; flood++) begin
      for (int way = 0; way < 3; way++) begin
        send(line_word(30, 1000 + 16 * flood, way, 0, way), way + 1, 4'd0);
      end
      for (int way = 0; way < 4; way++) begin
        send(line_word(29, 1000 + 16 * flood, 4 + way, 0, way), way + 1, 4'd0);
      end
      drain();
      egress_hold = 1'b1;
      for (int i = 0; i < flood; i++) begin
        send(line_word(29, 1000 + 16 * flood, 8 + i, 0, i), i + 1, 4'd0);
        repeat (6) idle();
      end
      repeat (20 + 7 * flood) @(posedge clk);
      send(line_word(30, 1000 + 16 * flood, 12, 0, 4), 7, 4'd0);
      send(line_word(30, 1000 + 16 * flood, 13, 0, 5), 8, 4'd0);
      repeat (60) @(posedge clk);
      egress_hold = 1'b0;
      drain();
      if (capacities != flood + 1) begin
        fail($sformatf("gating, victim wait: %0d capacity evictions, expected %0d", capacities, flood + 1));
      end
      flush();
      check_memory($sformatf("gating, victim wait behind %0d evictions", flood));
      clear_model();
    end

    // A flush over every set, where set s holds s % 5 lines with runs of dirty words, then
    // updates to a dirty and a clean word of every flushed line, each of which must miss.
    for (int set = 0; set < 32; set++) begin
      for (int line = 0; line < set % 5; line++) begin
        automatic int count = 1 + ((4 * set + line) * 7) % 16;
        lines++;
        for (int j = 0; j < count; j++) begin
          send(line_word(set, 1100, line, line % 2, (set + line + j) % 16), j + 1, 4'd0);
        end
      end
    end
    flush();
    if (misses != lines || flushes != lines) begin
      fail($sformatf("gating, flush walk: %0d misses and %0d flush evictions for %0d lines", misses, flushes, lines));
    end
    for (int set = 0; set < 32; set++) begin
      for (int line = 0; line < set % 5; line++) begin
        send(line_word(set, 1100, line, line % 2, (set + line) % 16), 3, 4'd0);
        send(line_word(set, 1100, line, line % 2, (set + line + 15) % 16), 5, 4'd0);
      end
    end
    flush();
    if (misses != 2 * lines || flushes != 2 * lines) begin
      fail($sformatf("gating, flush walk: %0d misses and %0d flush evictions for twice %0d lines", misses, flushes, lines));
    end
    check_memory("gating, flush walk");
  endtask

  // FP32 SUMS BY BITS
  // Each case is two FADD updates to word 0 of a line of its own, back to back, and the word
  // that the flush writes back must hold (+0 + first) + second exactly. The corner cases of
  // the unit's FP32 rules come from the generated file, followed by ties and sticky bits at
  // each normalize shift of one place or less, and a cancellation for every longer shift.
  task automatic test_fp();
    logic [31:0] corner_words [0:1023];
    logic [31:0] first [$];
    logic [31:0] second [$];
    logic [31:0] expected [$];
    logic [31:0] typed [$];
    automatic int checked = 0;

    corner_words[0] = 32'd0;
    $readmemh("tests/cases/fp32_corner_cases.hex", corner_words);
    if (corner_words[0] == 32'd0 || corner_words[0] > 255) begin
      fail("tests/cases/fp32_corner_cases.hex was not read");
    end
    for (int n = 0; n < int'(corner_words[0]); n++) begin
      first.push_back(corner_words[1 + 4 * n]);
      second.push_back(corner_words[2 + 4 * n]);
      expected.push_back(corner_words[4 + 4 * n]);
    end

    // ties and sticky bits: first, second, sum
    typed = '{32'h3F800001, 32'h3F800000, 32'h40000000,    // carry, tie to even, down
              32'h3F800003, 32'h3F800000, 32'h40000002,    // carry, tie to even, up
              32'hBF800001, 32'hBF800000, 32'hC0000000,
              32'h3F800001, 32'h3F800002, 32'h40000002,    // carry, above the tie
              32'h3F800000, 32'h33800000, 32'h3F800000,    // no shift, tie to even, down
              32'h3F800001, 32'h33800000, 32'h3F800002,    // no shift, tie to even, up
              32'hBF800000, 32'hB3800000, 32'hBF800000,
              32'h3F800000, 32'h33800001, 32'h3F800001,    // no shift, sticky above the tie
              32'h3F800000, 32'h33000001, 32'h3F800000,    // no shift, sticky below the tie
              32'h3F800000, 32'hB3C00000, 32'h3F7FFFFE,    // one place, tie to even, down
              32'h3F800000, 32'hB3400000, 32'h3F7FFFFF,    // one place, tie to even, up
              32'hBF800000, 32'h33C00000, 32'hBF7FFFFE,
              32'h3F800000, 32'hB3800001, 32'h3F7FFFFF,    // one place, sticky
              32'h7F7FFFFF, 32'h73000000, 32'h7F800000,    // tie at the largest value
              32'h7F800000, 32'h3F800000, 32'h7F800000,    // infinity in the running sum
              32'hFF800000, 32'h3F800000, 32'hFF800000,
              32'h7F800001, 32'h3F800000, 32'h7FC00000,    // NaN in the running sum
              32'h7FC00000, 32'h7F800000, 32'h7FC00000,
              32'h3F800000, 32'h7FBFFFFF, 32'h7FC00000};
    for (int n = 0; n < typed.size(); n += 3) begin
      first.push_back(typed[n]);
      second.push_back(typed[n + 1]);
      expected.push_back(typed[n + 2]);
    end

    // 1 - (1 + 2^-k) = -2^-k, and back with the signs exchanged
    for (int k = 1; k <= 23; k++) begin
      first.push_back(32'h3F800000);
      second.push_back({1'b1, 8'd127, 23'(1 << (23 - k))});
      expected.push_back({1'b1, 8'(127 - k), 23'd0});
      first.push_back(32'hBF800000);
      second.push_back({1'b0, 8'd127, 23'(1 << (23 - k))});
      expected.push_back({1'b0, 8'(127 - k), 23'd0});
    end

    // At most four lines a set between flushes, so no case is evicted early.
    for (int n = 0; n < first.size(); n++) begin
      automatic logic [27:0] addr = address(600 + n / 32, n % 32, 0);
      queue.push_back({4'd0, 4'd0, 2'd0, first[n], addr});
      queue.push_back({4'd0, 4'd0, 2'd0, second[n], addr});
      if (n % 128 == 127 || n == first.size() - 1) begin
        flush();
      end
    end
    for (int n = 0; n < first.size(); n++) begin
      automatic int key = int'(address(600 + n / 32, n % 32, 0));
      if (!word_bits.exists(key)) begin
        fail($sformatf("fp: case %0d (%h, %h) was not written back", n, first[n], second[n]));
      end else if (word_bits[key] !== expected[n]) begin
        fail($sformatf("fp: case %0d (+0 + %h) + %h gave %h, expected %h", n, first[n], second[n],
                       word_bits[key], expected[n]));
      end
      checked++;
    end
    $display("fp: %0d cases checked", checked);
    check_memory("fp");
  endtask

  // WALK START
  // A flush requested right behind a hit to a dirty line of set 0, which the walk reads first,
  // at each gap from the update to the request, so that the update is in each stage when the
  // request arrives. The walk must not read the line before the sum has landed.
  task automatic test_walk();
    for (int gap = 0; gap < 12; gap++) begin
      for (int tag = 0; tag < 2; tag++) begin
        send(address(tag, 0, gap), 3, 4'd0);
        drain();
        send(address(tag, 0, gap), gap + 1, 4'd0);
        flush_behind(gap);
      end
    end
    check_memory("walk");
  endtask

  // SUSTAINED WORKLOAD
  // Every line of the bank is allocated first, two ways of each set for IADD and two for FADD,
  // so that every update of the stream behind is a hit. No FADD goes to a word that one of the
  // four updates ahead of it adds to, because such an update waits for the older sum by design.
  // FADD operands are integers of 20 bits, so the partial sums stay exact.
  task automatic test_workload(input int count, input int margin);
    automatic logic [27:0] recent [$];
    automatic int          base_hits;
    automatic int          base_misses;
    automatic int          first_hits;
    automatic longint      first;
    automatic real         rate;

    // allocate every line
    for (int line = 0; line < 4; line++) begin
      for (int set = 0; set < 32; set++) begin
        send(line_word(set, 1200, line, line % 2, set % 16), line + 1, 4'd0);
      end
    end
    drain();
    if (misses != 128 || hits != 0 || sectors != 0) begin
      fail($sformatf("workload: %0d misses, %0d hits and %0d sectors to allocate 128 lines",
                     misses, hits, sectors));
    end

    // stream of hits
    base_hits = hits;
    base_misses = misses;
    for (int n = 0; n < count; n++) begin
      automatic logic [27:0] addr;
      automatic bit          repeated;
      do begin
        automatic int line = $urandom_range(3);
        addr = line_word($urandom_range(31), 1200, line, line % 2, $urandom_range(15));
        repeated = 1'b0;
        foreach (recent[i]) begin
          repeated |= (op_of(addr) == 2'd0 && recent[i] == addr);
        end
      end while (repeated);
      recent.push_back(addr);
      if (recent.size() > 4) begin
        void'(recent.pop_front());
      end
      send(addr, (op_of(addr) == 2'd0) ? $urandom_range(1 << 20) - (1 << 19) : int'($urandom), 4'd0);
    end

    // rate over the steady window
    while (hits - base_hits < margin) begin
      @(posedge clk);
    end
    first = cycle;
    first_hits = hits;
    while (hits - base_hits < count - margin) begin
      @(posedge clk);
    end
    rate = real'(hits - first_hits) / real'(cycle - first);
    $display("workload: %0d updates retired in %0d cycles", hits - first_hits, cycle - first);
    $display("FIGURE workload_updates_per_cycle %0.3f", rate);
    if (hits - first_hits != cycle - first) begin
      fail($sformatf("workload: %0.3f updates retired a cycle, expected 1", rate));
    end

    drain();
    if (hits - base_hits != count || misses != base_misses) begin
      fail($sformatf("workload: %0d hits and %0d misses for a stream of %0d hits",
                     hits - base_hits, misses - base_misses, count));
    end
    flush();
    check_memory("workload");
  endtask

  // SCAN SHIFT
  // Every clock gate is open in shift, while the link and scan inputs take random bits. A reset
  // follows, then checked traffic. Even rounds enter shift with a conflict held at the tag stage
  // for an eviction credit and a hit to a line of another set at the head of the buffer. The open
  // gate loads that hit into the tag stage against the held update's tags, so its line is
  // allocated a second time and two ways hit.
  task automatic shift_entry_held();
    send(address(40, 8, 1), 1, 4'd0);
    send(address(41, 9, 1), 1, 4'd0);
    send(address(42, 10, 1), 1, 4'd0);
    send(address(43, 11, 1), 1, 4'd0);
    drain();
    egress_hold = 1'b1;
    send(address(42, 10, 1), 2, 4'd1);
    send(address(43, 11, 1), 2, 4'd1);
    send(address(40, 8, 1), 2, 4'd1);
    send(address(41, 9, 1), 2, 4'd0);
    while (queue.size() != 0) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    if (hits + misses != sent - 2 || credit_due.size() != 2) begin
      fail("shift: the conflict is not held at the tag stage with the hit behind it");
    end
  endtask

  task automatic shift_entry_random();
    for (int n = 0; n < 200; n++) begin
      automatic logic [27:0] addr = address($urandom_range(5), $urandom_range(2), $urandom_range(15));
      send(addr, (op_of(addr) == 2'd0) ? $urandom_range(16) - 8 : int'($urandom), 4'd0);
    end
    while (queue.size() > 20) begin
      @(posedge clk);
    end
  endtask

  task automatic test_shift(input int rounds);
    gap_percent = 20;
    for (int round = 0; round < rounds; round++) begin
      automatic int length = $urandom_range(200, 500);

      // traffic, then the state that shift starts from
      test_random(200, "before shift");
      if (round % 2 == 0) begin
        shift_entry_held();
      end else begin
        shift_entry_random();
      end

      // shift
      for (int n = 0; n < length; n++) begin
        scan_en       <= 1'b1;
        scan_in       <= 2'($urandom);
        ctl_flush_req <= 1'($urandom);
        @(posedge clk);
      end
      $display("shift: round %0d, %0d cycles", round, length);

      // reset and checked traffic
      scan_en       <= 1'b0;
      scan_in       <= 2'b00;
      ctl_flush_req <= 1'b0;
      egress_hold   = 1'b0;
      reset_bank(8);
      wait_credits();
      test_random(200, "after shift");
    end
  endtask

  // MAIN
  initial begin
    string test;
    errors = 0;
    cycle = 0;
    gap_percent = 0;
    egress_delay_max = 4;
    egress_hold = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 2'b00;
    upd_valid = 1'b0;
    ctl_flush_req = 1'b0;
    evict_credit = 1'b0;
    clear_model();
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    wait_credits();
    case (test)
      "random": begin
        gap_percent = 20;
        egress_delay_max = 8;
        test_random(3000);
      end
      "stream": begin
        test_stream();
      end
      "directed": begin
        test_directed();
      end
      "reset": begin
        test_reset();
      end
      "gating": begin
        test_gating();
      end
      "fp": begin
        test_fp();
      end
      "walk": begin
        test_walk();
      end
      "workload": begin
        test_workload(5000, 200);
      end
      "shift": begin
        test_shift(4);
      end
      default: begin
        fail({"unknown test ", test});
      end
    endcase
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
