package sau_ref_pkg;

  // CODES
  localparam logic [1:0] OP_FADD   = 2'd0;
  localparam logic [1:0] OP_IADD   = 2'd1;
  localparam logic [1:0] OP_COUNT  = 2'd2;
  localparam logic [1:0] OP_CONFIG = 2'd3;

  localparam logic [3:0] CFG_NOP           = 4'd0;
  localparam logic [3:0] CFG_REGION_WRITE  = 4'd1;
  localparam logic [3:0] CFG_FLUSH         = 4'd2;
  localparam logic [3:0] CFG_FENCE         = 4'd3;
  localparam logic [3:0] CFG_COUNTER_READ  = 4'd4;
  localparam logic [3:0] CFG_COUNTER_CLEAR = 4'd5;

  localparam logic [3:0] RSP_COUNTER = 4'd1;
  localparam logic [3:0] RSP_FLUSH   = 4'd2;
  localparam logic [3:0] RSP_FENCE   = 4'd3;

  localparam int CNT_ACCEPTED = 0;
  localparam int CNT_HITS     = 1;
  localparam int CNT_MISSES   = 2;
  localparam int CNT_CAPACITY = 3;
  localparam int CNT_CONFLICT = 4;
  localparam int CNT_FLUSH    = 5;
  localparam int CNT_SECTORS  = 6;
  localparam int CNT_STALLS   = 7;

  localparam int WB_CREDITS = 4;
  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // Events of a counter that come from the banks or the top lag their cause by a few cycles.
  localparam int EVENT_SLACK = 8;

  // FP32 ADD
  // Exact sum of the aligned significands with 60 guard bits, then one rounding to nearest even.
  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    logic        sign_big;
    logic [7:0]  exp_a;
    logic [7:0]  exp_b;
    logic [7:0]  exp_big;
    logic [7:0]  exp_small;
    logic [22:0] frac_big;
    logic [22:0] frac_small;
    logic [85:0] larger;
    logic [85:0] smaller;
    logic [85:0] sum;
    logic [85:0] kept;
    logic [85:0] rest;
    logic [85:0] half;
    logic        subtract;
    int          shift;
    int          lead;
    int          drop;
    int          exp_result;

    exp_a = a[30:23];
    exp_b = b[30:23];

    // NaN and infinity
    if ((exp_a == 8'hFF && a[22:0] != 0) || (exp_b == 8'hFF && b[22:0] != 0)) return QUIET_NAN;
    if (exp_a == 8'hFF && exp_b == 8'hFF) return (a[31] == b[31]) ? a : QUIET_NAN;
    if (exp_a == 8'hFF) return a;
    if (exp_b == 8'hFF) return b;

    // zeros, subnormals read as zero
    if (exp_a == 0 && exp_b == 0) return {a[31] & b[31], 31'd0};
    if (exp_a == 0) return b;
    if (exp_b == 0) return a;

    // order by magnitude
    if (a[30:0] >= b[30:0]) begin
      sign_big   = a[31];
      exp_big    = exp_a;
      frac_big   = a[22:0];
      exp_small  = exp_b;
      frac_small = b[22:0];
    end else begin
      sign_big   = b[31];
      exp_big    = exp_b;
      frac_big   = b[22:0];
      exp_small  = exp_a;
      frac_small = a[22:0];
    end
    subtract = a[31] != b[31];

    // align
    larger  = {2'b00, 1'b1, frac_big, 60'd0};
    smaller = {2'b00, 1'b1, frac_small, 60'd0};
    shift = int'(exp_big) - int'(exp_small);
    if (shift > 62) begin
      smaller = 86'd1;
    end else if (shift > 0) begin
      logic sticky;
      sticky = (smaller & ((86'd1 << shift) - 86'd1)) != 0;
      smaller = smaller >> shift;
      smaller[0] = smaller[0] | sticky;
    end

    sum = subtract ? larger - smaller : larger + smaller;
    if (sum == 0) return 32'h0000_0000;

    // normalize and round
    lead = 0;
    for (int i = 85; i >= 0; i--) begin
      if (sum[i]) begin
        lead = i;
        break;
      end
    end
    exp_result = int'(exp_big) + lead - 83;
    drop = lead - 23;
    kept = sum >> drop;
    rest = sum & ((86'd1 << drop) - 86'd1);
    half = 86'd1 << (drop - 1);
    if (rest > half || (rest == half && kept[0])) kept = kept + 86'd1;
    if (kept[24]) begin
      kept = kept >> 1;
      exp_result = exp_result + 1;
    end

    if (exp_result >= 255) return {sign_big, 8'hFF, 23'd0};
    if (exp_result <= 0) return {sign_big, 31'd0};
    return {sign_big, 8'(exp_result), kept[22:0]};
  endfunction

  // Combines one operand into a partial sum with a writeback op (0 FP32, 1 integer).
  function automatic logic [31:0] combine(logic [1:0] op, logic [31:0] partial, logic [31:0] operand);
    if (op == OP_FADD) return fp32_add(partial, operand);
    return partial + operand;
  endfunction

  // LANE AND ADDRESS HELPERS
  function automatic logic [29:0] word_address(int bank, int set, int tag, int word);
    return {19'(tag), 5'(set), 2'(bank), 4'(word)};
  endfunction

  function automatic logic [63:0] update_lane(logic [1:0] op, logic [29:0] address, logic [31:0] operand);
    return {op, address, operand};
  endfunction

  function automatic logic [63:0] config_lane(logic [3:0] code, logic [7:0] tag, logic [17:0] arg,
                                              logic [31:0] data);
    return {OP_CONFIG, code, tag, arg, data};
  endfunction

  function automatic string hex_words(logic [511:0] data, logic [15:0] mask);
    string text = "";
    for (int w = 0; w < 16; w++) begin
      if (mask[w]) text = {text, $sformatf(" w%0d=%08h", w, data[32*w +: 32])};
    end
    return text;
  endfunction

  // One update as the bank sees it: COUNT is already IADD with operand 1.
  typedef struct {
    longint      seq;
    logic [3:0]  word;
    logic [5:0]  op;
    logic [31:0] operand;
  } update_t;

  // PER-LINE SEGMENTS
  // The updates to one line still pending since its last writeback, in arrival order. A sector
  // carries a prefix of them, so we keep every start position that the sectors seen so far allow.
  class line_track;
    update_t pending[$];
    int      starts[$];
    longint  consumed_seq = -1;  // newest update already written back

    function new();
      starts.push_back(0);
    endfunction

    function void add_start(int position);
      foreach (starts[i]) if (starts[i] == position) return;
      starts.push_back(position);
    endfunction

    function int first_start();
      int lowest = starts[0];
      foreach (starts[i]) if (starts[i] < lowest) lowest = starts[i];
      return lowest;
    endfunction

    function void trim();
      int drop = first_start();
      for (int i = 0; i < drop; i++) consumed_seq = pending.pop_front().seq;
      foreach (starts[i]) starts[i] = starts[i] - drop;
    endfunction

    function int count_before(longint seq);
      int count = 0;
      foreach (pending[i]) if (pending[i].seq < seq) count++;
      return count;
    endfunction
  endclass

  // EXPECTED RESPONSES
  class expected_response;
    logic [3:0]  kind;
    logic [7:0]  tag;
    logic [2:0]  index;
    longint      flush_seq;
    int          window;
    bit          quiet;
    bit          offered;
    // counter reads
    bit          exact_accepted;
    longint      accepted_value;
    longint      stall_base;
    bit          counter_exact;
    int          counter_window;
    longint      sectors_early;
  endclass

  typedef struct {
    bit          have[8];
    longint      value[8];
    int          window[8];
    bit          updates_checked;
    bit          evictions_checked;
    bit          misses_checked;
  } window_reads_t;

  // UNIT MODEL
  class sau_model;
    logic [3:0]  region[4];
    line_track   lines[logic [25:0]];
    logic [31:0] memory[logic [29:0]];
    expected_response responses[$];
    longint      seq;

    // totals since reset
    longint      accepted_total;
    longint      sector_total;
    longint      stall_total;
    longint      cycle;
    longint      sector_history[16];

    // quiet windows: opened by FLUSH, FENCE or reset, closed by the next update lane
    bit          quiet;
    int          window;
    longint      window_accepted[int];
    longint      window_sectors[int];
    int          window_alias[int];    // a window opened by a clear shares the sectors of the one before
    window_reads_t window_reads[int];

    // counter baselines
    longint      accepted_base;
    bit          accepted_exact;
    longint      stall_base;
    bit          counter_exact[8];
    int          counter_window[8];

    int          errors;
    string       last_error;

    function new();
      window = 0;
      cycle = 0;
      errors = 0;
      reset();
    endfunction

    function void reset();
      foreach (region[i]) region[i] = 4'd0;
      lines.delete();
      responses.delete();
      seq = 0;
      accepted_total = 0;
      sector_total = 0;
      stall_total = 0;
      foreach (sector_history[i]) sector_history[i] = 0;
      window = window + 1;
      quiet = 1'b1;
      window_accepted[window] = 0;
      window_sectors[window] = 0;
      accepted_base = 0;
      accepted_exact = 1'b1;
      stall_base = 0;
      foreach (counter_exact[i]) begin
        counter_exact[i] = 1'b1;
        counter_window[i] = window;
      end
    endfunction

    function void fail(string text);
      errors++;
      last_error = text;
      $display("[model] ERROR %s", text);
    endfunction

    // once per cycle out of reset
    function void tick(bit stall);
      cycle++;
      if (stall) stall_total++;
      sector_history[4'(cycle)] = sector_total;
    endfunction

    function longint sectors_of(int at_window);
      int source = at_window;
      while (window_alias.exists(source)) source = window_alias[source];
      return window_sectors[source];
    endfunction

    function longint sectors_at(longint at_cycle);
      if (at_cycle < cycle - 15 || at_cycle < 0) return 0;
      return sector_history[4'(at_cycle)];
    endfunction

    // LANES
    // Takes one accepted beat, lane 0 first.
    function void take_beat(logic [255:0] beat, longint at_cycle);
      bit has_update = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        if (beat[64*lane + 62 +: 2] != OP_CONFIG) has_update = 1'b1;
      end
      for (int lane = 0; lane < 4; lane++) begin
        take_lane(beat[64*lane +: 64], has_update, at_cycle);
      end
    endfunction

    function void take_lane(logic [63:0] lane, bit beat_has_update, longint at_cycle);
      logic [1:0] op = lane[63:62];
      if (op != OP_CONFIG) begin
        take_update(lane);
      end else begin
        take_config(lane[61:58], lane[57:50], lane[49:32], lane[31:0], beat_has_update, at_cycle);
      end
    endfunction

    function void take_update(logic [63:0] lane);
      logic [29:0] address = lane[61:32];
      update_t     update;
      logic [25:0] line = address[29:4];
      update.seq     = seq;
      update.word    = address[3:0];
      update.op      = {region[address[29:28]], (lane[63:62] == OP_COUNT) ? OP_IADD : lane[63:62]};
      update.operand = (lane[63:62] == OP_COUNT) ? 32'd1 : lane[31:0];
      seq++;
      accepted_total++;
      quiet = 1'b0;
      if (!lines.exists(line)) lines[line] = new();
      lines[line].pending.push_back(update);
    endfunction

    function void take_config(logic [3:0] code, logic [7:0] tag, logic [17:0] arg, logic [31:0] data,
                              bit beat_has_update, longint at_cycle);
      expected_response response;
      case (code)
        CFG_REGION_WRITE: begin
          region[arg[1:0]] = data[3:0];
        end
        CFG_FLUSH, CFG_FENCE: begin
          response = new();
          response.kind = (code == CFG_FLUSH) ? RSP_FLUSH : RSP_FENCE;
          response.tag = tag;
          response.index = 3'd0;
          response.flush_seq = seq;
          window = window + 1;
          window_accepted[window] = accepted_total;
          response.window = window;
          responses.push_back(response);
          quiet = 1'b1;
        end
        CFG_COUNTER_READ: begin
          response = new();
          response.kind = RSP_COUNTER;
          response.tag = tag;
          response.index = arg[2:0];
          response.quiet = quiet;
          response.window = window;
          response.exact_accepted = accepted_exact;
          response.accepted_value = accepted_total - accepted_base;
          response.stall_base = stall_base;
          response.counter_exact = counter_exact[arg[2:0]];
          response.counter_window = counter_window[arg[2:0]];
          response.sectors_early = sectors_at(at_cycle - longint'(EVENT_SLACK));
          responses.push_back(response);
        end
        CFG_COUNTER_CLEAR: begin
          if (quiet) begin
            window = window + 1;
            window_accepted[window] = accepted_total;
            window_alias[window] = window - 1;
          end
          for (int i = 0; i < 8; i++) begin
            if (arg[3] || arg[2:0] == 3'(i)) clear_counter(i, beat_has_update);
          end
        end
        default: begin
        end
      endcase
    endfunction

    function void clear_counter(int index, bit beat_has_update);
      case (index)
        CNT_ACCEPTED: begin
          accepted_base = accepted_total;
          accepted_exact = !beat_has_update;
        end
        CNT_STALLS: begin
          stall_base = stall_total;
        end
        default: begin
          if (quiet) begin
            counter_exact[index] = 1'b1;
            counter_window[index] = window;
          end else begin
            counter_exact[index] = 1'b0;
          end
        end
      endcase
    endfunction

    // SECTORS
    function bit take_sector(logic [25:0] line, logic [15:0] mask, logic [511:0] data, logic [5:0] op);
      line_track track;
      int        ends[$];
      sector_total++;

      for (int w = 0; w < 16; w++) begin
        if (!mask[w] && data[32*w +: 32] != 0) begin
          fail($sformatf("sector %07h: word %0d is outside the mask but not zero", line, w));
          return 0;
        end
      end
      if (mask == 0) begin
        fail($sformatf("sector %07h has an empty mask", line));
        return 0;
      end
      if (op[1:0] != OP_FADD && op[1:0] != OP_IADD) begin
        fail($sformatf("sector %07h has op %02h, whose low bits are neither FADD nor IADD", line, op));
        return 0;
      end
      if (!lines.exists(line) || lines[line].pending.size() == 0) begin
        fail($sformatf("sector %07h op %02h mask %04h: no update to this line is pending", line, op, mask));
        return 0;
      end

      track = lines[line];
      foreach (track.starts[s]) begin
        logic [31:0] partial[16];
        logic [15:0] touched = 16'd0;
        foreach (partial[w]) partial[w] = 32'd0;
        for (int k = track.starts[s]; k < track.pending.size(); k++) begin
          update_t update = track.pending[k];
          bit      same = 1'b1;
          if (update.op != op) break;
          partial[update.word] = combine(op[1:0], partial[update.word], update.operand);
          touched[update.word] = 1'b1;
          if (touched != mask) continue;
          for (int w = 0; w < 16; w++) begin
            if (mask[w] && partial[w] != data[32*w +: 32]) same = 1'b0;
          end
          if (same) ends.push_back(k + 1);
        end
      end

      if (ends.size() == 0) begin
        report_mismatch(track, line, mask, data, op);
        return 0;
      end
      track.starts = ends;
      track.trim();
      apply_to_memory(line, mask, data, op);
      return 1;
    endfunction

    function void report_mismatch(line_track track, logic [25:0] line, logic [15:0] mask,
                                  logic [511:0] data, logic [5:0] op);
      logic [31:0]  partial[16];
      logic [511:0] folded = '0;
      logic [15:0]  touched = 16'd0;
      int           start = track.first_start();
      int           taken = 0;
      foreach (partial[w]) partial[w] = 32'd0;
      for (int k = start; k < track.pending.size(); k++) begin
        if (track.pending[k].op != op) break;
        partial[track.pending[k].word] = combine(op[1:0], partial[track.pending[k].word],
                                                 track.pending[k].operand);
        touched[track.pending[k].word] = 1'b1;
        taken++;
      end
      foreach (partial[w]) folded[32*w +: 32] = partial[w];
      fail($sformatf("sector %07h op %02h mask %04h matches no prefix of the %0d pending updates",
                     line, op, mask, track.pending.size() - start));
      $display("[model]   seen    :%s", hex_words(data, mask));
      $display("[model]   longest same-op prefix (%0d updates, op %02h, mask %04h):%s", taken,
               track.pending[start].op, touched, hex_words(folded, touched));
      for (int k = start; k < track.pending.size() && k < start + 12; k++) begin
        $display("[model]   pending %0d: seq %0d word %0d op %02h operand %08h", k - start,
                 track.pending[k].seq, track.pending[k].word, track.pending[k].op,
                 track.pending[k].operand);
      end
    endfunction

    // ATOMIC UNIT MEMORY IMAGE
    function logic [31:0] read_memory(logic [29:0] address);
      if (memory.exists(address)) return memory[address];
      return 32'd0;
    endfunction

    function void apply_to_memory(logic [25:0] line, logic [15:0] mask, logic [511:0] data,
                                  logic [5:0] op);
      for (int w = 0; w < 16; w++) begin
        if (mask[w]) begin
          logic [29:0] address = {line, 4'(w)};
          memory[address] = combine(op[1:0], read_memory(address), data[32*w +: 32]);
        end
      end
    endfunction

    // Number of updates still pending in the unit.
    function int pending_updates();
      int count = 0;
      foreach (lines[line]) count += lines[line].pending.size() - lines[line].first_start();
      return count;
    endfunction

    // RESPONSES
    // Checks made when a response is first offered: a FLUSH or FENCE must have written back
    // every update ahead of it, and none behind it.
    function void response_offered(bit atomic_unit_empty);
      expected_response response;
      logic [25:0]      emptied[$];
      if (responses.size() == 0) return;
      response = responses[0];
      if (response.offered) return;
      response.offered = 1'b1;
      if (response.kind == RSP_COUNTER) return;
      window_sectors[response.window] = sector_total;
      if (response.kind == RSP_FENCE && !atomic_unit_empty) begin
        fail($sformatf("FENCE tag %02h completed while the atomic unit still holds sectors",
                       response.tag));
      end
      foreach (lines[line]) begin
        line_track track = lines[line];
        int        ahead = track.count_before(response.flush_seq);
        bit        found = 1'b0;
        foreach (track.starts[s]) if (track.starts[s] == ahead) found = 1'b1;
        if (track.consumed_seq >= response.flush_seq) begin
          fail($sformatf("%s tag %02h: line %07h was written back with an update behind it",
                         (response.kind == RSP_FLUSH) ? "FLUSH" : "FENCE", response.tag, line));
        end else if (!found) begin
          fail($sformatf("%s tag %02h: line %07h has %0d of %0d updates ahead of it not written back",
                         (response.kind == RSP_FLUSH) ? "FLUSH" : "FENCE", response.tag, line,
                         ahead - track.first_start(), ahead));
          $display("[model]   start positions seen:%s", starts_text(track));
        end
        track.starts.delete();
        track.starts.push_back(ahead);
        track.trim();
        if (track.pending.size() == 0) emptied.push_back(line);
      end

      // Lines are deleted after the walk, because a delete inside the foreach ends it early
      // in Verilator.
      foreach (emptied[i]) lines.delete(emptied[i]);
    endfunction

    function string starts_text(line_track track);
      string text = "";
      foreach (track.starts[s]) text = {text, $sformatf(" %0d", track.starts[s])};
      return text;
    endfunction

    function void response_taken(logic [63:0] data, bit atomic_unit_empty);
      expected_response response;
      logic [31:0] value = data[31:0];
      if (responses.size() == 0) begin
        fail($sformatf("unexpected response %016h", data));
        return;
      end
      response_offered(atomic_unit_empty);
      response = responses.pop_front();
      if (data[63:60] != response.kind || data[59:52] != response.tag) begin
        fail($sformatf("response %016h: expected kind %0d tag %02h", data, response.kind, response.tag));
        return;
      end
      if (data[51:35] != 0) fail($sformatf("response %016h: bits 51 to 35 are not zero", data));
      if (response.kind != RSP_COUNTER) begin
        if (data[34:0] != 0) fail($sformatf("response %016h: bits 34 to 0 are not zero", data));
        return;
      end
      if (data[34:32] != response.index) begin
        fail($sformatf("response %016h: expected counter index %0d", data, response.index));
        return;
      end
      check_counter(response, value);
    endfunction

    // COUNTERS
    function void check_counter(expected_response response, logic [31:0] value);
      int     index = int'(response.index);
      longint upper;
      string  name = $sformatf("counter %0d tag %02h", index, response.tag);
      case (index)
        CNT_ACCEPTED: begin
          if (response.exact_accepted && longint'(value) != response.accepted_value) begin
            fail($sformatf("%s (accepted) = %0d, expected %0d", name, value, response.accepted_value));
          end
          if (!response.exact_accepted && longint'(value) > response.accepted_value) begin
            fail($sformatf("%s (accepted) = %0d, above %0d", name, value, response.accepted_value));
          end
        end
        CNT_STALLS: begin
          upper = stall_total - response.stall_base;
          if (longint'(value) > upper) fail($sformatf("%s (stalls) = %0d, above %0d", name, value, upper));
        end
        default: begin
          int base_window = response.counter_window;
          // An eviction is counted when the bank takes it, which can be well before its sector
          // leaves, so only the sector counter is bounded by the sectors seen.
          if (index == CNT_SECTORS) begin
            upper = sector_total - sectors_of(base_window);
          end else begin
            upper = accepted_total - window_accepted[base_window];
          end
          if (longint'(value) > upper) fail($sformatf("%s = %0d, above %0d", name, value, upper));
          if (index == CNT_SECTORS && response.counter_exact) begin
            if (response.quiet) begin
              longint exact = sectors_of(response.window) - sectors_of(base_window);
              if (longint'(value) != exact) fail($sformatf("%s (sectors) = %0d, expected %0d", name, value, exact));
            end else if (longint'(value) < response.sectors_early - sectors_of(base_window)) begin
              fail($sformatf("%s (sectors) = %0d, below %0d", name, value,
                             response.sectors_early - sectors_of(base_window)));
            end
          end
          if (response.quiet && response.counter_exact) begin
            if (window_reads.exists(response.window) && window_reads[response.window].have[index] &&
                window_reads[response.window].value[index] != longint'(value)) begin
              fail($sformatf("%s = %0d, but read %0d earlier with no event between", name, value,
                             window_reads[response.window].value[index]));
            end
            window_reads[response.window].have[index] = 1'b1;
            window_reads[response.window].value[index] = longint'(value);
            window_reads[response.window].window[index] = base_window;
            check_relations(response.window);
          end
        end
      endcase
    endfunction

    // At a quiet point the cache is empty, so every allocation since an exact clear has been
    // written back exactly once.
    function void check_relations(int at_window);
      window_reads_t reads = window_reads[at_window];
      longint        evictions;
      longint        updates;
      longint        sectors;
      int            base;

      if (!reads.updates_checked && reads.have[CNT_HITS] && reads.have[CNT_MISSES] &&
          reads.window[CNT_HITS] == reads.window[CNT_MISSES]) begin
        window_reads[at_window].updates_checked = 1'b1;
        base = reads.window[CNT_HITS];
        updates = window_accepted[at_window] - window_accepted[base];
        if (reads.value[CNT_HITS] + reads.value[CNT_MISSES] != updates) begin
          fail($sformatf("hits %0d + misses %0d != %0d updates", reads.value[CNT_HITS],
                         reads.value[CNT_MISSES], updates));
        end
      end

      if (!reads.have[CNT_CAPACITY] || !reads.have[CNT_CONFLICT] || !reads.have[CNT_FLUSH]) return;
      base = reads.window[CNT_CAPACITY];
      if (reads.window[CNT_CONFLICT] != base || reads.window[CNT_FLUSH] != base) return;
      evictions = reads.value[CNT_CAPACITY] + reads.value[CNT_CONFLICT] + reads.value[CNT_FLUSH];
      if (!reads.evictions_checked) begin
        window_reads[at_window].evictions_checked = 1'b1;
        sectors = sectors_of(at_window) - sectors_of(base);
        if (evictions != sectors) begin
          fail($sformatf("capacity %0d + conflict %0d + flush %0d evictions != %0d sectors",
                         reads.value[CNT_CAPACITY], reads.value[CNT_CONFLICT], reads.value[CNT_FLUSH], sectors));
        end
      end
      if (!reads.misses_checked && reads.have[CNT_MISSES] && reads.window[CNT_MISSES] == base) begin
        window_reads[at_window].misses_checked = 1'b1;
        if (reads.value[CNT_MISSES] != evictions) begin
          fail($sformatf("misses %0d != %0d evictions", reads.value[CNT_MISSES], evictions));
        end
      end
    endfunction
  endclass

endpackage
