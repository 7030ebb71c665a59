// Unit testbench of the top's reset control, egress, arbiter, credit counter and fence unit.
`timescale 1ns/1ps
module top_unit_tb;

  localparam int WB_CREDITS  = 4;
  localparam int SECTOR_BITS = 558;
  localparam int MAX_CYCLES  = 40000;

  // CLOCK AND PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  always #0.588 clk = ~clk;

  logic              partition_rst_n;
  logic              logic_rst_n;
  logic [3:0]        evict_valid = '0;
  logic [3:0][511:0] evict_data = '0;
  logic [3:0][15:0]  evict_mask = '0;
  logic [3:0][23:0]  evict_line = '0;
  logic [3:0][5:0]   evict_op = '0;
  logic [3:0]        evict_credit;
  logic              wb_valid;
  logic [511:0]      wb_data;
  logic [15:0]       wb_mask;
  logic [25:0]       wb_addr;
  logic [5:0]        wb_op;
  logic              wb_credit = 1'b0;
  logic              evt_sector;
  logic [3:0]        bank_empty;
  logic              credits_full;
  logic [3:0]        flush_done = '0;
  logic              fence = 1'b0;
  logic              ctl_done;

  // DESIGN UNDER TEST
  sau_top_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .partition_rst_n (partition_rst_n),
    .logic_rst_n     (logic_rst_n)
  );

  sau_egress #(
    .WB_CREDITS (WB_CREDITS)
  ) u_egress (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .logic_rst_n  (logic_rst_n),
    .scan_en      (scan_en),
    .evict_valid  (evict_valid),
    .evict_data   (evict_data),
    .evict_mask   (evict_mask),
    .evict_line   (evict_line),
    .evict_op     (evict_op),
    .evict_credit (evict_credit),
    .wb_valid     (wb_valid),
    .wb_data      (wb_data),
    .wb_mask      (wb_mask),
    .wb_addr      (wb_addr),
    .wb_op        (wb_op),
    .wb_credit    (wb_credit),
    .evt_sector   (evt_sector),
    .bank_empty   (bank_empty),
    .credits_full (credits_full)
  );

  sau_top_fence u_fence (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .logic_rst_n  (logic_rst_n),
    .flush_done   (flush_done),
    .fence        (fence),
    .bank_empty   (bank_empty),
    .output_empty (~wb_valid),
    .credits_full (credits_full),
    .ctl_done     (ctl_done)
  );

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  int errors = 0;
  int cycle = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > MAX_CYCLES) begin
      $display("ERROR watchdog at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // KNOBS
  int  send_rate [4] = '{0, 0, 0, 0};  // percent per cycle
  int  credit_delay_min = 0;
  int  credit_delay_max = 0;
  bit  walk_request = 1'b0;
  bit  walk_fence = 1'b0;
  int  walk_left [4] = '{0, 0, 0, 0};
  bit  manual_done = 1'b0;
  bit  credit_noise = 1'b0;
  logic [3:0] manual_done_value = '0;

  // BANK MODELS
  // Each holds two egress credits after reset and sends only with one, as a bank does.
  logic [SECTOR_BITS-1:0] expected [4][$];
  int   bank_credit [4] = '{2, 2, 2, 2};
  logic [3:0] bank_credit_in = '0;
  int   done_delay [4] = '{0, 0, 0, 0};
  int   sectors_made = 0;

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      logic [511:0] data;
      logic [15:0]  mask;
      logic [23:0]  line;
      logic [5:0]   op;
      bit           go;

      if (!logic_rst_n) begin
        bank_credit[b] = 2;
        bank_credit_in[b] = 1'b0;
      end else begin
        bank_credit[b] = bank_credit[b] + int'(bank_credit_in[b]);
        bank_credit_in[b] = evict_credit[b];
        if (bank_credit[b] > 2) begin
          fail($sformatf("bank %0d got back more than two egress credits", b));
        end
      end

      go = 1'b0;
      if (partition_rst_n && logic_rst_n && bank_credit[b] > 0) begin
        if (walk_request) begin
          go = walk_left[b] > 0;
        end else begin
          go = pick(100) < send_rate[b];
        end
      end

      if (go) begin
        mask = next_random()[15:0];
        for (int w = 0; w < 16; w++) begin
          data[32*w +: 32] = mask[w] ? next_random() : 32'h0;
        end
        line = next_random()[23:0];
        op = next_random()[5:0];
        expected[b].push_back({op, line, mask, data});
        bank_credit[b] = bank_credit[b] - 1;
        if (walk_request) begin
          walk_left[b] = walk_left[b] - 1;
        end
        sectors_made++;
        evict_valid[b] <= 1'b1;
        evict_data[b] <= data;
        evict_mask[b] <= mask;
        evict_line[b] <= line;
        evict_op[b] <= op;
      end else begin
        evict_valid[b] <= 1'b0;
      end

      // Done rises after the walk with both credits back, and falls after the request.
      if (!partition_rst_n) begin
        flush_done[b] <= 1'b0;
      end else if (manual_done) begin
        flush_done[b] <= manual_done_value[b];
      end else if (walk_request && walk_left[b] == 0 && bank_credit[b] == 2 && !flush_done[b]) begin
        if (done_delay[b] == 0) begin
          flush_done[b] <= 1'b1;
        end else begin
          done_delay[b]--;
        end
      end else if (!walk_request && flush_done[b]) begin
        if (done_delay[b] == 0) begin
          flush_done[b] <= 1'b0;
        end else begin
          done_delay[b]--;
        end
      end
    end
  end

  // ATOMIC UNIT MODEL
  // Takes the same reset as the unit and returns one credit per sector, in order.
  int outstanding = 0;
  int credit_due [$];
  int sectors_taken = 0;

  // With credit_noise set it also drives wb_credit high until the unit's logic leaves reset,
  // which the unit must ignore.
  always @(posedge clk) begin
    if (credit_noise && !partition_rst_n) begin
      outstanding = 0;
      credit_due.delete();
      wb_credit <= 1'b1;
    end else if (!rst_n) begin
      outstanding = 0;
      credit_due.delete();
      wb_credit <= 1'b0;
    end else begin
      if (wb_valid) begin
        int due;
        outstanding++;
        sectors_taken++;
        if (outstanding > WB_CREDITS) begin
          fail($sformatf("atomic unit holds %0d sectors", outstanding));
        end
        due = cycle + credit_delay_min + pick(credit_delay_max - credit_delay_min + 1);
        if (credit_due.size() > 0 && credit_due[$] > due) begin
          due = credit_due[$];
        end
        credit_due.push_back(due);
      end
      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        outstanding--;
        wb_credit <= 1'b1;
      end else begin
        wb_credit <= 1'b0;
      end
    end
  end

  // EGRESS AND FENCE REFERENCE
  // A cycle model of the rules: per-bank FIFO order, round-robin over banks, send only with
  // a credit, credits ignored in reset, and the completion rule of FLUSH and FENCE.
  int   model_count [4] = '{0, 0, 0, 0};
  int   model_credit = WB_CREDITS;
  logic model_credit_in = 1'b0;
  int   model_last = 3;
  logic [3:0] model_done_seen = '0;
  logic model_fence_seen = 1'b0;
  logic expect_valid = 1'b0;
  logic [1:0] expect_bank = '0;
  logic [SECTOR_BITS-1:0] expect_sector = '0;
  logic [3:0] expect_credit = '0;
  logic expect_done = 1'b0;
  int   sends = 0;

  always @(posedge clk) begin
    logic [3:0] request;
    bit   send;
    int   chosen;
    bit   complete;

    if (wb_valid !== expect_valid) begin
      fail($sformatf("wb_valid %b, expected %b", wb_valid, expect_valid));
    end
    if (evt_sector !== expect_valid) begin
      fail("evt_sector differs from the sector sent");
    end
    if (expect_valid && wb_valid) begin
      if (wb_addr[1:0] !== expect_bank) begin
        fail($sformatf("sector from bank %0d, expected bank %0d", wb_addr[1:0], expect_bank));
      end else if ({wb_op, wb_addr[25:2], wb_mask, wb_data} !== expect_sector) begin
        fail($sformatf("sector of bank %0d out of order or corrupted", expect_bank));
      end
    end
    if (evict_credit !== expect_credit) begin
      fail($sformatf("evict_credit %b, expected %b", evict_credit, expect_credit));
    end
    if (ctl_done !== expect_done) begin
      fail($sformatf("ctl_done %b, expected %b", ctl_done, expect_done));
    end

    if (!logic_rst_n) begin
      for (int b = 0; b < 4; b++) begin
        model_count[b] = 0;
        expected[b].delete();
      end
      model_credit = WB_CREDITS;
      model_credit_in = 1'b0;
      model_last = 3;
      model_done_seen = '0;
      model_fence_seen = 1'b0;
      expect_valid = 1'b0;
      expect_credit = '0;
      if (!partition_rst_n) begin
        expect_done = 1'b0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        request[b] = model_count[b] > 0;
      end
      send = model_credit > 0 && request != 4'b0000;
      chosen = 0;
      for (int step = 4; step >= 1; step--) begin
        if (request[(model_last + step) % 4]) begin
          chosen = (model_last + step) % 4;
        end
      end

      complete = (&model_done_seen) && model_count[0] == 0 && model_count[1] == 0 &&
                 model_count[2] == 0 && model_count[3] == 0 && !wb_valid &&
                 (model_credit == WB_CREDITS || !model_fence_seen);
      if (!partition_rst_n) begin
        expect_done = 1'b0;
      end else if (complete) begin
        expect_done = 1'b1;
      end else if (model_done_seen == 4'b0000) begin
        expect_done = 1'b0;
      end
      model_done_seen = flush_done;
      model_fence_seen = fence;

      expect_credit = '0;
      if (send) begin
        expect_bank = 2'(chosen);
        expect_sector = expected[chosen].pop_front();
        model_count[chosen]--;
        model_last = chosen;
        expect_credit[chosen] = partition_rst_n;
        sends++;
      end
      expect_valid = send && partition_rst_n;
      model_credit = model_credit - int'(send) + int'(model_credit_in);
      model_credit_in = wb_credit;
      for (int b = 0; b < 4; b++) begin
        model_count[b] = model_count[b] + int'(evict_valid[b]);
      end
    end
  end

  // STEERING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // The synchronizer clears at once, so the partitions' reset falls with rst_n and not at an edge.
  task automatic apply_reset(int length, bit bypass);
    @(negedge clk);
    test_mode = bypass;
    rst_n = 1'b0;
    #0.1;
    if (partition_rst_n !== 1'b0) begin
      fail("partition reset still high 100 ps after rst_n fell");
    end
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    test_mode = 1'b0;
  endtask

  task automatic set_rates(int low, int high);
    for (int b = 0; b < 4; b++) begin
      send_rate[b] = low + pick(high - low + 1);
    end
  endtask

  task automatic drain();
    int guard;
    for (int b = 0; b < 4; b++) begin
      send_rate[b] = 0;
    end
    guard = 0;
    while ((expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size() > 0 ||
            outstanding > 0 || bank_empty != 4'hf) && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 2000) begin
      fail("egress did not drain");
    end
    wait_cycles(4);
  endtask

  // One FLUSH or FENCE: banks write back their lines, then raise done with credits back.
  task automatic flush(bit is_fence, int hold_credits);
    int guard;
    int walk_sectors;
    credit_delay_min = hold_credits;
    credit_delay_max = hold_credits;
    walk_sectors = 0;
    for (int b = 0; b < 4; b++) begin
      walk_left[b] = pick(5);
      walk_sectors += walk_left[b];
      done_delay[b] = pick(4);
    end
    @(negedge clk);
    fence = is_fence;
    walk_request = 1'b1;
    guard = 0;
    while (!ctl_done && guard < 3000) begin
      @(posedge clk);
      guard++;
    end
    if (!ctl_done) begin
      fail("ctl_done did not rise");
    end
    if (flush_done != 4'hf) begin
      fail("ctl_done high without every bank done");
    end
    if (bank_empty != 4'hf) begin
      fail("ctl_done high with a sector in the egress");
    end
    if (is_fence && outstanding != 0) begin
      fail("FENCE completed with sectors not yet credited");
    end
    if (!is_fence && hold_credits >= 40 && walk_sectors > 0 && outstanding == 0) begin
      fail("FLUSH waited for the writeback credits");
    end
    wait_cycles(pick(4));
    @(negedge clk);
    walk_request = 1'b0;
    for (int b = 0; b < 4; b++) begin
      done_delay[b] = pick(6);
    end
    guard = 0;
    while ((ctl_done || flush_done != 4'h0) && guard < 100) begin
      @(posedge clk);
      guard++;
    end
    if (ctl_done) begin
      fail("ctl_done did not fall");
    end
    credit_delay_min = 0;
    credit_delay_max = 0;
  endtask

  // SEQUENCE
  int window_start;
  int window_sends;
  int synced_edges;
  int seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h9E37_79B9 ^ 32'(seed);
    end
    void'(next_random());

    // reset and synchronizer delay
    rst_n = 1'b0;
    wait_cycles(10);
    if (partition_rst_n !== 1'b0 || logic_rst_n !== 1'b0 || wb_valid !== 1'b0 ||
        evict_credit !== 4'b0 || ctl_done !== 1'b0) begin
      fail("outputs not in reset");
    end
    @(negedge clk);
    rst_n = 1'b1;
    synced_edges = 0;
    while (partition_rst_n !== 1'b1 && synced_edges < 10) begin
      @(posedge clk);
      #0.1;
      synced_edges++;
    end
    if (synced_edges != 2) begin
      fail($sformatf("synchronized reset rose after %0d edges, expected 2", synced_edges));
    end
    @(posedge clk);
    #0.1;
    if (logic_rst_n !== 1'b1) begin
      fail("logic reset not one edge behind the partition reset");
    end

    // test mode bypass
    @(negedge clk);
    test_mode = 1'b1;
    rst_n = 1'b0;
    #0.1;
    if (partition_rst_n !== 1'b0) begin
      fail("test_mode does not bypass the synchronizer");
    end
    apply_reset(9, 1'b1);
    wait_cycles(3);

    // random traffic
    credit_delay_max = 6;
    for (int round = 0; round < 8; round++) begin
      set_rates(10, 90);
      wait_cycles(400);
    end
    drain();
    $display("random traffic: %0d sectors sent", sends);

    // full rate
    credit_delay_max = 0;
    set_rates(100, 100);
    wait_cycles(200);
    window_start = sends;
    wait_cycles(1000);
    window_sends = sends - window_start;
    $display("FIGURE sectors_per_1000_cycles %0d", window_sends);
    if (window_sends < 990) begin
      fail($sformatf("full-rate throughput %0d sectors in 1000 cycles", window_sends));
    end
    drain();

    // one bank only, so its two entries leave back to back
    send_rate[2] = 100;
    credit_delay_max = 10;
    wait_cycles(300);
    drain();

    // resets in mid-traffic, at every phase of a send
    for (int round = 0; round < 40; round++) begin
      credit_delay_max = pick(8);
      set_rates(30, 100);
      wait_cycles(20 + pick(40));
      apply_reset(8 + pick(4), round % 10 == 9);
      wait_cycles(pick(3));
    end
    drain();
    $display("after resets: %0d sectors sent", sends);

    // credits offered during reset are not counted
    credit_noise = 1'b1;
    credit_delay_min = 80;
    credit_delay_max = 80;
    set_rates(30, 100);
    wait_cycles(30);
    apply_reset(10, 1'b0);
    wait_cycles(4);
    credit_noise = 1'b0;
    wait_cycles(60);
    if (sends == 0 || outstanding != WB_CREDITS) begin
      fail($sformatf("after a reset with credits offered, %0d sectors are held", outstanding));
    end
    credit_delay_min = 0;
    credit_delay_max = 0;
    drain();

    // FLUSH and FENCE
    flush(1'b0, 0);
    flush(1'b1, 0);
    flush(1'b1, 60);
    flush(1'b0, 60);
    flush(1'b0, 5);
    flush(1'b1, 5);
    drain();

    // a bank that is still done from a previous operation must not complete the next alone
    @(negedge clk);
    manual_done = 1'b1;
    manual_done_value = 4'b0111;
    wait_cycles(20);
    if (ctl_done) begin
      fail("ctl_done with one bank not done");
    end
    @(negedge clk);
    manual_done_value = 4'b1111;
    wait_cycles(4);
    if (!ctl_done) begin
      fail("ctl_done did not rise with every bank done");
    end
    @(negedge clk);
    manual_done_value = 4'b1110;
    wait_cycles(6);
    if (!ctl_done) begin
      fail("ctl_done fell while a bank was still done");
    end
    @(negedge clk);
    manual_done_value = 4'b0000;
    wait_cycles(4);
    if (ctl_done) begin
      fail("ctl_done did not fall with every done low");
    end
    manual_done = 1'b0;

    // traffic again after the operations
    set_rates(50, 100);
    wait_cycles(100);
    drain();

    $display("sectors made %0d, sent %0d, taken %0d", sectors_made, sends, sectors_taken);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
