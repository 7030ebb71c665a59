// Unit bench of the ingress partition with bank, top and response-side models.
`timescale 1ns / 1ps

module ingress_tb;

  // RUN SETTINGS
  string       test;
  int unsigned seed;
  int          beats;
  int          valid_percent;
  int          ready_percent;
  int          drain_percent;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic [255:0] in_data;
  logic         in_ready;
  logic         rsp_valid;
  logic [63:0]  rsp_data;
  logic         rsp_ready;
  logic [3:0]   upd_valid;
  logic [3:0][27:0] upd_addr;
  logic [3:0][31:0] upd_operand;
  logic [3:0][5:0]  upd_op;
  logic [3:0]   upd_credit;
  logic         ctl_flush_req;
  logic         ctl_fence;
  logic         ctl_done;
  logic [3:0]   evt_hit;
  logic [3:0]   evt_miss;
  logic [3:0]   evt_capacity;
  logic [3:0]   evt_conflict;
  logic [3:0]   evt_flush;
  logic         evt_sector;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = 4'd0;
  logic [3:0]   scan_out;

  sau_ingress dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_ready      (in_ready),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .rsp_ready     (rsp_ready),
    .upd0_valid    (upd_valid[0]),
    .upd0_addr     (upd_addr[0]),
    .upd0_operand  (upd_operand[0]),
    .upd0_op       (upd_op[0]),
    .upd0_credit   (upd_credit[0]),
    .upd1_valid    (upd_valid[1]),
    .upd1_addr     (upd_addr[1]),
    .upd1_operand  (upd_operand[1]),
    .upd1_op       (upd_op[1]),
    .upd1_credit   (upd_credit[1]),
    .upd2_valid    (upd_valid[2]),
    .upd2_addr     (upd_addr[2]),
    .upd2_operand  (upd_operand[2]),
    .upd2_op       (upd_op[2]),
    .upd2_credit   (upd_credit[2]),
    .upd3_valid    (upd_valid[3]),
    .upd3_addr     (upd_addr[3]),
    .upd3_operand  (upd_operand[3]),
    .upd3_op       (upd_op[3]),
    .upd3_credit   (upd_credit[3]),
    .ctl_flush_req (ctl_flush_req),
    .ctl_fence     (ctl_fence),
    .ctl_done      (ctl_done),
    .evt_hit       (evt_hit),
    .evt_miss      (evt_miss),
    .evt_capacity  (evt_capacity),
    .evt_conflict  (evt_conflict),
    .evt_flush     (evt_flush),
    .evt_sector    (evt_sector)
  );

  initial clk = 1'b0;
  always #0.588 clk = ~clk;

  // MODEL STATE
  typedef struct {
    logic [3:0] kind;
    logic [7:0] tag;
    int         ahead [4];
  } flush_t;

  logic [65:0] expected [4][$];
  int          pushed [4];
  int          delivered [4];
  logic [63:0] expected_rsp [$];
  logic        rsp_checked [$];
  flush_t      flushes [$];
  logic [255:0] packets [$];
  logic [3:0]  region [4];
  int unsigned model_accepted;
  int unsigned model_events [8];

  int          errors;
  int          seen_flush;
  int          seen_read;
  int          seen_region;
  longint      cycle;
  int          beats_sent;
  longint      updates_sent;
  bit          source_on;
  bit          in_reset;
  bit          reset_seen;     // rst_n was low at the previous edge
  bit          shifting;       // scan shift and the reset after it

  // bank side
  int          bank_fill [4];
  int          credit_owed [4];
  int          tag_walk [4];
  int          bank_hold [4];   // cycles left without a drain
  int          stall_bank;

  // top side
  int          done_delay;
  bit          flush_seen;

  task automatic fail(input string what);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, what);
  endtask

  task automatic model_reset();
    for (int b = 0; b < 4; b++) begin
      expected[b].delete();
      pushed[b]      = 0;
      delivered[b]   = 0;
      bank_fill[b]   = 0;
      credit_owed[b] = 0;
      tag_walk[b]    = 12 + b;
      bank_hold[b]   = 0;
      region[b]      = 4'd0;
    end
    expected_rsp.delete();
    rsp_checked.delete();
    flushes.delete();
    model_accepted = 0;
    for (int i = 0; i < 8; i++) begin
      model_events[i] = 0;
    end
    done_delay = -1;
    flush_seen = 0;
  endtask

  // LANE MAKERS
  function automatic logic [63:0] update_lane(input logic [1:0] op, input logic [1:0] bank_index);
    logic [29:0] address;
    address = 30'($urandom);
    address[5:4] = bank_index;
    return {op, address, 32'($urandom)};
  endfunction

  function automatic logic [63:0] config_lane(input logic [3:0] code, input logic [7:0] tag,
                                              input logic [17:0] argument, input logic [31:0] data);
    return {2'd3, code, tag, argument, data};
  endfunction

  function automatic logic [63:0] random_lane();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 72) begin
      return update_lane(2'($urandom_range(0, 2)), 2'($urandom));
    end else if (pick < 80) begin
      return config_lane(4'($urandom_range(6, 15)) & {4{pick[0]}}, 8'($urandom), 18'($urandom), 32'($urandom));
    end else if (pick < 88) begin
      return config_lane(4'd1, 8'($urandom), 18'($urandom), 32'($urandom));
    end else if (pick < 93) begin
      return config_lane(4'd4, 8'($urandom), 18'd0, 32'($urandom));
    end else if (pick < 95 && test != "counters") begin
      return config_lane(4'd5, 8'($urandom), pick[0] ? 18'h8 : 18'h0, 32'($urandom));
    end else if (pick < 98) begin
      return config_lane(4'd2, 8'($urandom), 18'($urandom), 32'($urandom));
    end else begin
      return config_lane(4'd3, 8'($urandom), 18'($urandom), 32'($urandom));
    end
  endfunction

  function automatic logic [255:0] next_beat();
    logic [255:0] beat;
    logic [1:0]   order [4];
    int           swap;
    logic [1:0]   keep;
    case (test)
      "balanced": begin
        for (int j = 0; j < 4; j++) begin
          order[j] = 2'(j);
        end
        for (int j = 3; j > 0; j--) begin
          swap = $urandom_range(0, j);
          keep = order[j];
          order[j] = order[swap];
          order[swap] = keep;
        end
        for (int j = 0; j < 4; j++) begin
          beat[64*j +: 64] = update_lane(2'($urandom_range(0, 2)), order[j]);
        end
      end
      "skewed": begin
        for (int j = 0; j < 4; j++) begin
          beat[64*j +: 64] = update_lane(2'($urandom_range(0, 2)), 2'd0);
        end
      end
      "stall": begin
        for (int j = 0; j < 4; j++) begin
          beat[64*j +: 64] = update_lane(2'($urandom_range(0, 2)),
                                         $urandom_range(0, 3) != 0 ? 2'(stall_bank) : 2'($urandom));
        end
      end
      default: begin
        for (int j = 0; j < 4; j++) begin
          beat[64*j +: 64] = random_lane();
        end
      end
    endcase
    return beat;
  endfunction

  // REFERENCE MODEL
  // Lanes are taken in order as the beat is accepted; the partition must produce the same
  // per-bank update order, responses and flush points.
  task automatic model_beat(input logic [255:0] beat);
    logic [63:0] lane;
    logic [1:0]  op;
    logic [3:0]  code;
    logic [29:0] address;
    logic [65:0] item;
    flush_t      record;
    for (int j = 0; j < 4; j++) begin
      lane    = beat[64*j +: 64];
      op      = lane[63:62];
      code    = lane[61:58];
      address = lane[61:32];
      if (op != 2'd3) begin
        item = {region[address[29:28]], 1'b0, op != 2'd0, address[29:6], address[3:0],
                op == 2'd2 ? 32'd1 : lane[31:0]};
        expected[address[5:4]].push_back(item);
        pushed[address[5:4]]++;
        model_accepted++;
      end else begin
        case (code)
          4'd1: begin
            region[lane[33:32]] = lane[3:0];
            seen_region++;
          end
          4'd2, 4'd3: begin
            seen_flush++;
            record.kind = code;
            record.tag  = lane[57:50];
            for (int b = 0; b < 4; b++) begin
              record.ahead[b] = pushed[b];
            end
            flushes.push_back(record);
            expected_rsp.push_back({code, lane[57:50], 52'd0});
            rsp_checked.push_back(1'b1);
          end
          4'd4: begin
            seen_read++;
            expected_rsp.push_back({4'd1, lane[57:50], 17'd0, lane[34:32],
                                    lane[34:32] == 3'd0 ? model_accepted : model_events[lane[34:32]]});
            rsp_checked.push_back(lane[34:32] == 3'd0 || test == "counters");
          end
          4'd5: begin
            if (lane[35] || lane[34:32] == 3'd0) begin
              model_accepted = 0;
            end
            for (int i = 1; i < 8; i++) begin
              if (lane[35] || lane[34:32] == 3'(i)) begin
                model_events[i] = 0;
              end
            end
          end
          default: begin
          end
        endcase
      end
    end
  endtask

  // SOURCE
  always @(posedge clk) begin
    if (shifting && rst_n) begin
      in_valid <= 1'($urandom);
      in_data  <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end else if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      if (in_valid && in_ready) begin
        model_beat(in_data);
        beats_sent++;
        for (int j = 0; j < 4; j++) begin
          if (in_data[64*j+63 -: 2] != 2'd3) begin
            updates_sent++;
          end
        end
      end
      if (!in_valid || in_ready) begin
        if (packets.size() != 0) begin
          in_valid <= 1'b1;
          in_data  <= packets.pop_front();
        end else if (source_on && beats_sent + 32'(in_valid && in_ready) < beats
            && $urandom_range(0, 99) < valid_percent) begin
          in_valid <= 1'b1;
          in_data  <= next_beat();
        end else begin
          in_valid <= 1'b0;
          in_data  <= {4{config_lane(4'd0, 8'd0, 18'd0, 32'hdead_beef)}};
        end
      end
    end
  end

  // BANK MODELS
  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      upd_credit[b] <= shifting && rst_n;
      if (!rst_n || shifting) begin
        continue;
      end
      if (upd_valid[b]) begin
        if (expected[b].size() == 0) begin
          fail($sformatf("bank %0d got an update that no lane made", b));
        end else if (expected[b][0] != {upd_op[b], upd_addr[b], upd_operand[b]}) begin
          fail($sformatf("bank %0d got %h, expected %h", b,
                         {upd_op[b], upd_addr[b], upd_operand[b]}, expected[b][0]));
          void'(expected[b].pop_front());
        end else begin
          void'(expected[b].pop_front());
        end
        delivered[b]++;
        bank_fill[b]++;
        if (bank_fill[b] > 4) begin
          fail($sformatf("bank %0d input buffer overflow", b));
        end
        if (ctl_flush_req || ctl_done) begin
          fail($sformatf("bank %0d got an update during a flush", b));
        end
      end
      if (tag_walk[b] > 0) begin
        tag_walk[b]--;
        if (tag_walk[b] == 0) begin
          credit_owed[b] = 4;
        end
      end else if (bank_hold[b] > 0) begin
        bank_hold[b]--;
      end else if (bank_fill[b] > 0 && $urandom_range(0, 99) < drain_percent) begin
        bank_fill[b]--;
        credit_owed[b]++;
      end
      if (credit_owed[b] > 0) begin
        credit_owed[b]--;
        upd_credit[b] <= 1'b1;
      end
    end
  end

  // BANK STALLS
  // Most lanes go to the held bank, so its queue fills while no credit returns and the
  // beats behind find it full in every lane position.
  always @(posedge clk) begin
    if (rst_n && test == "stall" && cycle % 64 == 0) begin
      stall_bank = $urandom_range(0, 3);
      bank_hold[stall_bank] = $urandom_range(30, 50);
    end
  end

  // TOP MODEL: FLUSH AND FENCE COMPLETION
  always @(posedge clk) begin
    if (shifting && rst_n) begin
      ctl_done <= 1'($urandom);
    end else if (!rst_n) begin
      ctl_done <= 1'b0;
    end else if (ctl_flush_req && !ctl_done) begin
      if (!flush_seen) begin
        flush_seen = 1;
        if (flushes.size() == 0) begin
          fail("flush request with no FLUSH or FENCE lane");
        end else begin
          for (int b = 0; b < 4; b++) begin
            if (delivered[b] != flushes[0].ahead[b]) begin
              fail($sformatf("flush request with bank %0d at %0d of %0d updates", b,
                             delivered[b], flushes[0].ahead[b]));
            end
          end
          if (ctl_fence != (flushes[0].kind == 4'd3)) begin
            fail("ctl_fence does not match the packet");
          end
        end
        done_delay = $urandom_range(2, 12);
      end
      if ((bank_fill[0] | bank_fill[1] | bank_fill[2] | bank_fill[3]) == 0) begin
        if (done_delay == 0) begin
          ctl_done <= 1'b1;
        end else begin
          done_delay--;
        end
      end
    end else if (!ctl_flush_req && ctl_done) begin
      if (flush_seen) begin
        flush_seen = 0;
        done_delay = $urandom_range(0, 5);
        void'(flushes.pop_front());
      end
      if (done_delay == 0) begin
        ctl_done <= 1'b0;
      end else begin
        done_delay--;
      end
    end
  end

  // RESPONSE SINK
  always @(posedge clk) begin
    if (shifting && rst_n) begin
      rsp_ready <= 1'($urandom);
    end else if (!rst_n) begin
      rsp_ready <= 1'b0;
    end else begin
      if (rsp_valid && rsp_ready) begin
        if (expected_rsp.size() == 0) begin
          fail($sformatf("response %h with no packet", rsp_data));
        end else begin
          if (rsp_checked[0] ? rsp_data != expected_rsp[0] : rsp_data[63:32] != expected_rsp[0][63:32]) begin
            fail($sformatf("response %h, expected %h", rsp_data, expected_rsp[0]));
          end
          void'(expected_rsp.pop_front());
          void'(rsp_checked.pop_front());
        end
      end
      rsp_ready <= $urandom_range(0, 99) < ready_percent;
    end
  end

  // EVENT SOURCE
  always @(posedge clk) begin
    evt_hit      <= 4'd0;
    evt_miss     <= 4'd0;
    evt_capacity <= 4'd0;
    evt_conflict <= 4'd0;
    evt_flush    <= 4'd0;
    evt_sector   <= 1'b0;
    if (rst_n && (shifting || (test == "counters" && source_on))) begin
      evt_hit      <= 4'($urandom);
      evt_miss     <= 4'($urandom);
      evt_capacity <= 4'($urandom);
      evt_conflict <= 4'($urandom);
      evt_flush    <= 4'($urandom);
      evt_sector   <= 1'($urandom);
    end
  end

  always @(posedge clk) begin
    if (shifting) begin
      // counted from the reset that ends the shift
    end else if (rst_n && reset_seen == 0) begin
      model_events[1] += $countones(evt_hit);
      model_events[2] += $countones(evt_miss);
      model_events[3] += $countones(evt_capacity);
      model_events[4] += $countones(evt_conflict);
      model_events[5] += $countones(evt_flush);
      model_events[6] += 32'(evt_sector);
    end
    if (rst_n && !shifting && in_valid && !in_ready) begin
      model_events[7]++;
    end
  end

  // PORT CHECKS IN RESET
  always @(posedge clk) begin
    cycle++;
    if (reset_seen) begin
      if (in_ready || rsp_valid || upd_valid != 4'd0 || ctl_flush_req) begin
        fail("a port offers or accepts a transfer in reset");
      end
    end
    reset_seen <= !rst_n;
  end

  // SCAN SHIFT
  always @(posedge clk) begin
    scan_in <= (shifting && rst_n) ? 4'($urandom) : 4'd0;
  end

  // SEQUENCES
  task automatic apply_reset(input int length);
    rst_n <= 1'b0;
    repeat (length) @(posedge clk);
    model_reset();
    rst_n <= 1'b1;
  endtask

  // In the shift every input but rst_n is random and the update credits are held high, while
  // the models stand still. rst_n falls with scan_en, and the models start again as it rises.
  task automatic scan_shift(input int length);
    shifting = 1'b1;
    scan_en <= 1'b1;
    repeat (length) @(posedge clk);
    scan_en <= 1'b0;
    apply_reset(8);
    shifting = 1'b0;
  endtask

  task automatic wait_idle(input int limit);
    int idle;
    idle = 0;
    for (int t = 0; t < limit && idle < 40; t++) begin
      @(posedge clk);
      if (expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size() == 0
          && expected_rsp.size() == 0 && flushes.size() == 0 && !in_valid) begin
        idle++;
      end else begin
        idle = 0;
      end
    end
    if (idle < 40) begin
      fail($sformatf("not idle: queued %0d %0d %0d %0d, responses %0d, flushes %0d",
                     expected[0].size(), expected[1].size(), expected[2].size(),
                     expected[3].size(), expected_rsp.size(), flushes.size()));
    end
  endtask

  // A directed beat, sent once the random source is off; returns when its responses are in.
  task automatic send_packets(input logic [255:0] beat);
    source_on = 0;
    packets.push_back(beat);
    @(posedge clk);
    while (packets.size() != 0 || in_valid) @(posedge clk);
    while (expected_rsp.size() != 0 || flushes.size() != 0) @(posedge clk);
  endtask

  // Random traffic with bank events until count more beats are in, then a quiet spell.
  task automatic traffic(input int count);
    beats = beats_sent + count;
    source_on = 1;
    wait (beats_sent >= beats);
    source_on = 0;
    repeat (20) @(posedge clk);
  endtask

  task automatic read_counters(input logic [7:0] tag);
    send_packets({config_lane(4'd4, tag, 18'd3, 32'd0), config_lane(4'd4, tag, 18'd2, 32'd0),
                  config_lane(4'd4, tag, 18'd1, 32'd0), config_lane(4'd4, tag, 18'd0, 32'd0)});
    send_packets({config_lane(4'd4, tag, 18'd7, 32'd0), config_lane(4'd4, tag, 18'd6, 32'd0),
                  config_lane(4'd4, tag, 18'd5, 32'd0), config_lane(4'd4, tag, 18'd4, 32'd0)});
  endtask

  initial begin
    longint start_cycle;
    longint start_updates;
    real    rate;

    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    beats = 3000;
    valid_percent = 80;
    ready_percent = 50;
    drain_percent = 60;
    if (test == "balanced" || test == "skewed") begin
      beats = 2000;
      valid_percent = 100;
      ready_percent = 100;
      drain_percent = 100;
    end
    if (test == "stall") begin
      beats = 1500;
      valid_percent = 100;
    end
    errors = 0;
    cycle = 0;
    beats_sent = 0;
    updates_sent = 0;
    source_on = 0;
    shifting = 0;
    rsp_ready = 0;
    in_valid = 0;
    in_data = '0;
    upd_credit = '0;
    ctl_done = 0;
    model_reset();

    apply_reset(10);
    repeat (30) @(posedge clk);

    case (test)
      "balanced", "skewed": begin
        source_on = 1;
        repeat (200) @(posedge clk);
        start_cycle = cycle;
        start_updates = updates_sent;
        repeat (1000) @(posedge clk);
        rate = real'(updates_sent - start_updates) / real'(cycle - start_cycle);
        $display("FIGURE updates_per_cycle %0.3f", rate);
        if (test == "balanced" && rate < 3.95) fail($sformatf("balanced rate %0.3f", rate));
        if (test == "skewed" && rate < 0.95) fail($sformatf("skewed rate %0.3f", rate));
        wait (beats_sent >= beats);
        wait_idle(4000);
      end
      "reset": begin
        for (int round = 0; round < 6; round++) begin
          beats_sent = 0;
          beats = 400;
          source_on = 1;
          repeat ($urandom_range(20, 300)) @(posedge clk);
          source_on = 0;
          apply_reset(8 + round);
          repeat ($urandom_range(0, 3)) @(posedge clk);
        end
        beats_sent = 0;
        beats = 500;
        source_on = 1;
        wait (beats_sent >= beats);
        wait_idle(8000);

        // scan shift in mid-traffic, then a reset and checked traffic
        for (int round = 0; round < 2; round++) begin
          int length;
          beats_sent = 0;
          beats = 400;
          source_on = 1;
          repeat ($urandom_range(150, 300)) @(posedge clk);
          source_on = 0;
          length = $urandom_range(200, 500);
          $display("cycle %0d: shift for %0d cycles", cycle, length);
          scan_shift(length);
          beats_sent = 0;
          beats = 300;
          source_on = 1;
          wait (beats_sent >= beats);
          wait_idle(8000);
        end
      end
      "counters": begin
        traffic(300);
        for (int i = 0; i < 8; i += 2) begin
          send_packets({config_lane(4'd4, 8'(i + 1), 18'(i + 1), 32'd0),
                        config_lane(4'd4, 8'(i), 18'(i), 32'd0),
                        update_lane(2'd1, 2'(i / 2)),
                        config_lane(4'd4, 8'(i), 18'd0, 32'd0)});
        end

        // clear by index
        // Each clear sits between two updates, so accepted is never zero when another
        // index is cleared, and every counter is read after every clear.
        for (int i = 0; i < 8; i++) begin
          if (i > 0 && model_events[i] == 0) fail($sformatf("counter %0d is zero before its clear", i));
          send_packets({config_lane(4'd4, 8'h10, 18'(i), 32'd0), update_lane(2'd1, 2'(i)),
                        config_lane(4'd5, 8'h10, 18'(i), 32'd0), update_lane(2'd2, 2'(i))});
          read_counters(8'(8'h10 + i));
        end

        // clear all
        traffic(100);
        send_packets({config_lane(4'd4, 8'h77, 18'd7, 32'd0), config_lane(4'd4, 8'h70, 18'd0, 32'd0),
                      config_lane(4'd5, 8'h00, 18'h8, 32'd0), config_lane(4'd3, 8'h55, 18'd0, 32'd0)});
        send_packets({config_lane(4'd4, 8'h66, 18'd6, 32'd0), config_lane(4'd4, 8'h61, 18'd1, 32'd0),
                      update_lane(2'd2, 2'd3), config_lane(4'd4, 8'h60, 18'd0, 32'd0)});

        // reset of idle counters
        // No event or lane is counted during this reset, so only the reset itself can clear them.
        traffic(100);
        wait_idle(4000);
        if (model_accepted == 0) fail("accepted is zero before the reset");
        for (int i = 1; i < 8; i++) begin
          if (model_events[i] == 0) fail($sformatf("counter %0d is zero before the reset", i));
        end
        read_counters(8'h20);
        apply_reset(8);
        read_counters(8'h30);
        wait_idle(4000);
      end
      "stall": begin
        source_on = 1;
        wait (beats_sent >= beats);
        source_on = 0;
        wait_idle(20000);
        $display("stall cycles %0d", model_events[7]);
        if (model_events[7] < 1000) fail("the input stalled too little for full queues");
      end
      default: begin
        source_on = 1;
        wait (beats_sent >= beats);
        source_on = 0;
        send_packets({config_lane(4'd3, 8'haa, 18'd0, 32'd0), update_lane(2'd0, 2'd1),
                      config_lane(4'd2, 8'hbb, 18'd0, 32'd0), update_lane(2'd1, 2'd2)});
        wait_idle(20000);
      end
    endcase

    $display("beats %0d, updates %0d, cycles %0d, flushes %0d, reads %0d, region writes %0d",
             beats_sent, updates_sent, cycle, seen_flush, seen_read, seen_region);
    $display("FIGURE cycles %0d", cycle);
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
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
