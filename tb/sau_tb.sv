module sau_tb;
  import sau_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCK
  // clk and rst_n start from their declared values, so that a random start of the bench's
  // variables gives no edge at time zero.
  real  period_ns;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // UNIT UNDER TEST
  logic         rst_n = 1'b1;
  logic         in_valid;
  logic [255:0] in_data;
  logic         in_ready;
  logic         rsp_valid;
  logic [63:0]  rsp_data;
  logic         rsp_ready;
  logic         wb_valid;
  logic [511:0] wb_data;
  logic [15:0]  wb_mask;
  logic [25:0]  wb_addr;
  logic [5:0]   wb_op;
  logic         wb_credit;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  sau_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data),
    .rsp_ready (rsp_ready),
    .wb_valid  (wb_valid),
    .wb_data   (wb_data),
    .wb_mask   (wb_mask),
    .wb_addr   (wb_addr),
    .wb_op     (wb_op),
    .wb_credit (wb_credit)
  );

  // RANDOM SOURCE
  // A bench-owned xorshift generator, so that a seed gives the same stimulus on every simulator.
  class random_source;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'd1;
      repeat (8) void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 64'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [31:0] word32();
      logic [63:0] value = next();
      return value[40:9];
    endfunction
  endclass

  // BENCH STATE
  localparam int RESET_SETTLE = 1;      // edges from rst_n low until the ports must be idle
  localparam int MAX_ERRORS = 20;

  sau_model     model;
  random_source rng;
  string        test_name;
  int           seed;
  longint       cycle = 0;
  longint       cycle_limit = 200000;
  int           errors = 0;
  longint       trace_from = -1;    // cycles whose port activity is printed
  longint       trace_to = -1;

  // input link
  logic [255:0] in_queue[$];
  logic [63:0]  lane_buffer[$];
  bit           in_taken = 1'b0;
  int           in_gap_percent = 0;
  bit           config_junk = 1'b0;
  bit           drive_in_reset = 1'b0;
  longint       beats_taken = 0;
  longint       updates_taken = 0;
  longint       stall_cycles = 0;

  // response link
  int           rsp_ready_percent = 100;
  bit           rsp_hold = 1'b0;
  bit           rsp_seen = 1'b0;
  bit           rsp_withdrawn = 1'b0;
  longint       withdrawals = 0;
  logic [63:0]  rsp_first = '0;
  longint       rsp_first_cycle = 0;
  longint       responses_taken = 0;
  logic [31:0]  counter_expect[logic [7:0]];
  logic [31:0]  counter_seen[logic [7:0]];   // values of the counter responses, by tag
  logic [7:0]   next_tag = 8'd0;

  // writeback link and atomic unit
  longint       credit_release[$];
  int           credit_delay_min = 1;
  int           credit_delay_max = 6;
  bit           credit_hold = 1'b0;
  longint       sectors_seen = 0;
  longint       first_sector_cycle = -1;
  bit           forbid_sectors = 1'b0;
  logic [25:0]  sector_log[$];     // addresses of the sectors seen, in order
  logic [31:0]  word_expect[logic [29:0]];

  // port events of a directed part, checked against an expected order
  typedef struct {
    bit           response;
    int           group;       // expected events of a lower group come first
    longint       cycle;
    logic [3:0]   kind;        // response kind
    logic [25:0]  line;
    logic [5:0]   op;
    logic [15:0]  mask;
    logic [511:0] data;
  } port_event_t;

  bit           part_open = 1'b0;
  port_event_t  part_seen[$];
  port_event_t  part_expect[$];
  longint       last_credit_cycle = -1;

  // reset
  int           reset_request = 0;
  int           reset_left = 0;
  longint       reset_fall = 0;
  longint       reset_rise = 64'h7FFF_FFFF_FFFF_FFFF;
  longint       resets_done = 0;

  // scan shift
  int           shift_left = 0;
  longint       shifts_done = 0;

  function automatic void error(string text);
    errors++;
    $display("[%0d] ERROR %s", cycle, text);
  endfunction

  // FIRST RESET
  // rst_n falls 100 ps after the start, before the first rising edge of clk, so that the
  // synchronizer's asynchronous clear acts from any start state of the unit.
  initial begin
    in_valid = 1'b0;
    in_data = '0;
    rsp_ready = 1'b0;
    wb_credit = 1'b0;
    #0.1;
    rst_n = 1'b0;
  end

  // PORT ACTIVITY
  // Every input is driven at the falling edge, and every output is read there, so a transfer
  // is known in the cycle before the rising edge that completes it.
  always @(negedge clk) begin
    cycle++;
    if (shift_left > 0) drive_shift();
    if (shift_left == 0) begin
      drive_reset();
      check_idle_in_reset();
      drive_input();
      watch_responses();
      watch_writeback();
      return_credits();
      if (rst_n) model.tick(in_valid && !in_ready);
    end
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("[%0d] trace rst_n %b in %b/%b rsp %b/%b %016h wb %b %07h %04h op %02h credit %b held %0d", cycle,
               rst_n, in_valid, in_ready, rsp_valid, rsp_ready, rsp_data, wb_valid, wb_addr, wb_mask, wb_op,
               wb_credit, credit_release.size());
    end
    if (errors + model.errors >= MAX_ERRORS) finish_run();
    if (cycle >= cycle_limit) begin
      error($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      finish_run();
    end
  end

  function automatic void drive_reset();
    if (reset_request > 0 && rst_n) begin
      rst_n = 1'b0;
      reset_left = reset_request;
      reset_request = 0;
      reset_fall = cycle;
      reset_rise = 64'h7FFF_FFFF_FFFF_FFFF;
      model.reset();
      credit_release.delete();
      counter_expect.delete();
      counter_seen.delete();
      rsp_seen = 1'b0;
      rsp_withdrawn = 1'b0;
      if (!drive_in_reset) begin
        in_queue.delete();
        in_valid = 1'b0;
        in_taken = 1'b0;
      end
    end else if (!rst_n && reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
        reset_rise = cycle;
        resets_done++;
      end
    end
  endfunction

  // Every input but rst_n is random while shifting, and no output is read. The last call leaves
  // shift, and rst_n falls at that same edge, since only a reset brings the unit back to function.
  function automatic void drive_shift();
    logic [63:0] bits = rng.next();
    shift_left--;
    if (shift_left > 0) begin
      scan_en = 1'b1;
      test_mode = 1'b1;
      scan_in = bits[47:32];
      in_valid = bits[8];
      in_data = {rng.next(), rng.next(), rng.next(), rng.next()};
      rsp_ready = bits[9];
      wb_credit = bits[10];
    end else begin
      scan_en = 1'b0;
      test_mode = 1'b0;
      scan_in = '0;
      in_valid = 1'b0;
      in_taken = 1'b0;
      rsp_ready = 1'b0;
      wb_credit = 1'b0;
      shifts_done++;
    end
  endfunction

  // reset_rise holds the largest longint while rst_n is low, so the bound is written without a
  // sum that would wrap.
  function automatic void check_idle_in_reset();
    if (cycle < reset_fall + longint'(RESET_SETTLE) || cycle - 1 > reset_rise) return;
    if (in_ready) error("in_ready high while the unit is in reset");
    if (rsp_valid) error("rsp_valid high while the unit is in reset");
    if (wb_valid) error("wb_valid high while the unit is in reset");
  endfunction

  function automatic void drive_input();
    if (in_taken) begin
      in_valid = 1'b0;
      in_taken = 1'b0;
    end
    if (!in_valid && in_queue.size() > 0 && (rst_n || drive_in_reset)) begin
      if (in_gap_percent == 0 || !rng.chance(in_gap_percent)) begin
        in_valid = 1'b1;
        in_data = in_queue.pop_front();
      end
    end
    if (rst_n && in_valid && !in_ready) stall_cycles++;
    if (in_valid && in_ready) begin
      in_taken = 1'b1;
      if (rst_n) begin
        model.take_beat(in_data, cycle);
        beats_taken++;
        for (int lane = 0; lane < 4; lane++) begin
          if (in_data[64*lane + 62 +: 2] != OP_CONFIG) updates_taken++;
        end
      end
    end
  endfunction

  function automatic void watch_responses();
    rsp_ready = rst_n && !rsp_hold && (rsp_ready_percent >= 100 || rng.chance(rsp_ready_percent));
    if (!rst_n) return;
    if (rsp_valid) begin
      if (!rsp_seen) begin
        rsp_seen = 1'b1;
        rsp_first = rsp_data;
        rsp_first_cycle = cycle;
        model.response_offered(credit_release.size() == 0);
        if (part_open) log_response(rsp_data[63:60]);
      end else if (rsp_data != rsp_first) begin
        error($sformatf("rsp_data changed from %016h to %016h while offered", rsp_first, rsp_data));
      end
      rsp_withdrawn = 1'b0;
      if (rsp_ready) begin
        model.response_taken(rsp_data, credit_release.size() == 0);
        responses_taken++;
        rsp_seen = 1'b0;
        if (rsp_data[63:60] == RSP_COUNTER) begin
          counter_seen[rsp_data[59:52]] = rsp_data[31:0];
          if (counter_expect.exists(rsp_data[59:52])) begin
            if (rsp_data[31:0] != counter_expect[rsp_data[59:52]]) begin
              error($sformatf("counter %0d (tag %02h) = %0d, expected %0d", rsp_data[34:32],
                              rsp_data[59:52], rsp_data[31:0], counter_expect[rsp_data[59:52]]));
            end
            counter_expect.delete(rsp_data[59:52]);
          end
        end
      end
    end else if (rsp_seen && !rsp_withdrawn) begin
      // The same response must come back, so the offer stays open. Only the first such
      // withdrawal is printed, and the rest are counted, so that the run goes on checking.
      rsp_withdrawn = 1'b1;
      withdrawals++;
      if (withdrawals == 1) error($sformatf("rsp_valid fell with response %016h not taken", rsp_first));
    end
  endfunction

  function automatic void watch_writeback();
    if (!wb_valid || !rst_n) return;
    if (credit_release.size() >= WB_CREDITS) begin
      error($sformatf("sector %07h sent with no credit: the atomic unit holds %0d", wb_addr,
                      credit_release.size()));
    end
    if (forbid_sectors) error($sformatf("sector %07h written back where none may be", wb_addr));
    credit_release.push_back(cycle + longint'(credit_delay_min) + longint'(rng.below(credit_delay_max - credit_delay_min + 1)));
    sectors_seen++;
    sector_log.push_back(wb_addr);
    if (sector_log.size() > 4096) void'(sector_log.pop_front());
    if (first_sector_cycle < 0) first_sector_cycle = cycle;
    void'(model.take_sector(wb_addr, wb_mask, wb_data, wb_op));
    if (part_open) log_sector();
    for (int w = 0; w < 16; w++) begin
      logic [29:0] address = {wb_addr, 4'(w)};
      if (wb_mask[w] && word_expect.exists(address)) begin
        if (wb_data[32*w +: 32] != word_expect[address]) begin
          error($sformatf("word %08h written back as %08h, expected %08h", address, wb_data[32*w +: 32],
                          word_expect[address]));
        end
        word_expect.delete(address);
      end
    end
  endfunction

  function automatic void return_credits();
    wb_credit = 1'b0;
    if (!rst_n || credit_hold || credit_release.size() == 0) return;
    if (credit_release[0] <= cycle) begin
      wb_credit = 1'b1;
      last_credit_cycle = cycle;
      void'(credit_release.pop_front());
    end
  endfunction

  // PART EVENTS
  function automatic void log_sector();
    port_event_t seen;
    seen.response = 1'b0;
    seen.group = 0;
    seen.cycle = cycle;
    seen.kind = 4'd0;
    seen.line = wb_addr;
    seen.op = wb_op;
    seen.mask = wb_mask;
    seen.data = wb_data;
    part_seen.push_back(seen);
  endfunction

  function automatic void log_response(logic [3:0] kind);
    port_event_t seen;
    seen.response = 1'b1;
    seen.group = 0;
    seen.cycle = cycle;
    seen.kind = kind;
    seen.line = '0;
    seen.op = '0;
    seen.mask = '0;
    seen.data = '0;
    part_seen.push_back(seen);
  endfunction

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d beats, %0d updates, %0d sectors, %0d responses, %0d resets, %0d scan shifts", test_name,
             beats_taken, updates_taken, sectors_seen, responses_taken, resets_done, shifts_done);
    if (withdrawals > 0) $display("rsp_valid fell %0d times with a response not taken", withdrawals);
    if (errors == 0 && model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d bench errors, %0d model errors)", errors, model.errors);
    end
    $finish;
  endfunction

  // TEST SEQUENCE
  // The tests and their helpers are methods of a class, because Verilator inlines a module's
  // tasks and functions at every call, which made the whole sequence one C++ function too large
  // to compile in parallel. A class method stays a function of its own.
  class test_sequence;

    // STIMULUS HELPERS
    task step(int cycles = 1);
      repeat (cycles) @(posedge clk);
    endtask

    function void push_lane(logic [63:0] lane);
      lane_buffer.push_back(lane);
      if (lane_buffer.size() == 4) end_beat();
    endfunction

    // NOP lanes fill the rest of the beat
    function void end_beat();
      logic [255:0] beat;
      if (lane_buffer.size() == 0) return;
      while (lane_buffer.size() < 4) lane_buffer.push_back(config_lane(CFG_NOP, 8'd0, 18'd0, 32'd0));
      for (int lane = 0; lane < 4; lane++) beat[64*lane +: 64] = lane_buffer[lane];
      lane_buffer.delete();
      in_queue.push_back(beat);
    endfunction

    function void update(logic [1:0] op, logic [29:0] address, logic [31:0] operand);
      push_lane(update_lane(op, address, operand));
    endfunction

    function logic [7:0] take_tag();
      next_tag++;
      return next_tag;
    endfunction

    // Bits of a packet that its kind does not use, random when config_junk is set.
    function logic [49:0] junk(int arg_bits, int data_bits);
      logic [17:0] arg = 18'd0;
      logic [31:0] data = 32'd0;
      if (config_junk) begin
        arg = 18'(rng.below(1 << 18)) & ~18'((1 << arg_bits) - 1);
        data = rng.word32() & ~32'((64'd1 << data_bits) - 1);
      end
      return {arg, data};
    endfunction

    function void flush_lane(bit fence);
      logic [49:0] unused = junk(0, 0);
      push_lane(config_lane(fence ? CFG_FENCE : CFG_FLUSH, take_tag(), unused[49:32], unused[31:0]));
    endfunction

    function void region_write(int region, logic [3:0] code);
      logic [49:0] unused = junk(2, 4);
      push_lane(config_lane(CFG_REGION_WRITE, take_tag(), unused[49:32] | 18'(region), unused[31:0] | 32'(code)));
    endfunction

    function void counter_read(int index, longint expect_value = -1);
      logic [7:0]  tag = take_tag();
      logic [49:0] unused = junk(3, 0);
      push_lane(config_lane(CFG_COUNTER_READ, tag, unused[49:32] | 18'(index), unused[31:0]));
      if (expect_value >= 0) counter_expect[tag] = 32'(expect_value);
    endfunction

    function void counter_clear(int index, bit all = 1'b0);
      logic [49:0] unused = junk(4, 0);
      push_lane(config_lane(CFG_COUNTER_CLEAR, take_tag(), unused[49:32] | {14'd0, all, 3'(index)}, unused[31:0]));
    endfunction

    // Waits until every queued beat is taken and every response has come back.
    task drain(int limit = 20000);
      longint start = cycle;
      end_beat();
      while (in_queue.size() > 0 || in_valid || model.responses.size() > 0) begin
        if (cycle - start > longint'(limit)) begin
          error($sformatf("drain: not done after %0d cycles (%0d beats queued, %0d responses due)", limit,
                          in_queue.size(), model.responses.size()));
          finish_run();
        end
        step();
      end
      step(2);
    endtask

    task fence(bit fence_kind = 1'b1);
      end_beat();
      flush_lane(fence_kind);
      drain();
      if (model.pending_updates() != 0) error($sformatf("%0d updates pending after a fence", model.pending_updates()));
    endtask

    // A quiet point: FENCE, then every counter read with nothing in between, so that hits and
    // misses sum to the updates and the evictions to the sectors.
    task fence_and_read_counters(longint expect_hits = -1, longint expect_misses = -1,
                                           longint expect_capacity = -1, longint expect_conflict = -1,
                                           longint expect_flush = -1);
      end_beat();
      flush_lane(1'b1);
      counter_read(CNT_ACCEPTED);
      counter_read(CNT_HITS, expect_hits);
      counter_read(CNT_MISSES, expect_misses);
      counter_read(CNT_CAPACITY, expect_capacity);
      counter_read(CNT_CONFLICT, expect_conflict);
      counter_read(CNT_FLUSH, expect_flush);
      counter_read(CNT_SECTORS);
      counter_read(CNT_STALLS);
      drain();
      if (model.pending_updates() != 0) error($sformatf("%0d updates pending after a fence", model.pending_updates()));
    endtask

    // Clears every counter at a quiet point, with the input idle around it.
    task quiet_clear();
      end_beat();
      flush_lane(1'b1);
      counter_clear(0, 1'b1);
      drain();
      step(4);
    endtask

    // The access beat is queued while rst_n is low, so that it is offered in the first cycle
    // after the reset ends.
    function void first_access();
      for (int bank = 0; bank < 4; bank++) update(OP_IADD, address_of(bank, 1, 1900, bank), 32'(bank + 1));
      end_beat();
    endfunction

    task reset_unit(int cycles, bit access = 1'b1);
      end_beat();
      reset_request = cycles;
      while (rst_n) step();
      if (access) first_access();
      while (!rst_n) step();
    endtask

    // The shift starts from whatever the traffic left in flight and ends with a reset of the
    // minimum length, with the access beat queued for the first cycle after it.
    task scan_shift(int cycles);
      end_beat();
      reset_request = 8;
      shift_left = cycles + 1;
      while (shift_left > 0) step();
      first_access();
      while (!rst_n) step();
    endtask

    // Steps until the falling edge before the given one has passed, so that a knob set now acts
    // at that edge.
    task run_until(longint target);
      while (cycle < target - 1) step();
    endtask

    function void note(string text);
      $display("[%0d] %s", cycle, text);
    endfunction

    // ADDRESSES AND OPERANDS
    function logic [29:0] address_of(int bank, int set, int tag, int word);
      return word_address(bank, set, tag, word);
    endfunction

    // Normal FP32 operands in a narrow range, so that no update of a random stream vanishes
    // in a partial sum.
    function logic [31:0] fp_operand();
      logic [31:0] bits = rng.word32();
      return {bits[31], 8'(124 + rng.below(8)), bits[22:0]};
    endfunction

    function logic [31:0] int_operand();
      logic [31:0] value = rng.word32();
      return (value == 0) ? 32'd1 : value;
    endfunction

    function logic [31:0] operand_for(logic [1:0] op);
      if (op == OP_FADD) return fp_operand();
      if (op == OP_COUNT) return rng.word32();
      return int_operand();
    endfunction

    function logic [1:0] int_op();
      return rng.chance(60) ? OP_IADD : OP_COUNT;
    endfunction

    // Updates taken per cycle over the beats taken between two marks.
    task measure_rate(longint from_beat, longint to_beat, output real rate);
      longint start_cycle;
      longint start_updates;
      while (beats_taken < from_beat) step();
      start_cycle = cycle;
      start_updates = updates_taken;
      while (beats_taken < to_beat) step();
      rate = real'(updates_taken - start_updates) / real'(cycle - start_cycle);
    endtask

    // Figures are printed rounded down, so that a rate just short of a goal never reads as met.
    function string two_places(real value);
      longint hundredths = longint'($floor(value * 100.0));
      return $sformatf("%0d.%02d", hundredths / 100, hundredths % 100);
    endfunction

    typedef struct {
      int         bank;
      int         set;
      int         tag;
      logic [1:0] op;
    } line_t;

    // TEST: WORKLOAD
    // Bank-balanced stream over 128 lines per bank, four to a set, so that after the warm-up
    // every update hits and no line is evicted before the final fence.
    task test_workload();
      line_t lines[4][$];
      int    order[4];
      real   rate;
      longint stream_start;

      note("workload: sustained bank-balanced stream that hits (DR1 throughput, power activity)");
      for (int region = 0; region < 4; region++) region_write(region, 4'(3 * region + 1));
      for (int bank = 0; bank < 4; bank++) begin
        for (int set = 0; set < 32; set++) begin
          for (int way = 0; way < 4; way++) begin
            line_t line;
            line.bank = bank;
            line.set = set;
            line.tag = (rng.below(1 << 17) << 2) | way;
            line.op = rng.chance(50) ? OP_FADD : OP_IADD;
            lines[bank].push_back(line);
          end
        end
      end
      end_beat();
      quiet_clear();

      // warm-up
      for (int index = 0; index < 128; index++) begin
        for (int bank = 0; bank < 4; bank++) begin
          line_t line = lines[bank][index];
          update(line.op, address_of(bank, line.set, line.tag, rng.below(16)), operand_for(line.op));
        end
      end

      // stream
      stream_start = beats_taken + longint'(in_queue.size());
      for (int beat = 0; beat < 3000; beat++) begin
        for (int i = 0; i < 4; i++) order[i] = i;
        for (int i = 3; i > 0; i--) begin
          int j = rng.below(i + 1);
          int swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
        for (int lane = 0; lane < 4; lane++) begin
          line_t      line = lines[order[lane]][rng.below(128)];
          logic [1:0] op = (line.op == OP_FADD) ? OP_FADD : int_op();
          update(op, address_of(line.bank, line.set, line.tag, rng.below(16)), operand_for(op));
        end
      end
      measure_rate(stream_start + 300, stream_start + 2700, rate);
      $display("FIGURE updates_per_cycle %s", two_places(rate));
      drain();
      fence_and_read_counters(12000, 512, 0, 0, 512);
    endtask

    // TEST: INTEGER AND COUNT
    task test_int_count();
      real    rate;
      longint start;

      note("int_count: alternating IADD and COUNT to one word per bank (issue case 3)");
      quiet_clear();
      forbid_sectors = 1'b1;
      start = beats_taken + longint'(in_queue.size());
      for (int beat = 0; beat < 600; beat++) begin
        for (int bank = 0; bank < 4; bank++) begin
          logic [1:0] op = beat[0] ? OP_COUNT : OP_IADD;
          update(op, address_of(bank, 7, 100 + bank, 5), operand_for(op));
        end
      end
      measure_rate(start + 100, start + 500, rate);
      $display("int_count: four banks, %0.2f updates per cycle", rate);
      if (rate < 3.95) error($sformatf("IADD and COUNT to one word per bank ran at %0.2f updates per cycle, not 4", rate));
      drain();
      if (sectors_seen != 0) error("a sector was written back before the flush");
      forbid_sectors = 1'b0;
      fence_and_read_counters(2396, 4, 0, 0, 4);

      note("int_count: alternating IADD and COUNT, all four lanes to one word of bank 2");
      quiet_clear();
      forbid_sectors = 1'b1;
      start = beats_taken + longint'(in_queue.size());
      for (int index = 0; index < 1200; index++) begin
        logic [1:0] op = index[0] ? OP_COUNT : OP_IADD;
        update(op, address_of(2, 19, 77, 11), operand_for(op));
      end
      measure_rate(start + 40, start + 280, rate);
      $display("int_count: one bank, %0.2f updates per cycle", rate);
      if (rate < 0.98) error($sformatf("IADD and COUNT to one word ran at %0.2f updates per cycle in one bank, not 1", rate));
      drain();
      forbid_sectors = 1'b0;
      fence_and_read_counters(1199, 1, 0, 0, 1);

      note("int_count: COUNT then IADD across words of one line and across beats");
      quiet_clear();
      forbid_sectors = 1'b1;
      for (int index = 0; index < 400; index++) begin
        logic [1:0] op = (rng.below(3) == 0) ? OP_IADD : OP_COUNT;
        update(op, address_of(1, 3, 9, rng.below(3)), operand_for(op));
        if (rng.chance(10)) end_beat();
      end
      drain();
      forbid_sectors = 1'b0;
      fence_and_read_counters(399, 1, 0, 0, 1);
    endtask

    // TEST: GATED MACRO CLOCKS
    // Each register-file clock runs only in cycles that use its port, so these cases put a data
    // re-read, a tag re-read, or a walker read or clear, at the edge where a missed clock loses
    // an update. A pattern sends one beat per letter, with the same update in every lane for its
    // own bank, and a dot is an empty beat. The lines of a pattern share one set.
    typedef struct {
      logic [1:0] op;
      int         line;
      int         word;
    } letter_t;

    // Letters of the FP32 wait patterns: A and B are FADD to two words of line 0, X and Y are IADD
    // to two words of line 1, each pair in two different data macros.
    function letter_t wait_letter(byte letter);
      letter_t item;
      case (letter)
        "A": item = '{OP_FADD, 0, 3};
        "B": item = '{OP_FADD, 0, 10};
        "X": item = '{OP_IADD, 1, 6};
        "Y": item = '{OP_IADD, 1, 13};
        default: error($sformatf("no update for letter %s", letter));
      endcase
      return item;
    endfunction

    // Letters of the tag wait patterns: O, P, R and Q are FADD to four words of line 0, C is an
    // IADD to line 0 and so a conflict, A is FADD to line 1 and Z an IADD to line 2.
    function letter_t tag_letter(byte letter);
      letter_t item;
      case (letter)
        "O": item = '{OP_FADD, 0, 0};
        "P": item = '{OP_FADD, 0, 5};
        "R": item = '{OP_FADD, 0, 9};
        "Q": item = '{OP_FADD, 0, 14};
        "C": item = '{OP_IADD, 0, 12};
        "A": item = '{OP_FADD, 1, 2};
        "Z": item = '{OP_IADD, 2, 7};
        default: error($sformatf("no update for letter %s", letter));
      endcase
      return item;
    endfunction

    // Event counts of the patterns sent since the last quiet point.
    longint pattern_hits;
    longint pattern_misses;
    longint pattern_conflicts;
    longint pattern_lines;

    // Queues the pattern and sets the expected value of every word it writes. A conflict closes
    // the line's words, so a pattern must not write one word under two ops.
    task run_pattern(string pattern, bit tag_kind, int set, int first_tag);
      logic [1:0]  line_op[4][3];
      bit          line_live[4][3];
      logic [31:0] partial[logic [29:0]];
      logic [1:0]  word_op[logic [29:0]];

      foreach (line_live[bank, line]) line_live[bank][line] = 1'b0;
      end_beat();
      for (int i = 0; i < pattern.len(); i++) begin
        letter_t item;
        if (pattern[i] == ".") begin
          in_queue.push_back({4{config_lane(CFG_NOP, 8'd0, 18'd0, 32'd0)}});
          continue;
        end
        item = tag_kind ? tag_letter(pattern[i]) : wait_letter(pattern[i]);
        for (int bank = 0; bank < 4; bank++) begin
          logic [29:0] address = address_of(bank, set, first_tag + item.line, item.word);
          logic [31:0] operand = operand_for(item.op);
          if (!line_live[bank][item.line]) begin
            pattern_misses++;
            pattern_lines++;
          end else if (line_op[bank][item.line] != item.op) begin
            pattern_misses++;
            pattern_conflicts++;
          end else begin
            pattern_hits++;
          end
          line_live[bank][item.line] = 1'b1;
          line_op[bank][item.line] = item.op;
          if (word_op.exists(address) && word_op[address] != item.op) begin
            error($sformatf("pattern %s writes word %08h under two ops", pattern, address));
          end
          if (!partial.exists(address)) partial[address] = 32'd0;
          partial[address] = combine(item.op, partial[address], operand);
          word_op[address] = item.op;
          push_lane(update_lane(item.op, address, operand));
        end
      end
      end_beat();
      foreach (partial[address]) word_expect[address] = partial[address];
    endtask

    task run_patterns(string patterns[$], bit tag_kind, int first_set, int first_tag);
      pattern_hits = 0;
      pattern_misses = 0;
      pattern_conflicts = 0;
      pattern_lines = 0;
      quiet_clear();
      foreach (patterns[i]) begin
        run_pattern(patterns[i], tag_kind, first_set + i, first_tag + 4 * i);
        in_queue.push_back({4{config_lane(CFG_NOP, 8'd0, 18'd0, 32'd0)}});
        in_queue.push_back({4{config_lane(CFG_NOP, 8'd0, 18'd0, 32'd0)}});
        drain();
        step(12);
      end
      fence();
      if (word_expect.size() != 0) error($sformatf("gated: %0d pattern words never written back", word_expect.size()));
      word_expect.delete();
      fence_and_read_counters(pattern_hits, pattern_misses, 0, pattern_conflicts, pattern_lines);
    endtask

    // The FADD pair waits at the operand stage for two edges. The IADD behind it reads its row
    // again at both, while the older IADD to the same word writes one or two edges into the wait
    // and leaves the forward window before the waiting update moves on.
    task gated_data_wait();
      string patterns[$] = '{"X.AAX", "X..AAX", "XAAX", "X...AAX", "X.AAXY", "X..AAXY", "X.AAXX",
                             "X..AAXX", "XX.AAX", "X.AABX", "X.AAAX", "Y.X.AAX", "X.A.AX", "X.AAYX"};
      note("gated: FP32 waits with an older IADD landing at the wait edges, read by the update behind (DR4, DR11)");
      run_patterns(patterns, 1'b0, 4, 3200);
    endtask

    // The update at the tag stage waits while older tag words of its set land: behind an FP32
    // wait of the operand stage, and as a conflict that waits for older updates to its line.
    // Without a read at every wait edge its tags lose a dirty bit or a line.
    task gated_tag_wait();
      string patterns[$] = '{"O.....AAPZQ", "O.....AAP.Q", "O.....AAPRZQ", "O.....AAPQ", "O.....AAZPZQ",
                             "O.....PRC", "O.....PR.C", "O.....P.RC", "O.....PC", "O.....AAPC",
                             "O.....AAP.C", "O.....PRQ.C"};
      note("gated: tag stage waits behind an FP32 wait and on a conflict while older tag words of its set land (DR11, R2.1)");
      run_patterns(patterns, 1'b1, 8, 3300);
    endtask

    // Set 30 holds lines in ways 0 to 2. With every evict credit of the bank held, an allocation
    // fills way 3 and the miss right behind it waits for a credit well after that tag write has
    // landed, so tags read before the wait still show way 3 invalid. The credits are taken by
    // capacity misses to the full set 29, spaced so that none of them waits at the tag stage, and
    // their number is set around the six sectors that fill the atomic unit's credits and the
    // bank's two egress entries.
    task gated_victim_wait(int bank, int flood);
      quiet_clear();
      for (int way = 0; way < 3; way++) update(OP_IADD, address_of(bank, 30, 3400 + way, way), int_operand());
      for (int way = 0; way < 4; way++) update(OP_IADD, address_of(bank, 29, 3410 + way, way), int_operand());
      end_beat();
      drain();
      step(20);
      credit_hold = 1'b1;
      for (int i = 0; i < flood; i++) begin
        update(OP_IADD, address_of(bank, 29, 3420 + i, i), int_operand());
        end_beat();
        repeat (6) in_queue.push_back({4{config_lane(CFG_NOP, 8'd0, 18'd0, 32'd0)}});
      end
      drain();
      step(20);
      update(OP_IADD, address_of(bank, 30, 3403, 4), int_operand());
      update(OP_IADD, address_of(bank, 30, 3404, 5), int_operand());
      end_beat();
      drain();
      step(60);
      credit_hold = 1'b0;
      fence_and_read_counters(0, 9 + flood, 1 + flood, 0, 8);
    endtask

    // Every bank's set s holds s % 5 lines in the lowest ways, each with its own run of dirty words
    // over the eight data macros, and the rest of the set is invalid. After the FLUSH every line
    // takes updates again, to a word that was dirty and one that was not, and each must miss and
    // start from zero.
    task gated_flush_walk();
      longint lines = 0;
      longint updates = 0;

      note("gated: flush walk over every set and way, then updates to the flushed lines (DR11)");
      quiet_clear();
      for (int set = 0; set < 32; set++) begin
        for (int line = 0; line < set % 5; line++) begin
          int         count = 1 + ((4 * set + line) * 7) % 16;
          logic [1:0] op = line[0] ? OP_FADD : OP_IADD;
          lines += 4;
          for (int j = 0; j < count; j++) begin
            for (int bank = 0; bank < 4; bank++) begin
              logic [29:0] address = address_of(bank, set, 3500 + line, (set + line + j) % 16);
              logic [31:0] operand = operand_for(op);
              word_expect[address] = operand;
              update(op, address, operand);
              updates++;
            end
          end
        end
      end
      flush_lane(1'b0);
      drain();
      if (word_expect.size() != 0) error($sformatf("gated: %0d words not written back by the flush", word_expect.size()));
      word_expect.delete();

      for (int set = 0; set < 32; set++) begin
        for (int line = 0; line < set % 5; line++) begin
          logic [1:0] op = line[0] ? OP_FADD : OP_IADD;
          for (int bank = 0; bank < 4; bank++) begin
            logic [29:0] dirty_word = address_of(bank, set, 3500 + line, (set + line) % 16);
            logic [29:0] clean_word = address_of(bank, set, 3500 + line, (set + line + 15) % 16);
            logic [31:0] first_operand = operand_for(op);
            logic [31:0] second_operand = operand_for(op);
            word_expect[dirty_word] = first_operand;
            update(op, dirty_word, first_operand);
            word_expect[clean_word] = second_operand;
            update(op, clean_word, second_operand);
            updates += 2;
          end
        end
      end
      fence();
      if (word_expect.size() != 0) error($sformatf("gated: %0d words not written back after the flush", word_expect.size()));
      word_expect.delete();
      fence_and_read_counters(updates - 2 * lines, 2 * lines, 0, 0, 2 * lines);
    endtask

    // TEST: FP32
    task fp_chain(string pattern, int repeats);
      logic [29:0] words[5];
      words[0] = address_of(0, 4, 21, 3);   // A
      words[1] = address_of(0, 4, 21, 9);   // B, same line
      words[2] = address_of(0, 4, 22, 3);   // C, same set, another line
      words[3] = address_of(0, 9, 23, 0);   // D, integer line
      words[4] = address_of(0, 11, 24, 15); // E, FP line of another set
      for (int r = 0; r < repeats; r++) begin
        for (int i = 0; i < pattern.len(); i++) begin
          int index = int'(pattern[i]) - 65;
          logic [1:0] op = (index == 3) ? OP_IADD : OP_FADD;
          update(op, words[index], operand_for(op));
        end
      end
      end_beat();
    endtask

    logic [31:0] fp_cases[0:4*256];

    task test_fp();
      int          count;
      real         rate;
      longint      start;

      gated_data_wait();

      note("fp: FP32 chains to one word interleaved with a second word (DR4)");
      quiet_clear();
      start = beats_taken + longint'(in_queue.size());
      fp_chain("AAAA", 60);
      measure_rate(start + 5, start + 55, rate);
      $display("fp: back-to-back FP32 to one word, %0.2f updates per cycle", rate);
      if (rate < 0.33) error($sformatf("FP32 chain to one word ran at %0.2f updates per cycle, below one in three", rate));
      fp_chain("ABAB", 30);
      fp_chain("AAB", 30);
      fp_chain("ABBA", 30);
      fp_chain("ACAC", 30);
      fp_chain("AADA", 30);
      fp_chain("ADAD", 30);
      fp_chain("ABCE", 30);
      fp_chain("AEAE", 30);
      fp_chain("AAAE", 30);
      for (int i = 0; i < 400; i++) begin
        fp_chain(rng.chance(50) ? "A" : (rng.chance(50) ? "B" : (rng.chance(50) ? "C" : "D")), 1);
        if (rng.chance(20)) in_queue.push_back({4{config_lane(CFG_NOP, 8'd0, 18'd0, 32'd0)}});
      end
      fence();

      note("fp: directed FP32 corner cases, back to back in one bank and spread out");
      $readmemh("tests/cases/fp32_corner_cases.hex", fp_cases);
      count = int'(fp_cases[0]);
      if (count <= 0 || count > 256) begin
        error("fp: tests/cases/fp32_corner_cases.hex was not read");
        return;
      end
      for (int pass = 0; pass < 2; pass++) begin
        for (int i = 0; i < count; i++) begin
          logic [29:0] address = address_of(i % 4, 2 + i / 64, 40 + pass, (i / 4) % 16);
          word_expect[address] = fp_cases[4 + 4*i];
          if (pass == 0) begin
            update(OP_FADD, address, fp_cases[1 + 4*i]);
            update(OP_FADD, address, fp_cases[2 + 4*i]);
          end
        end
        if (pass == 1) begin
          for (int i = 0; i < count; i++) update(OP_FADD, address_of(i % 4, 2 + i / 64, 41, (i / 4) % 16), fp_cases[1 + 4*i]);
          for (int i = 0; i < count; i++) update(OP_FADD, address_of(i % 4, 2 + i / 64, 41, (i / 4) % 16), fp_cases[2 + 4*i]);
        end
        fence();
        if (word_expect.size() != 0) error($sformatf("fp: %0d corner-case words never written back", word_expect.size()));
        word_expect.delete();
      end
      $display("fp: %0d corner cases checked twice", count);
      fence_and_read_counters();

      note("fp: random FP32 pairs to one word each, most of them cancelling to every depth");
      random_pairs(2048, 1'b0);
      random_pairs(1024, 1'b1);
      fence_and_read_counters();
    endtask

    // CANCELLING FP32 PAIRS
    // Two operands of opposite sign whose exact sum is r units in the last place of the smaller
    // exponent, with r drawn from [2^k, 2^(k+1)). With equal exponents k runs to 22, and with
    // exponents one apart to 24, so the sum's leading one lands at every position of the
    // adder's normalize shift.
    function void cancelling_pair(output logic [31:0] first_operand, output logic [31:0] second_operand);
      int          exponent = 40 + rng.below(160);
      bit          sign = rng.chance(50);
      bit          apart = rng.chance(55);
      int          depth = apart ? rng.below(25) : rng.below(23);
      int          low = 1 << depth;
      int          r = low + rng.below((apart && depth == 24) ? (1 << 23) - 1 : low);
      int          larger_significand;
      int          smaller_significand;
      logic [31:0] larger;
      logic [31:0] smaller;
      if (!apart) begin
        larger_significand = (1 << 23) + r + rng.below((1 << 24) - (1 << 23) - r);
        smaller_significand = larger_significand - r;
        larger = {sign, 8'(exponent), 23'(larger_significand)};
        smaller = {!sign, 8'(exponent), 23'(smaller_significand)};
      end else begin
        // 2 * larger - smaller = r, with both significands in [2^23, 2^24)
        int lowest = (1 << 23);
        int highest = ((1 << 24) - 1 + r) / 2;
        if ((1 << 23) + r > 2 * lowest) lowest = ((1 << 23) + r + 1) / 2;
        if (highest > (1 << 24) - 1) highest = (1 << 24) - 1;
        larger_significand = lowest + rng.below(highest - lowest + 1);
        smaller_significand = 2 * larger_significand - r;
        larger = {sign, 8'(exponent), 23'(larger_significand)};
        smaller = {!sign, 8'(exponent - 1), 23'(smaller_significand)};
      end
      if (rng.chance(50)) begin
        first_operand = larger;
        second_operand = smaller;
      end else begin
        first_operand = smaller;
        second_operand = larger;
      end
    endfunction

    // Any signs, exponents over the whole normal range and mostly close together.
    function void general_pair(output logic [31:0] first_operand, output logic [31:0] second_operand);
      int exponent = 1 + rng.below(254);
      int other = rng.chance(70) ? exponent - 3 + rng.below(7) : 1 + rng.below(254);
      if (other < 1) other = 1;
      if (other > 254) other = 254;
      first_operand = {rng.chance(50) ? 1'b1 : 1'b0, 8'(exponent), 23'(rng.below(1 << 23))};
      second_operand = {rng.chance(50) ? 1'b1 : 1'b0, 8'(other), 23'(rng.below(1 << 23))};
    endfunction

    // Each pair goes to a word of its own, 16 words a line and one line a set in each bank, so
    // that no line is evicted before the fence and every sum is checked exactly. Either every
    // first operand goes ahead of every second one, or each pair goes back to back, so that the
    // second update waits for the first in the FP32 adder.
    task random_pairs(int pairs, bit back_to_back);
      logic [31:0] first_operands[$];
      logic [31:0] second_operands[$];
      logic [29:0] words[$];
      int          drop_count[-1:24];
      int          missing = 0;
      string       text = "";
      string       order = back_to_back ? " back to back" : "";

      foreach (drop_count[d]) drop_count[d] = 0;
      for (int p = 0; p < pairs; p++) begin
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] sum;
        int          line = p / 64;
        if (rng.chance(80)) cancelling_pair(a, b);
        else general_pair(a, b);
        first_operands.push_back(a);
        second_operands.push_back(b);
        words.push_back(address_of(p % 4, line % 32, 3000 + 2 * int'(back_to_back) + line / 32, (p / 4) % 16));
        sum = combine(OP_FADD, combine(OP_FADD, 32'd0, a), b);
        word_expect[words[p]] = sum;
        if (sum[30:23] != 8'd0 && sum[30:23] != 8'hFF) begin
          int exponent = (a[30:0] > b[30:0]) ? int'(a[30:23]) : int'(b[30:23]);
          int drop = exponent - int'(sum[30:23]);
          if (drop >= -1 && drop <= 24) drop_count[drop]++;
        end
      end
      if (back_to_back) begin
        for (int p = 0; p < pairs; p++) begin
          update(OP_FADD, words[p], first_operands[p]);
          update(OP_FADD, words[p], second_operands[p]);
        end
      end else begin
        for (int p = 0; p < pairs; p++) update(OP_FADD, words[p], first_operands[p]);
        for (int p = 0; p < pairs; p++) update(OP_FADD, words[p], second_operands[p]);
      end
      fence();
      if (word_expect.size() != 0) error($sformatf("fp: %0d pair words never written back", word_expect.size()));
      word_expect.delete();

      // exponent drop of the sum below the larger operand, -1 for a carry out
      foreach (drop_count[d]) begin
        text = {text, $sformatf(" %0d", drop_count[d])};
        if (drop_count[d] == 0) missing++;
      end
      $display("fp: %0d pairs%s, sums by exponent drop -1 to 24:%s", pairs, order, text);
      if (missing > 0) error($sformatf("fp: %0d exponent drops from -1 to 24 never reached by the pairs", missing));
    endtask

    // TEST: EVICTIONS
    task fill_set(int bank, int set, int first_tag, logic [1:0] op);
      for (int way = 0; way < 4; way++) update(op, address_of(bank, set, first_tag + way, way), operand_for(op));
      end_beat();
    endtask

    // Pseudo-LRU state of one set, as the victim choice rule defines it: each node points away
    // from the way last accessed below it.
    typedef struct {
      bit pair;    // 0 replaces ways 0 and 1 next, 1 ways 2 and 3
      bit left;    // 0 replaces way 0, 1 way 1
      bit right;   // 0 replaces way 2, 1 way 3
    } lru_t;

    function void lru_access(ref lru_t lru, input int way);
      if (way < 2) begin
        lru.pair = 1'b1;
        lru.left = (way == 0);
      end else begin
        lru.pair = 1'b0;
        lru.right = (way == 2);
      end
    endfunction

    function int lru_victim(lru_t lru);
      if (lru.pair == 1'b0) return lru.left ? 1 : 0;
      return lru.right ? 3 : 2;
    endfunction

    // Quiet accesses to one set, each after the last has written, so that no way is excluded
    // and every capacity victim follows from the pseudo-LRU bits alone.
    task victim_sequence(int bank, int set, int steps);
      lru_t lru;
      int   way_tag[4];
      int   new_tag = 2400;

      quiet_clear();
      for (int way = 0; way < 4; way++) begin
        way_tag[way] = new_tag++;
        update(OP_IADD, address_of(bank, set, way_tag[way], way), int_operand());
        end_beat();
        step(25);
        lru_access(lru, way);
      end
      for (int index = 0; index < steps; index++) begin
        if (rng.chance(50)) begin
          int way = rng.below(4);
          update(OP_IADD, address_of(bank, set, way_tag[way], rng.below(16)), int_operand());
          end_beat();
          step(25);
          lru_access(lru, way);
        end else begin
          int          way = lru_victim(lru);
          logic [25:0] victim = {address_of(bank, set, way_tag[way], 0)}[29:4];
          longint      seen = sectors_seen;
          way_tag[way] = new_tag++;
          update(OP_IADD, address_of(bank, set, way_tag[way], rng.below(16)), int_operand());
          end_beat();
          step(25);
          if (sectors_seen != seen + 1 || sector_log[sector_log.size() - 1] != victim) begin
            error($sformatf("bank %0d set %0d: a miss evicted %07h (%0d sectors), expected way %0d, line %07h",
                            bank, set, sector_log[sector_log.size() - 1], sectors_seen - seen, way, victim));
          end
          lru_access(lru, way);
        end
      end
      fence_and_read_counters();
    endtask

    task test_evict();
      gated_tag_wait();
      note("gated: a miss waits for an evict credit after the allocation ahead of it filled the last invalid way (DR11)");
      for (int bank = 0; bank < 4; bank++) begin
        for (int flood = 5; flood <= 7; flood++) gated_victim_wait(bank, flood);
      end

      note("evict: capacity misses, eight lines cycling through one set of each bank");
      quiet_clear();
      for (int i = 0; i < 600; i++) begin
        int         bank = rng.below(4);
        int         tag = 200 + rng.below(8);
        logic [1:0] op = tag[0] ? OP_FADD : int_op();
        update(op, address_of(bank, 13, tag, rng.below(16)), operand_for(op));
      end
      fence_and_read_counters();

      note("evict: victim choice by tree pseudo-LRU, with every older update landed");
      for (int bank = 0; bank < 4; bank += 3) victim_sequence(bank, 27, 40);

      note("evict: misses into invalid ways after a fence");
      quiet_clear();
      for (int bank = 0; bank < 4; bank++) fill_set(bank, 6, 300, OP_IADD);
      fence_and_read_counters(0, 16, 0, 0, 16);

      note("evict: DR2, hits to ways 0 to 3 in consecutive cycles, then a miss to that set");
      for (int round = 0; round < 6; round++) begin
        logic [1:0] op = (round % 2 == 0) ? OP_IADD : OP_FADD;
        quiet_clear();
        for (int bank = 0; bank < 4; bank++) fill_set(bank, 17, 400 + 8 * round, op);
        step(30);
        if (round < 3) begin
          for (int way = 0; way < 4; way++) update(op, address_of(round, 17, 400 + 8 * round + way, way + 4), operand_for(op));
          update(op, address_of(round, 17, 404 + 8 * round, 1), operand_for(op));
        end else begin
          for (int way = 0; way < 4; way++) begin
            for (int bank = 0; bank < 4; bank++) update(op, address_of(bank, 17, 400 + 8 * round + way, way + 4), operand_for(op));
          end
          for (int bank = 0; bank < 4; bank++) update(op, address_of(bank, 17, 404 + 8 * round, 1), operand_for(op));
          for (int bank = 0; bank < 4; bank++) update(op, address_of(bank, 17, 405 + 8 * round, 2), operand_for(op));
        end
        end_beat();
        fence_and_read_counters();
      end

      note("evict: DR3, back-to-back dirty misses in one bank while the other banks evict");
      for (int round = 0; round < 4; round++) begin
        quiet_clear();
        credit_delay_min = 1 + 10 * round;
        credit_delay_max = 4 + 20 * round;
        for (int bank = 0; bank < 4; bank++) fill_set(bank, 25, 500, (bank == round) ? OP_FADD : OP_IADD);
        step(30);
        for (int i = 0; i < 4; i++) begin
          for (int bank = 0; bank < 4; bank++) begin
            logic [1:0] op = (bank == round) ? OP_FADD : OP_IADD;
            if (bank == round) update(op, address_of(bank, 25, 510 + i, i), operand_for(op));
            else update(op, address_of(bank, 25, 520 + i + 4 * rng.below(2), i), operand_for(op));
          end
        end
        for (int i = 0; i < 8; i++) update(OP_FADD, address_of(round, 25, 530 + i, 15 - i), fp_operand());
        end_beat();
        fence_and_read_counters(-1, -1, -1, 0, -1);
      end
      credit_delay_min = 1;
      credit_delay_max = 6;

      note("evict: conflicts, one line whose op alternates, eight updates back to back");
      quiet_clear();
      for (int i = 0; i < 8; i++) begin
        logic [1:0] op = i[0] ? OP_IADD : OP_FADD;
        update(op, address_of(3, 30, 600, i), operand_for(op));
      end
      fence_and_read_counters(0, 8, 0, 7, 1);

      note("evict: conflicts by region code, one line under two codes of its region");
      quiet_clear();
      update(OP_IADD, address_of(1, 8, 601 | (2 << 17), 0), 32'd5);
      region_write(2, 4'd9);
      update(OP_IADD, address_of(1, 8, 601 | (2 << 17), 1), 32'd6);
      update(OP_IADD, address_of(1, 8, 601 | (2 << 17), 2), 32'd7);
      region_write(2, 4'd0);
      fence_and_read_counters(1, 2, 0, 1, 1);

      note("evict: issue case 1, an IADD one cycle behind an FADD to a new word of a dirty FADD line");
      for (int gap = 0; gap < 6; gap++) begin
        quiet_clear();
        update(OP_FADD, address_of(2, 12, 700 + gap, 0), 32'h3FC0_0000);
        end_beat();
        step(30);
        update(OP_FADD, address_of(2, 12, 700 + gap, 5), 32'h4020_0000);
        end_beat();
        for (int i = 0; i < gap; i++) in_queue.push_back({4{config_lane(CFG_NOP, 8'd0, 18'd0, 32'd0)}});
        update(OP_IADD, address_of(2, 12, 700 + gap, 7), 32'd3);
        fence_and_read_counters(1, 2, 0, 1, 1);
      end
      for (int gap = 0; gap < 3; gap++) begin
        quiet_clear();
        update(OP_IADD, address_of(0, 12, 710 + gap, 0), 32'd1);
        update(OP_IADD, address_of(0, 12, 710 + gap, 1), 32'd2);
        end_beat();
        step(30);
        update(OP_IADD, address_of(0, 12, 710 + gap, 5), 32'd3);
        for (int i = 0; i < gap; i++) update(OP_IADD, address_of(0, 3, 720, i), 32'd4);
        update(OP_FADD, address_of(0, 12, 710 + gap, 9), 32'h3F80_0000);
        update(OP_COUNT, address_of(0, 12, 710 + gap, 5), 32'd0);
        fence_and_read_counters();
      end
    endtask

    // TEST: FLUSH, FENCE, REGION WRITE AND COUNTERS
    task misses_ahead(int count);
      for (int i = 0; i < count; i++) begin
        logic [1:0] op = rng.chance(50) ? OP_FADD : int_op();
        update(op, address_of(rng.below(4), rng.below(3), 800 + rng.below(12), rng.below(16)), operand_for(op));
      end
    endtask

    function logic [7:0] counter_read_tag(int index);
      logic [7:0] tag = next_tag + 8'd1;
      counter_read(index);
      return tag;
    endfunction

    function longint seen_value(logic [7:0] tag);
      if (!counter_seen.exists(tag)) begin
        error($sformatf("no response to the counter read with tag %02h", tag));
        return -1;
      end
      return longint'(counter_seen[tag]);
    endfunction

    // Events of every kind in one round, so that each counter is above zero at the fence that
    // follows: four misses, a capacity eviction, a hit, a conflict, flush evictions, sectors,
    // and stall cycles behind an FP32 chain to one word of the next bank.
    task counter_events(int round);
      int bank = round % 4;
      int tag = 2600 + 8 * round;
      fill_set(bank, 18, tag, OP_IADD);
      update(OP_IADD, address_of(bank, 18, tag + 4, 0), int_operand());
      update(OP_IADD, address_of(bank, 18, tag + 4, 1), int_operand());
      update(OP_FADD, address_of(bank, 18, tag + 4, 2), fp_operand());
      for (int i = 0; i < 48; i++) update(OP_FADD, address_of((bank + 1) % 4, 19, tag, 3), fp_operand());
      end_beat();
    endtask

    // Reads all eight counters at a quiet point, clears one of them (or all), and reads all eight
    // again. Counters 0 to 6 cannot move at a quiet point, so a kept counter must read the same
    // and a cleared one zero. Stall cycles go on counting while the reads wait for their
    // responses, so counter 7 is read first after the clear and checked for order only.
    task clear_and_read(int index, bit all);
      logic [7:0] read_before[8];
      logic [7:0] read_after[8];
      string      label = all ? "clear of all counters" : $sformatf("clear of counter %0d", index);

      counter_seen.delete();
      counter_events(index);
      flush_lane(1'b1);
      for (int j = 0; j < 8; j++) read_before[j] = counter_read_tag(j);
      end_beat();
      counter_clear(index, all);
      read_after[7] = counter_read_tag(7);
      for (int j = 0; j < 7; j++) read_after[j] = counter_read_tag(j);
      drain();

      for (int j = 0; j < 8; j++) begin
        longint old_value = seen_value(read_before[j]);
        longint new_value = seen_value(read_after[j]);
        bit     cleared = all || j == index;
        if (old_value == 0) error($sformatf("%s: counter %0d was already zero, so the clear is not seen", label, j));
        if (j == 7) begin
          if (cleared && new_value >= old_value) begin
            error($sformatf("%s: counter 7 reads %0d after it, %0d before", label, new_value, old_value));
          end
          if (!cleared && new_value < old_value) begin
            error($sformatf("%s: counter 7 fell from %0d to %0d", label, old_value, new_value));
          end
        end else if (cleared && new_value != 0) begin
          error($sformatf("%s: counter %0d reads %0d, expected 0", label, j, new_value));
        end else if (!cleared && new_value != old_value) begin
          error($sformatf("%s: counter %0d changed from %0d to %0d", label, j, old_value, new_value));
        end
      end
    endtask

    // The updates to the next bank hold the FLUSH back while this bank's last update moves
    // down its pipeline, so that over the sweep the request meets that update in each stage.
    task flush_behind_hit(int bank, logic [1:0] op, bit next_beat, int ahead);
      int next = (bank + 1) % 4;
      update(op, address_of(bank, 0, 3100, 0), operand_for(op));
      for (int i = 0; i < ahead; i++) update(OP_IADD, address_of(next, 0, 3100, 0), int_operand());
      update(op, address_of(bank, 0, 3100, 1 + ahead % 15), operand_for(op));
      if (next_beat) end_beat();
      flush_lane(1'b0);
      drain();
    endtask

    task test_flush();
      logic [7:0] tag;

      gated_flush_walk();

      note("flush: DR5, FLUSH and FENCE in every lane with misses ahead and updates behind");
      for (int kind = 0; kind < 2; kind++) begin
        for (int position = 0; position < 4; position++) begin
          misses_ahead(24 + 4 * position);
          end_beat();
          for (int lane = 0; lane < 4; lane++) begin
            if (lane == position) flush_lane(kind == 1);
            else update(OP_IADD, address_of(lane, 1, 800 + lane, lane), int_operand());
          end
          misses_ahead(16);
          drain();
        end
      end
      fence_and_read_counters();

      note("flush: DR5, FLUSH in lane 1 behind an IADD that misses in lane 0");
      for (int bank = 0; bank < 4; bank++) begin
        update(OP_IADD, address_of(bank, 20, 900, 3), 32'd11);
        flush_lane(1'b0);
        update(OP_IADD, address_of(bank, 20, 900, 3), 32'd12);
        update(OP_IADD, address_of(bank, 20, 901, 3), 32'd13);
        drain();
      end
      fence_and_read_counters();

      note("flush: DR5, a hit to a dirty line of set 0 just ahead of FLUSH, behind 0 to 12 updates to the next bank");
      for (int bank = 0; bank < 4; bank++) begin
        for (int kind = 0; kind < 4; kind++) begin
          logic [1:0] op = kind[0] ? OP_FADD : OP_IADD;
          for (int ahead = 0; ahead <= 12; ahead++) flush_behind_hit(bank, op, kind[1], ahead);
        end
      end
      fence_and_read_counters();

      note("flush: back-to-back FLUSH then FENCE, in one beat and in consecutive beats");
      misses_ahead(20);
      flush_lane(1'b0);
      flush_lane(1'b1);
      misses_ahead(2);
      end_beat();
      misses_ahead(20);
      end_beat();
      flush_lane(1'b0);
      end_beat();
      flush_lane(1'b1);
      end_beat();
      flush_lane(1'b1);
      flush_lane(1'b1);
      flush_lane(1'b0);
      flush_lane(1'b0);
      drain();
      fence_and_read_counters();

      note("flush: FLUSH completes with credits still out, FENCE waits for them");
      quiet_clear();
      credit_hold = 1'b1;
      for (int bank = 0; bank < 3; bank++) update(OP_IADD, address_of(bank, 21, 950, bank), 32'd1);
      flush_lane(1'b0);
      end_beat();
      begin
        longint start = cycle;
        while (model.responses.size() > 0 && cycle - start < 600) step();
        if (model.responses.size() > 0) error("a FLUSH did not complete while three sectors waited for credits");
        update(OP_IADD, address_of(3, 21, 951, 3), 32'd1);
        flush_lane(1'b1);
        end_beat();
        step(400);
        if (model.responses.size() != 1) error("a FENCE completed, or vanished, with writeback credits outstanding");
        credit_hold = 1'b0;
        drain();
      end
      fence_and_read_counters(0, 4, 0, 0, 4);

      note("flush: DR7, REGION_WRITE after misses in the same beat");
      for (int position = 1; position < 4; position++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (lane == position) region_write(1, 4'(position + 4));
          else update(OP_IADD, address_of(lane % 2, 22, (1 << 17) | (1000 + position), lane), int_operand());
        end
        update(OP_IADD, address_of(0, 22, (1 << 17) | (1000 + position), 9), int_operand());
        update(OP_IADD, address_of(1, 22, (1 << 17) | (1000 + position), 9), int_operand());
        end_beat();
        fence_and_read_counters();
      end

      note("flush: DR7, REGION_WRITE behind full steering queues");
      for (int round = 0; round < 4; round++) begin
        for (int i = 0; i < 48; i++) begin
          logic [1:0] op = (i % 3 == 0) ? OP_FADD : OP_IADD;
          update(op, address_of(round, 5, (2 << 17) | (1100 + (i % 7)), i % 16), operand_for(op));
        end
        region_write(2, 4'(round + 1));
        for (int i = 0; i < 12; i++) update(OP_IADD, address_of(round, 5, (2 << 17) | (1100 + (i % 7)), i % 16), int_operand());
        region_write(2, 4'd0);
        update(OP_IADD, address_of(round, 5, (2 << 17) | 1100, 0), int_operand());
        drain();
        fence_and_read_counters();
      end

      note("flush: COUNTER_READ of accepted between updates of one beat");
      quiet_clear();
      update(OP_IADD, address_of(0, 0, 1200, 0), 32'd1);
      counter_read(CNT_ACCEPTED, 1);
      update(OP_IADD, address_of(1, 0, 1200, 0), 32'd1);
      counter_read(CNT_ACCEPTED, 2);
      counter_read(CNT_ACCEPTED, 2);
      update(OP_COUNT, address_of(2, 0, 1200, 0), 32'd0);
      update(OP_FADD, address_of(3, 0, 1200, 0), 32'h3F80_0000);
      counter_read(CNT_ACCEPTED, 4);
      fence_and_read_counters(0, 4, 0, 0, 4);

      note("flush: COUNTER_CLEAR of one counter, then of all");
      counter_clear(CNT_HITS);
      counter_read(CNT_HITS, 0);
      counter_read(CNT_MISSES, 4);
      counter_clear(CNT_ACCEPTED);
      counter_read(CNT_ACCEPTED, 0);
      counter_read(CNT_SECTORS, 4);
      counter_clear(0, 1'b1);
      for (int index = 0; index < 7; index++) counter_read(index, 0);
      drain();

      note("flush: COUNTER_CLEAR of each index in turn and of all, with every counter read before and after");
      quiet_clear();
      for (int index = 0; index < 8; index++) clear_and_read(index, 1'b0);
      clear_and_read(0, 1'b1);
      fence_and_read_counters();

      note("flush: stall cycles counted exactly with the input idle around the read");
      quiet_clear();
      begin
        longint stalls_before = stall_cycles;
        for (int i = 0; i < 160; i++) update(OP_IADD, address_of(3, 2, 1300 + (i % 9), i % 16), int_operand());
        drain();
        step(40);
        $display("flush: %0d stall cycles seen", stall_cycles - stalls_before);
        if (stall_cycles == stalls_before) error("flush: the stall test made no stall");
        flush_lane(1'b1);
        counter_read(CNT_STALLS, stall_cycles - stalls_before);
        drain();
      end

      note("flush: packets with their unused argument and data bits set");
      config_junk = 1'b1;
      for (int i = 0; i < 8; i++) begin
        misses_ahead(6);
        region_write(i % 4, 4'(i));
        counter_read(i);
        if (i % 3 == 0) flush_lane(i % 2 == 1);
      end
      fence_and_read_counters();
      quiet_clear();
      misses_ahead(8);
      counter_clear(CNT_ACCEPTED);
      counter_read(CNT_ACCEPTED, 0);
      config_junk = 1'b0;
      drain();
      for (int region = 0; region < 4; region++) region_write(region, 4'd0);

      note("flush: NOP codes 0 and 6 to 15 have no effect");
      for (int code = 6; code < 16; code++) begin
        push_lane(config_lane(4'(code), take_tag(), 18'(rng.below(1 << 18)), rng.word32()));
        update(OP_IADD, address_of(code % 4, 9, 1400, code), 32'(code));
      end
      push_lane(config_lane(CFG_NOP, take_tag(), 18'h3FFFF, 32'hFFFF_FFFF));
      fence_and_read_counters();
    endtask

    // TEST: CREDITS AND BACK-PRESSURE
    // Two lines per bank with alternating ops, so that every update after the first two is a
    // conflict and the eviction order of each bank is known. Credits are withheld until every
    // bank has its egress entries full.
    task egress_order();
      logic [25:0] line_of[4][2];
      int          first;
      int          count[4];
      quiet_clear();
      for (int bank = 0; bank < 4; bank++) begin
        for (int k = 0; k < 2; k++) line_of[bank][k] = {address_of(bank, 14, 2500 + k, 0)}[29:4];
      end
      credit_hold = 1'b1;
      first = sector_log.size();
      for (int round = 0; round < 4; round++) begin
        logic [1:0] op = round[0] ? OP_FADD : OP_IADD;
        for (int k = 0; k < 2; k++) begin
          for (int bank = 0; bank < 4; bank++) update(op, address_of(bank, 14, 2500 + k, round), operand_for(op));
        end
      end
      end_beat();
      drain();
      step(100);
      credit_delay_min = 1;
      credit_delay_max = 1;
      credit_hold = 1'b0;
      step(100);
      credit_delay_max = 6;
      if (sector_log.size() - first != 24) begin
        error($sformatf("egress order: %0d conflict sectors, expected 24", sector_log.size() - first));
      end else begin
        foreach (count[bank]) count[bank] = 0;
        for (int i = first; i < first + 24; i++) begin
          int bank = int'(sector_log[i][1:0]);
          if (sector_log[i] != line_of[bank][count[bank] % 2]) begin
            error($sformatf("egress order: sector %0d of bank %0d is line %07h, expected %07h", count[bank], bank,
                            sector_log[i], line_of[bank][count[bank] % 2]));
          end
          count[bank]++;
        end
        for (int i = first + WB_CREDITS + 1; i < first + WB_CREDITS + 4; i++) begin
          if (sector_log[i][1:0] != sector_log[i - 1][1:0] + 2'd1) begin
            error($sformatf("egress order: bank %0d followed bank %0d with every bank waiting", sector_log[i][1:0],
                            sector_log[i - 1][1:0]));
          end
        end
      end
      fence_and_read_counters(0, 32, 0, 24, 8);
    endtask

    task test_credit();
      note("credit: DR1, a bank stalled at every phase of its credit loop while wb_credit is withheld");
      for (int phase = 0; phase < 12; phase++) begin
        int bank = phase % 4;
        fill_set(bank, 15, 1500, OP_IADD);
        update(OP_FADD, address_of(bank, 16, 1510, 0), 32'h3F80_0000);
        drain();
        credit_hold = 1'b1;
        for (int i = 0; i < phase; i++) update(OP_IADD, address_of(bank, 15, 1500 + (i % 4), i % 16), int_operand());
        for (int i = 0; i < 10; i++) begin
          logic [1:0] op = i[0] ? OP_IADD : OP_FADD;
          update(op, address_of(bank, 16, 1510, i), operand_for(op));
          update(OP_IADD, address_of(bank, 15, 1500 + (i % 4), (i + 3) % 16), int_operand());
          if (phase >= 8) update(OP_IADD, address_of((bank + 1) % 4, 15, 1520 + i, 0), int_operand());
        end
        for (int i = 0; i < 16; i++) update(OP_IADD, address_of(bank, 15, 1500 + (i % 4), i), int_operand());
        end_beat();
        step(30 + 7 * phase);
        credit_hold = 1'b0;
        fence_and_read_counters();
      end

      note("credit: long credit starvation under random traffic");
      for (int round = 0; round < 6; round++) begin
        for (int i = 0; i < 120; i++) begin
          logic [1:0] op = rng.chance(40) ? OP_FADD : int_op();
          update(op, address_of(rng.below(4), rng.below(2), 1600 + rng.below(10), rng.below(16)), operand_for(op));
        end
        end_beat();
        credit_hold = 1'b1;
        step(100 + rng.below(200));
        credit_hold = 1'b0;
        step(rng.below(30));
      end
      drain();
      fence_and_read_counters();

      note("credit: rsp_ready back-pressure with responses queued behind each other");
      rsp_ready_percent = 15;
      for (int i = 0; i < 60; i++) begin
        misses_ahead(3);
        counter_read(rng.below(8));
        if (rng.chance(10)) flush_lane(rng.chance(50));
      end
      drain();
      rsp_hold = 1'b1;
      counter_read(CNT_ACCEPTED);
      flush_lane(1'b0);
      misses_ahead(6);
      counter_read(CNT_ACCEPTED);
      flush_lane(1'b1);
      misses_ahead(6);
      end_beat();
      step(300);
      rsp_hold = 1'b0;
      drain();
      rsp_ready_percent = 100;
      fence_and_read_counters();

      note("credit: sectors of one bank leave in eviction order, banks in round-robin order");
      egress_order();

      note("credit: issue case 2, FADD then IADD partials of one sector held in the egress");
      for (int ahead = 0; ahead < 3; ahead++) begin
        logic [29:0] word = address_of(0, 10, 1700 + ahead, 6);
        quiet_clear();
        model.memory[word] = 32'h3F80_0000;
        credit_hold = 1'b1;
        for (int bank = 1; bank < 4; bank++) begin
          update(OP_IADD, address_of(bank, 10, 1710, 0), 32'd1);
          update(OP_FADD, address_of(bank, 10, 1710, 0), 32'h3F80_0000);
          update(OP_IADD, address_of(bank, 10, 1710, 0), 32'd1);
        end
        for (int i = 0; i < ahead; i++) begin
          update(OP_IADD, address_of(0, 10, 1720 + i, 0), 32'd1);
          update(OP_FADD, address_of(0, 10, 1720 + i, 0), 32'h3F80_0000);
        end
        end_beat();
        step(40);
        update(OP_FADD, word, 32'h3F80_0000);
        end_beat();
        step(20);
        update(OP_IADD, word, 32'd1);
        end_beat();
        step(20);
        flush_lane(1'b0);
        end_beat();
        step(60);
        credit_hold = 1'b0;
        drain();
        if (model.read_memory(word) != 32'h4000_0001) begin
          error($sformatf("issue case 2: memory word %08h holds %08h, expected 40000001", word, model.read_memory(word)));
        end else begin
          $display("issue case 2: memory word %08h holds 40000001 (%0d earlier sectors of bank 0)", word, ahead);
        end
        fence_and_read_counters();
      end
    endtask

    // TEST: SKEWED STREAM
    task test_skewed();
      real    rate;
      longint start;

      note("skewed: most updates to bank 0");
      quiet_clear();
      for (int bank = 0; bank < 4; bank++) begin
        for (int set = 0; set < 8; set++) fill_set(bank, set, 1800, (set % 2 == 0) ? OP_FADD : OP_IADD);
      end
      drain();
      start = beats_taken + longint'(in_queue.size());
      for (int i = 0; i < 6000; i++) begin
        int bank = rng.chance(70) ? 0 : 1 + rng.below(3);
        int set = rng.below(8);
        logic [1:0] op = (set % 2 == 0) ? OP_FADD : int_op();
        update(op, address_of(bank, set, 1800 + rng.below(4), rng.below(16)), operand_for(op));
      end
      measure_rate(start + 100, start + 1400, rate);
      $display("FIGURE skewed_updates_per_cycle %s", two_places(rate));
      drain();
      fence_and_read_counters(-1, 128, 0, 0, 128);
    endtask

    // TEST: RESET
    // After a reset the access beat of the first cycle must be combined, the counters must
    // restart from zero and the writeback credit count must be back at exactly WB_CREDITS.
    task after_reset(string label, bit exact = 1'b1);
      longint seen;
      drain();
      if (exact) fence_and_read_counters(0, 4, 0, 0, 4);
      else fence_and_read_counters();

      credit_hold = 1'b1;
      seen = sectors_seen;
      for (int bank = 0; bank < 4; bank++) begin
        update(OP_IADD, address_of(bank, 2, 1901, 0), 32'd1);
        update(OP_FADD, address_of(bank, 2, 1901, 0), 32'h3F80_0000);
        update(OP_IADD, address_of(bank, 2, 1901, 0), 32'd1);
      end
      end_beat();
      drain();
      step(80);
      if (sectors_seen - seen != longint'(WB_CREDITS)) begin
        error($sformatf("%s: %0d sectors sent with credits withheld after reset, expected %0d", label,
                        sectors_seen - seen, WB_CREDITS));
      end
      credit_hold = 1'b0;
      fence_and_read_counters();
    endtask

    task random_traffic(int beats);
      for (int i = 0; i < beats * 4; i++) begin
        int choice = rng.below(100);
        if (choice < 88) begin
          logic [1:0] op = rng.chance(40) ? OP_FADD : int_op();
          update(op, address_of(rng.below(4), rng.below(3), 2000 + rng.below(8), rng.below(16)), operand_for(op));
        end else if (choice < 92) begin
          counter_read(rng.below(8));
        end else if (choice < 94) begin
          flush_lane(rng.chance(50));
        end else begin
          push_lane(config_lane(CFG_NOP, 8'd0, 18'd0, 32'd0));
        end
      end
      end_beat();
    endtask

    // Replayed from reset with the same stimulus, so that its transfers fall at the same cycles.
    task reset_scenario();
      for (int bank = 0; bank < 4; bank++) begin
        update(OP_IADD, address_of(bank, 3, 1950, 0), 32'd1);
        update(OP_FADD, address_of(bank, 3, 1950, 1), 32'h4000_0000);
        update(OP_IADD, address_of(bank, 3, 1950, 2), 32'd3);
      end
      counter_read(CNT_ACCEPTED);
      end_beat();
      for (int i = 0; i < 40; i++) update(OP_IADD, address_of(0, 4, 1960 + (i % 6), i % 16), int_operand());
      end_beat();
    endtask

    task test_reset();
      longint mark;
      longint offset_sector;
      longint offset_response;

      note("reset: the run starts with a reset of the minimum length, 8 cycles, and an access in its first cycle");
      after_reset("first reset");

      note("reset: reset in mid-traffic, then an access in the first cycle after it");
      for (int round = 0; round < 3; round++) begin
        rsp_ready_percent = 70;
        credit_delay_max = 12;
        random_traffic(30 + 20 * round);
        step(40 + 23 * round);
        rsp_ready_percent = 100;
        credit_delay_max = 6;
        reset_unit(10);
        after_reset("mid-traffic reset");
      end

      note("reset: resets of the minimum length from random states");
      for (int round = 0; round < 4; round++) begin
        rsp_ready_percent = 60;
        credit_hold = rng.chance(50);
        random_traffic(10 + rng.below(60));
        step(rng.below(120));
        rsp_ready_percent = 100;
        reset_unit(8);
        credit_hold = 1'b0;
        after_reset("minimum reset");
      end

      // the cycles of a sector and of a response in the scenario, counted from the reset
      reset_unit(8);
      mark = cycle;
      first_sector_cycle = -1;
      rsp_hold = 1'b1;
      credit_hold = 1'b1;
      reset_scenario();
      while (!rsp_seen) step();
      offset_response = rsp_first_cycle - mark;
      while (first_sector_cycle < 0) step();
      offset_sector = first_sector_cycle - mark;
      rsp_hold = 1'b0;
      credit_hold = 1'b0;
      drain();
      fence_and_read_counters();
      $display("reset: response offered %0d and first sector %0d cycles after the reset", offset_response, offset_sector);

      note("reset: DR6, reset at each cycle around a sector send, with the atomic unit holding sectors");
      for (int offset = -2; offset <= 4; offset++) begin
        reset_unit(8);
        mark = cycle;
        credit_hold = 1'b1;
        rsp_hold = 1'b1;
        reset_scenario();
        run_until(mark + offset_sector + longint'(offset));
        reset_unit(8);
        credit_hold = 1'b0;
        rsp_hold = 1'b0;
        after_reset($sformatf("reset at sector %0d", offset));
      end

      note("reset: DR8, reset at each cycle around a response held and taken on rsp_*");
      for (int offset = -1; offset <= 4; offset++) begin
        reset_unit(8);
        mark = cycle;
        credit_hold = 1'b1;
        rsp_hold = 1'b1;
        reset_scenario();
        if (offset >= 2) begin
          run_until(mark + offset_response + 2);
          rsp_hold = 1'b0;
        end
        run_until(mark + offset_response + longint'(offset));
        reset_unit(8);
        credit_hold = 1'b0;
        rsp_hold = 1'b0;
        after_reset($sformatf("reset at response %0d", offset));
      end

      note("reset: DR8, reset at each cycle of a stream of beats on in_*, offered through the reset");
      for (int offset = 0; offset < 8; offset++) begin
        longint taken;
        reset_unit(8);
        drain();
        credit_hold = offset[0];
        drive_in_reset = 1'b1;
        taken = beats_taken;
        reset_scenario();
        random_traffic(8);
        while (beats_taken == taken) step();
        step(offset);
        reset_unit(8);
        drive_in_reset = 1'b0;
        credit_hold = 1'b0;
        after_reset($sformatf("reset at beat %0d", offset), 1'b0);
      end

      note("reset: scan shift with rst_n high after traffic, then a reset of the minimum length");
      for (int round = 0; round < 2; round++) begin
        int cycles = 200 + rng.below(301);
        rsp_ready_percent = 70;
        credit_delay_max = 12;
        random_traffic(60);
        step(150 + rng.below(150));
        rsp_ready_percent = 100;
        credit_delay_max = 6;
        note($sformatf("reset: shift for %0d cycles", cycles));
        scan_shift(cycles);
        after_reset("reset after shift");
        random_traffic(40);
        drain();
        fence_and_read_counters();
      end
    endtask

    // TEST: RANDOM MIX
    task test_random();
      int sets;
      int tags;
      int fp_percent;
      int conflict_percent;
      int config_percent;
      int skew_bank;
      int skew_percent;
      int beats;
      logic [1:0] line_op[int];

      sets = 1 + rng.below(4);
      tags = 3 + rng.below(6);
      fp_percent = rng.below(70);
      conflict_percent = rng.below(8);
      config_percent = 3 + rng.below(10);
      skew_bank = rng.below(4);
      skew_percent = rng.below(60);
      in_gap_percent = rng.below(30);
      rsp_ready_percent = 30 + rng.below(71);
      credit_delay_min = 1 + rng.below(3);
      credit_delay_max = credit_delay_min + rng.below(40);
      beats = 3000;
      config_junk = rng.chance(50);
      $display("random: seed %0d, %0d sets, %0d tags, %0d%% FP, %0d%% conflicts, %0d%% config (unused bits %0d), bank %0d skew %0d%%, gap %0d%%, rsp_ready %0d%%, credit delay %0d to %0d",
               seed, sets, tags, fp_percent, conflict_percent, config_percent, config_junk, skew_bank, skew_percent,
               in_gap_percent, rsp_ready_percent, credit_delay_min, credit_delay_max);

      for (int i = 0; i < beats * 4; i++) begin
        int choice = rng.below(100);
        if (choice >= config_percent) begin
          int bank = rng.chance(skew_percent) ? skew_bank : rng.below(4);
          int set = 8 + rng.below(sets);
          int tag = 2100 + rng.below(tags) + ((i / 2000) << 17);
          int key = (bank << 20) | (set << 14) | tag;
          logic [1:0] op;
          if (!line_op.exists(key)) line_op[key] = rng.chance(fp_percent) ? OP_FADD : OP_IADD;
          op = line_op[key];
          if (rng.chance(conflict_percent)) op = (op == OP_FADD) ? OP_IADD : OP_FADD;
          if (op == OP_IADD) op = int_op();
          update(op, address_of(bank, set, tag, rng.below(16)), operand_for(op));
        end else begin
          int kind = rng.below(100);
          if (kind < 35) counter_read(rng.below(8));
          else if (kind < 50) region_write(rng.below(4), 4'(rng.below(16)));
          else if (kind < 60) flush_lane(1'b0);
          else if (kind < 70) flush_lane(1'b1);
          else if (kind < 73) counter_clear(rng.below(8), rng.chance(30));
          else if (kind < 80) push_lane(config_lane(4'(6 + rng.below(10)), take_tag(), 18'(rng.below(1 << 18)), rng.word32()));
          else push_lane(config_lane(CFG_NOP, 8'd0, 18'd0, 32'd0));
        end
        if (rng.chance(2)) end_beat();
        if (i % 800 == 799) begin
          end_beat();
          if (rng.chance(50)) begin
            credit_hold = 1'b1;
            step(rng.below(150));
            credit_hold = 1'b0;
          end
          if (rng.chance(30)) quiet_clear();
          else if (rng.chance(50)) fence_and_read_counters();
        end
        if (in_queue.size() > 64) step(32);
      end
      drain();
      rsp_ready_percent = 100;
      fence_and_read_counters();
    endtask

    // TEST: MODEL COUNTEREXAMPLES
    // Each part replays one counterexample of the protocol or pipeline model in bank 0, set 0,
    // where line k starts at word address k * 0x800, and names every sector and response it
    // expects. Events of one group may come in any order, and groups come in order.
    localparam logic [31:0] FP_ONE   = 32'h3F80_0000;
    localparam logic [31:0] FP_TWO   = 32'h4000_0000;
    localparam logic [31:0] FP_THREE = 32'h4040_0000;
    localparam logic [31:0] FP_FOUR  = 32'h4080_0000;
    localparam logic [31:0] FP_FIVE  = 32'h40A0_0000;
    localparam logic [31:0] FP_SIX   = 32'h40C0_0000;
    localparam logic [31:0] FP_SEVEN = 32'h40E0_0000;

    string part_name;
    int    part_errors;

    function string event_text(port_event_t item);
      if (item.response) begin
        if (item.kind == RSP_FLUSH) return "FLUSH response";
        if (item.kind == RSP_FENCE) return "FENCE response";
        return $sformatf("response of kind %0d", item.kind);
      end
      return $sformatf("sector %07h op %02h mask %04h:%s", item.line, item.op, item.mask, hex_words(item.data, item.mask));
    endfunction

    function bit same_event(port_event_t expected, port_event_t seen);
      if (expected.response != seen.response) return 1'b0;
      if (expected.response) return expected.kind == seen.kind;
      return expected.line == seen.line && expected.op == seen.op && expected.mask == seen.mask &&
             expected.data == seen.data;
    endfunction

    // The words are given in the order of the mask bits, lowest first.
    function void expect_sector(int group, logic [29:0] address, logic [1:0] op, logic [15:0] mask,
                                          logic [31:0] first, logic [31:0] second = 32'd0);
      port_event_t item;
      int          placed = 0;
      item.response = 1'b0;
      item.group = group;
      item.cycle = 0;
      item.kind = 4'd0;
      item.line = address[29:4];
      item.op = {4'd0, op};
      item.mask = mask;
      item.data = '0;
      for (int w = 0; w < 16; w++) begin
        if (mask[w]) begin
          item.data[32*w +: 32] = (placed == 0) ? first : second;
          placed++;
        end
      end
      part_expect.push_back(item);
    endfunction

    function void expect_response(int group, logic [3:0] kind);
      port_event_t item;
      item.response = 1'b1;
      item.group = group;
      item.cycle = 0;
      item.kind = kind;
      item.line = '0;
      item.op = '0;
      item.mask = '0;
      item.data = '0;
      part_expect.push_back(item);
    endfunction

    function void start_log(string name);
      part_name = name;
      part_errors = errors + model.errors;
      part_seen.delete();
      part_expect.delete();
      part_open = 1'b1;
    endfunction

    // Starts a part from a quiet unit, with every counter clear and an empty memory image.
    task open_part(string name);
      quiet_clear();
      model.memory.delete();
      start_log(name);
    endtask

    // Matches the events seen against the expected ones. An event must match one of the lowest
    // group that still has an event outstanding.
    function void close_part();
      bit matched[$];
      part_open = 1'b0;
      foreach (part_expect[i]) matched.push_back(1'b0);
      foreach (part_seen[s]) begin
        int lowest = -1;
        int found = -1;
        foreach (part_expect[i]) begin
          if (!matched[i] && (lowest < 0 || part_expect[i].group < lowest)) lowest = part_expect[i].group;
        end
        foreach (part_expect[i]) begin
          if (found < 0 && !matched[i] && part_expect[i].group == lowest && same_event(part_expect[i], part_seen[s])) found = i;
        end
        foreach (part_expect[i]) begin
          if (found < 0 && !matched[i] && same_event(part_expect[i], part_seen[s])) found = i;
        end
        if (found < 0) begin
          error($sformatf("%s: unexpected %s at cycle %0d", part_name, event_text(part_seen[s]), part_seen[s].cycle));
        end else begin
          matched[found] = 1'b1;
          if (part_expect[found].group != lowest) begin
            foreach (part_expect[i]) begin
              if (!matched[i] && part_expect[i].group == lowest) begin
                error($sformatf("%s: %s at cycle %0d came before %s", part_name, event_text(part_seen[s]),
                                part_seen[s].cycle, event_text(part_expect[i])));
                break;
              end
            end
          end
        end
      end
      foreach (part_expect[i]) begin
        if (!matched[i]) error($sformatf("%s: no %s seen", part_name, event_text(part_expect[i])));
      end
      if (errors + model.errors == part_errors) begin
        $display("[%0d] %s: %0d sectors and responses as expected", cycle, part_name, part_seen.size());
      end
    endfunction

    function longint response_cycle(int nth);
      int count = 0;
      foreach (part_seen[s]) begin
        if (part_seen[s].response) begin
          if (count == nth) return part_seen[s].cycle;
          count++;
        end
      end
      return -1;
    endfunction

    function void check_memory(logic [29:0] address, logic [31:0] value);
      if (model.read_memory(address) != value) begin
        error($sformatf("%s: memory word %08h holds %08h, expected %08h", part_name, address,
                        model.read_memory(address), value));
      end
    endfunction

    // Closes the beat and keeps in_valid low for the given number of cycles once it is taken.
    task gap_after(int cycles);
      end_beat();
      if (cycles == 0) return;
      while (in_queue.size() > 0 || in_valid) step();
      step(cycles - 1);
    endtask

    task flush_beat(bit fence_kind = 1'b0);
      end_beat();
      flush_lane(fence_kind);
      end_beat();
    endtask

    // Dirty lines are left in the first and last sets over the reset, so that a walk on tags
    // that the reset has not cleared yet would send them.
    task flush_after_reset(bit fence_kind);
      longint taken_cycle;
      longint delay;
      string  name = fence_kind ? "FENCE" : "FLUSH";

      quiet_clear();
      for (int bank = 0; bank < 4; bank++) begin
        update(OP_FADD, address_of(bank, 0, 0, 0), FP_ONE);
        update(OP_IADD, address_of(bank, 31, 3, 7), 32'd9);
      end
      end_beat();
      drain();
      step(30);

      reset_request = 8;
      while (rst_n) step();
      flush_lane(fence_kind);
      end_beat();
      start_log($sformatf("%s after reset", name));
      forbid_sectors = 1'b1;
      expect_response(0, fence_kind ? RSP_FENCE : RSP_FLUSH);
      while (!rst_n) step();
      while (!in_taken) step();
      taken_cycle = cycle;
      drain();
      forbid_sectors = 1'b0;
      close_part();
      delay = response_cycle(0) - reset_rise;
      $display("%s after reset: taken %0d and answered %0d cycles after rst_n rose", name, taken_cycle - reset_rise,
               delay);
      if (response_cycle(0) >= 0 && delay <= 32) begin
        error($sformatf("%s after reset answered %0d cycles after rst_n rose, within the 32-cycle tag clear", name, delay));
      end
      fence_and_read_counters(0, 0, 0, 0, 0);
    endtask

    task test_model();
      longint seen;

      note("model: issue case 1, IADD behind an FADD to a new word of a dirty FADD line (tag stage without second read, line cached)");
      for (int gap = 15; gap <= 40; gap += 25) begin
        open_part($sformatf("issue case 1, gap %0d", gap));
        update(OP_FADD, 30'h0000, FP_ONE);
        gap_after(gap);
        update(OP_FADD, 30'h0001, FP_TWO);
        update(OP_IADD, 30'h0001, 32'd5);
        flush_beat();
        expect_sector(0, 30'h0000, OP_FADD, 16'b0011, FP_ONE, FP_TWO);
        expect_sector(1, 30'h0000, OP_IADD, 16'b0010, 32'd5);
        expect_response(2, RSP_FLUSH);
        drain();
        close_part();
        check_memory(30'h0000, FP_ONE);
        check_memory(30'h0001, combine(OP_IADD, FP_TWO, 32'd5));
        fence_and_read_counters(1, 2, 0, 1, 1);
      end

      note("model: issue case 1 from a cold line, IADD 0x1001 then FADD 0x1000 (tag stage without second read)");
      open_part("cold line conflict");
      update(OP_IADD, 30'h1001, 32'd1);
      update(OP_FADD, 30'h1000, FP_ONE);
      flush_beat();
      expect_sector(0, 30'h1000, OP_IADD, 16'b0010, 32'd1);
      expect_sector(1, 30'h1000, OP_FADD, 16'b0001, FP_ONE);
      expect_response(2, RSP_FLUSH);
      drain();
      close_part();
      fence_and_read_counters(0, 2, 0, 1, 1);

      note("model: FLUSH and FENCE in the first cycle after reset wait for the tag clear (walk during the tag clear)");
      flush_after_reset(1'b0);
      flush_after_reset(1'b1);

      note("model: DR2, four ways filled in one beat, then a fifth line (victim rule without the data-read stage)");
      for (int gap = 0; gap <= 4; gap++) begin
        open_part($sformatf("DR2, gap %0d", gap));
        update(OP_FADD, 30'h0000, FP_ONE);
        update(OP_FADD, 30'h0800, FP_TWO);
        update(OP_FADD, 30'h1000, FP_THREE);
        update(OP_FADD, 30'h1800, FP_FOUR);
        gap_after(gap);
        update(OP_FADD, 30'h2000, FP_FIVE);
        flush_beat();
        expect_sector(0, 30'h0000, OP_FADD, 16'b0001, FP_ONE);
        expect_sector(1, 30'h0800, OP_FADD, 16'b0001, FP_TWO);
        expect_sector(1, 30'h1000, OP_FADD, 16'b0001, FP_THREE);
        expect_sector(1, 30'h1800, OP_FADD, 16'b0001, FP_FOUR);
        expect_sector(1, 30'h2000, OP_FADD, 16'b0001, FP_FIVE);
        expect_response(2, RSP_FLUSH);
        drain();
        close_part();
        check_memory(30'h0000, FP_ONE);
        check_memory(30'h2000, FP_FIVE);
        fence_and_read_counters(0, 5, 1, 0, 4);
      end

      note("model: DR2 in the model's form, FADD then IADD to one word, then FADD after an idle gap");
      open_part("DR2 model form");
      update(OP_FADD, 30'h0000, FP_ONE);
      update(OP_IADD, 30'h0000, 32'd5);
      flush_beat();
      expect_sector(0, 30'h0000, OP_FADD, 16'b0001, FP_ONE);
      expect_sector(1, 30'h0000, OP_IADD, 16'b0001, 32'd5);
      expect_response(2, RSP_FLUSH);
      drain();
      close_part();
      check_memory(30'h0000, combine(OP_IADD, FP_ONE, 32'd5));
      fence_and_read_counters(0, 2, 0, 1, 1);
      for (int gap = 0; gap <= 3; gap++) begin
        open_part($sformatf("DR2 model form, gap %0d", gap));
        update(OP_FADD, 30'h0000, FP_ONE);
        update(OP_IADD, 30'h0000, 32'd5);
        gap_after(gap);
        update(OP_FADD, 30'h0000, FP_TWO);
        flush_beat();
        expect_sector(0, 30'h0000, OP_FADD, 16'b0001, FP_ONE);
        expect_sector(1, 30'h0000, OP_IADD, 16'b0001, 32'd5);
        expect_sector(2, 30'h0000, OP_FADD, 16'b0001, FP_TWO);
        expect_response(3, RSP_FLUSH);
        drain();
        close_part();
        fence_and_read_counters(0, 3, 0, 2, 1);
      end

      note("model: DR3, two conflicts leave the tag stage one cycle apart (eviction register checked only for a load)");
      open_part("DR3");
      update(OP_IADD, 30'h0000, 32'd1);
      update(OP_FADD, 30'h0800, FP_ONE);
      update(OP_FADD, 30'h0000, FP_TWO);
      update(OP_IADD, 30'h0800, 32'd3);
      flush_beat(1'b1);
      expect_sector(0, 30'h0000, OP_IADD, 16'b0001, 32'd1);
      expect_sector(1, 30'h0800, OP_FADD, 16'b0001, FP_ONE);
      expect_sector(2, 30'h0000, OP_FADD, 16'b0001, FP_TWO);
      expect_sector(2, 30'h0800, OP_IADD, 16'b0001, 32'd3);
      expect_response(3, RSP_FENCE);
      drain();
      close_part();
      check_memory(30'h0000, FP_TWO);
      check_memory(30'h0800, combine(OP_IADD, FP_ONE, 32'd3));
      fence_and_read_counters(0, 4, 0, 2, 2);

      note("model: DR4, FP32 chain to a second line behind a wait, gap 0 to 10 (data-read stage without second read)");
      for (int gap = 0; gap <= 10; gap++) begin
        open_part($sformatf("DR4, gap %0d", gap));
        update(OP_FADD, 30'h0000, FP_ONE);
        gap_after(gap);
        update(OP_FADD, 30'h0800, FP_ONE);
        update(OP_FADD, 30'h0800, FP_TWO);
        update(OP_FADD, 30'h0000, FP_FOUR);
        flush_beat(1'b1);
        expect_sector(0, 30'h0000, OP_FADD, 16'b0001, FP_FIVE);
        expect_sector(0, 30'h0800, OP_FADD, 16'b0001, FP_THREE);
        expect_response(1, RSP_FENCE);
        drain();
        close_part();
        check_memory(30'h0000, FP_FIVE);
        check_memory(30'h0800, FP_THREE);
        fence_and_read_counters(2, 2, 0, 0, 2);
      end

      note("model: DR5, FLUSH in the cycle after an FP32 chain behind a miss (walk starts on an empty input buffer)");
      open_part("DR5");
      update(OP_FADD, 30'h0000, FP_ONE);
      update(OP_IADD, 30'h1001, 32'd1);
      update(OP_FADD, 30'h0000, FP_TWO);
      update(OP_FADD, 30'h0000, FP_FOUR);
      flush_beat();
      expect_sector(0, 30'h0000, OP_FADD, 16'b0001, FP_SEVEN);
      expect_sector(0, 30'h1000, OP_IADD, 16'b0010, 32'd1);
      expect_response(1, RSP_FLUSH);
      drain();
      close_part();
      check_memory(30'h0000, FP_SEVEN);
      check_memory(30'h1001, 32'd1);
      fence_and_read_counters(2, 2, 0, 0, 2);

      note("model: FP32 wait, a conflict behind an FADD that waits for its older sum (no FP32 wait)");
      open_part("FP32 wait");
      update(OP_FADD, 30'h0000, FP_ONE);
      update(OP_IADD, 30'h1001, 32'd1);
      update(OP_FADD, 30'h0000, FP_TWO);
      update(OP_IADD, 30'h0000, 32'd5);
      flush_beat();
      expect_sector(0, 30'h0000, OP_FADD, 16'b0001, FP_THREE);
      expect_sector(1, 30'h0000, OP_IADD, 16'b0001, 32'd5);
      expect_sector(1, 30'h1000, OP_IADD, 16'b0010, 32'd1);
      expect_response(2, RSP_FLUSH);
      drain();
      close_part();
      check_memory(30'h0000, combine(OP_IADD, FP_THREE, 32'd5));
      fence_and_read_counters(1, 3, 0, 1, 2);

      note("model: conflict wait, two conflicts on one line in consecutive cycles (no conflict wait)");
      open_part("conflict wait");
      update(OP_FADD, 30'h0001, FP_ONE);
      update(OP_IADD, 30'h0000, 32'd5);
      update(OP_FADD, 30'h0000, FP_TWO);
      update(OP_FADD, 30'h0000, FP_FOUR);
      flush_beat();
      expect_sector(0, 30'h0000, OP_FADD, 16'b0010, FP_ONE);
      expect_sector(1, 30'h0000, OP_IADD, 16'b0001, 32'd5);
      expect_sector(2, 30'h0000, OP_FADD, 16'b0001, FP_SIX);
      expect_response(3, RSP_FLUSH);
      drain();
      close_part();
      check_memory(30'h0000, combine(OP_FADD, 32'd5, FP_SIX));
      check_memory(30'h0001, FP_ONE);
      fence_and_read_counters(1, 3, 0, 2, 1);

      note("model: history register, a sum that leaves the forward window while a conflict waits, both gaps 0 to 4");
      for (int first_gap = 0; first_gap <= 4; first_gap++) begin
        for (int second_gap = 0; second_gap <= 4; second_gap++) begin
          open_part($sformatf("history register, gaps %0d and %0d", first_gap, second_gap));
          update(OP_IADD, 30'h0000, 32'd1);
          update(OP_FADD, 30'h0000, FP_TWO);
          gap_after(first_gap);
          update(OP_FADD, 30'h0001, FP_THREE);
          gap_after(second_gap);
          update(OP_FADD, 30'h0000, FP_FOUR);
          flush_beat();
          expect_sector(0, 30'h0000, OP_IADD, 16'b0001, 32'd1);
          expect_sector(1, 30'h0000, OP_FADD, 16'b0011, FP_SIX, FP_THREE);
          expect_response(2, RSP_FLUSH);
          drain();
          close_part();
          check_memory(30'h0000, FP_SIX);
          check_memory(30'h0001, FP_THREE);
          fence_and_read_counters(2, 2, 0, 1, 1);
        end
      end

      // The memory word starts at -4.0, where the two orders of the first two sectors give
      // different images.
      note("model: issue case 2, FADD then IADD partials of one sector held in bank 0's egress (egress taken newest first)");
      open_part("issue case 2");
      credit_hold = 1'b1;
      for (int line = 1; line <= 4; line++) update(OP_IADD, 30'(line * 32'h800), 32'd1);
      flush_beat();
      drain();
      if (credit_release.size() != WB_CREDITS) begin
        error($sformatf("%s: the atomic unit holds %0d sectors, expected %0d", part_name, credit_release.size(), WB_CREDITS));
      end
      model.memory[30'h0000] = 32'hC080_0000;
      update(OP_FADD, 30'h0000, FP_ONE);
      update(OP_IADD, 30'h0000, 32'd1);
      update(OP_FADD, 30'h0000, FP_TWO);
      end_beat();
      step(40);
      flush_beat();
      step(60);
      credit_hold = 1'b0;
      for (int line = 1; line <= 4; line++) expect_sector(0, 30'(line * 32'h800), OP_IADD, 16'b0001, 32'd1);
      expect_response(1, RSP_FLUSH);
      expect_sector(2, 30'h0000, OP_FADD, 16'b0001, FP_ONE);
      expect_sector(3, 30'h0000, OP_IADD, 16'b0001, 32'd1);
      expect_sector(4, 30'h0000, OP_FADD, 16'b0001, FP_TWO);
      expect_response(5, RSP_FLUSH);
      drain();
      close_part();
      check_memory(30'h0000, combine(OP_FADD, combine(OP_IADD, combine(OP_FADD, 32'hC080_0000, FP_ONE), 32'd1), FP_TWO));
      fence_and_read_counters(0, 7, 0, 2, 5);

      note("model: DR6, reset with a sector held by the atomic unit (atomic unit keeps its sectors over reset)");
      for (int offset = 0; offset < 4; offset++) begin
        quiet_clear();
        credit_hold = 1'b1;
        seen = sectors_seen;
        update(OP_FADD, 30'h0000, FP_ONE);
        update(OP_IADD, 30'h0000, 32'd5);
        end_beat();
        while (sectors_seen == seen) step();
        step(offset);
        reset_unit(8);
        credit_hold = 1'b0;
        after_reset($sformatf("DR6, reset %0d cycles after the sector", offset));
      end

      note("model: four-phase done, FLUSH after a FENCE whose done is still high (done taken as a level)");
      open_part("four-phase done");
      update(OP_FADD, 30'h0000, FP_ONE);
      update(OP_IADD, 30'h0010, 32'd1);
      flush_lane(1'b1);
      update(OP_FADD, 30'h0000, FP_TWO);
      flush_beat();
      expect_sector(0, 30'h0000, OP_FADD, 16'b0001, FP_ONE);
      expect_sector(0, 30'h0010, OP_IADD, 16'b0001, 32'd1);
      expect_response(1, RSP_FENCE);
      expect_sector(2, 30'h0000, OP_FADD, 16'b0001, FP_TWO);
      expect_response(3, RSP_FLUSH);
      drain();
      close_part();
      check_memory(30'h0000, FP_THREE);
      fence_and_read_counters(0, 3, 0, 0, 3);

      note("model: FENCE with its sector's credit withheld (FENCE without the credit)");
      open_part("FENCE waits for credits");
      credit_hold = 1'b1;
      seen = responses_taken;
      update(OP_FADD, 30'h0000, FP_ONE);
      flush_lane(1'b1);
      end_beat();
      step(200);
      if (responses_taken != seen) error($sformatf("%s: FENCE answered with a writeback credit outstanding", part_name));
      credit_hold = 1'b0;
      expect_sector(0, 30'h0000, OP_FADD, 16'b0001, FP_ONE);
      expect_response(1, RSP_FENCE);
      drain();
      close_part();
      if (response_cycle(0) >= 0 && response_cycle(0) <= last_credit_cycle) begin
        error($sformatf("%s: FENCE answered at cycle %0d, before its credit returned at %0d", part_name,
                        response_cycle(0), last_credit_cycle));
      end
      fence_and_read_counters(0, 1, 0, 0, 1);
    endtask

  endclass

  // MAIN
  initial begin
    test_sequence tests;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = -1;
    model = new();
    tests = new();
    rng = new(longint'(seed));

    // first reset, of the minimum length in the reset run
    reset_left = (test_name == "reset") ? 8 : 12;
    if (test_name == "reset") tests.first_access();
    tests.step(1);
    while (!rst_n) tests.step();

    case (test_name)
      "workload":  tests.test_workload();
      "int_count": tests.test_int_count();
      "fp":        tests.test_fp();
      "evict":     tests.test_evict();
      "flush":     tests.test_flush();
      "credit":    tests.test_credit();
      "skewed":    tests.test_skewed();
      "reset":     tests.test_reset();
      "random":    tests.test_random();
      "model":     tests.test_model();
      default:     error($sformatf("unknown test %s", test_name));
    endcase
    tests.step(20);
    if (in_queue.size() != 0 || model.responses.size() != 0) error("the run ended with work outstanding");
    finish_run();
  end

endmodule
