// Cache bank: tag lookup, forwarding, FP32 and INT32 adders, dirty tracking and eviction.
module sau_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  // UPDATE LINK
  input  logic         upd_valid,
  input  logic [27:0]  upd_addr,
  input  logic [31:0]  upd_operand,
  input  logic [5:0]   upd_op,
  output logic         upd_credit,

  // EVICTION LINK
  output logic         evict_valid,
  output logic [511:0] evict_data,
  output logic [15:0]  evict_mask,
  output logic [23:0]  evict_line,
  output logic [5:0]   evict_op,
  input  logic         evict_credit,

  // FLUSH HANDSHAKE
  input  logic         ctl_flush_req,
  output logic         ctl_flush_done,

  // EVENTS
  output logic         evt_hit,
  output logic         evt_miss,
  output logic         evt_capacity,
  output logic         evt_conflict,
  output logic         evt_flush
);


  // PARTITION RESET
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // The chains are stitched in the layout.
  assign scan_out = 2'b00;

  // INPUT BUFFER (EDGE 4)
  logic        head_valid;
  logic [65:0] head_entry;
  logic        take;
  logic        buffer_occupied;
  logic        credit_init;

  sau_bank_input u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .upd_valid   (upd_valid),
    .upd_addr    (upd_addr),
    .upd_operand (upd_operand),
    .upd_op      (upd_op),
    .upd_credit  (upd_credit),
    .credit_init (credit_init),
    .take        (take),
    .head_valid  (head_valid),
    .head_entry  (head_entry),
    .occupied    (buffer_occupied)
  );

  // TAG MACROS
  logic         tag_read_enable;
  logic [4:0]   tag_read_row;
  logic [183:0] tag_read_data;
  logic [3:0]   tag_write_ways;
  logic [4:0]   tag_write_row;
  logic [45:0]  tag_write_data;

  for (genvar w = 0; w < 4; w++) begin : g_tag
    sau_tag_ram u_tag_ram (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (tag_read_enable),
      .read_row     (tag_read_row),
      .read_data    (tag_read_data[46*w +: 46]),
      .write_enable (tag_write_ways[w]),
      .write_row    (tag_write_row),
      .write_data   (tag_write_data),
      .write_mask   ({46{1'b1}})
    );
  end

  // TAG STAGE (EDGES 5 AND 6)
  logic         hold;
  logic         walk_active;
  logic         walk_read;
  logic         walk_clear;
  logic [4:0]   walk_set;
  logic         walk_emit;
  logic [1:0]   walk_way;
  logic [15:0]  walk_mask;
  logic [23:0]  walk_line;
  logic [5:0]   walk_op;
  logic [3:0]   last_write_ways;
  logic [4:0]   last_write_row;
  logic [45:0]  last_write_data;
  logic [4:0]   older_valid;
  logic [34:0]  older_row;
  logic         evict_blocked;
  logic         s5_valid;
  logic         s5_advance;
  logic [27:0]  s5_addr;
  logic [31:0]  s5_operand;
  logic         s5_float;
  logic [1:0]   s5_way;
  logic [45:0]  s5_tag_word;
  logic         s5_allocate;
  logic         s5_word_dirty;
  logic         s5_evict;
  logic [15:0]  s5_evict_mask;
  logic [23:0]  s5_evict_line;
  logic [5:0]   s5_evict_op;
  logic         s5_hit;
  logic         s5_miss;
  logic         s5_capacity;
  logic         s5_conflict;
  logic         s6_valid;
  logic         s6_update;
  logic         s6_allocate;
  logic         s6_word_dirty;
  logic         s6_evict;
  logic [27:0]  s6_addr;
  logic [31:0]  s6_operand;
  logic         s6_float;
  logic [1:0]   s6_way;
  logic [45:0]  s6_tag_word;
  logic [15:0]  s6_evict_mask;
  logic [23:0]  s6_evict_line;
  logic [5:0]   s6_evict_op;

  sau_bank_tag u_tag (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_entry      (head_entry),
    .take            (take),
    .walk_active     (walk_active),
    .walk_read       (walk_read),
    .walk_set        (walk_set),
    .tag_read_enable (tag_read_enable),
    .tag_read_row    (tag_read_row),
    .tag_read_data   (tag_read_data),
    .next_write      (s6_valid & s6_update),
    .next_write_way  (s6_way),
    .next_write_row  (s6_addr[8:4]),
    .next_write_data (s6_tag_word),
    .last_write_ways (last_write_ways),
    .last_write_row  (last_write_row),
    .last_write_data (last_write_data),
    .older_valid     (older_valid),
    .older_row       (older_row),
    .hold            (hold),
    .evict_blocked   (evict_blocked),
    .valid           (s5_valid),
    .advance         (s5_advance),
    .addr            (s5_addr),
    .operand         (s5_operand),
    .float_op        (s5_float),
    .way             (s5_way),
    .tag_word        (s5_tag_word),
    .allocate        (s5_allocate),
    .word_dirty      (s5_word_dirty),
    .evict           (s5_evict),
    .evict_mask      (s5_evict_mask),
    .evict_line      (s5_evict_line),
    .evict_op        (s5_evict_op),
    .event_hit       (s5_hit),
    .event_miss      (s5_miss),
    .event_capacity  (s5_capacity),
    .event_conflict  (s5_conflict)
  );

  // STAGE 6: TAG WRITE AND DATA READ ADDRESS
  // The walker puts its evictions in here as entries that write no tag and add nothing.
  logic s6_load;
  logic s6_clk;

  assign s6_load = s5_advance | walk_emit;

  sau_clock_gate u_cg_s6 (
    .clk       (clk),
    .enable    (s6_load),
    .scan_en   (scan_en),
    .gated_clk (s6_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s6_valid <= 1'b0;
    end else if (!hold) begin
      s6_valid <= s6_load;
    end
  end

  always_ff @(posedge s6_clk) begin
    s6_update     <= !walk_emit;
    s6_allocate   <= s5_allocate;
    s6_word_dirty <= s5_word_dirty;
    s6_evict      <= walk_emit | s5_evict;
    s6_addr       <= walk_emit ? {s5_addr[27:9], walk_set, s5_addr[3:0]} : s5_addr;
    s6_operand    <= s5_operand;
    s6_float      <= s5_float;
    s6_way        <= walk_emit ? walk_way : s5_way;
    s6_tag_word   <= s5_tag_word;
    s6_evict_mask <= walk_emit ? walk_mask : s5_evict_mask;
    s6_evict_line <= walk_emit ? walk_line : s5_evict_line;
    s6_evict_op   <= walk_emit ? walk_op : s5_evict_op;
  end

  // TAG WRITE (EDGE 7)
  always_comb begin
    if (walk_clear) begin
      tag_write_ways = 4'hf;
      tag_write_row  = walk_set;
      tag_write_data = '0;
    end else begin
      tag_write_ways = {3'b000, s6_valid & s6_update & !hold} << s6_way;
      tag_write_row  = s6_addr[8:4];
      tag_write_data = s6_tag_word;
    end
  end

  // A read and a write of one row at the same edge return the old word, so the write that
  // landed at the last edge is kept for the tag stage's bypass.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_write_ways <= '0;
    end else begin
      last_write_ways <= tag_write_ways;
    end
  end

  always_ff @(posedge clk) begin
    last_write_row  <= tag_write_row;
    last_write_data <= tag_write_data;
  end

  // STAGE 7: DATA READ
  logic         s7_valid;
  logic         s7_update;
  logic         s7_word_dirty;
  logic         s7_evict;
  logic [27:0]  s7_addr;
  logic [31:0]  s7_operand;
  logic         s7_float;
  logic [1:0]   s7_way;
  logic [15:0]  s7_evict_mask;
  logic [23:0]  s7_evict_line;
  logic [5:0]   s7_evict_op;
  logic         s7_clk;

  sau_clock_gate u_cg_s7 (
    .clk       (clk),
    .enable    (s6_valid & !hold),
    .scan_en   (scan_en),
    .gated_clk (s7_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s7_valid <= 1'b0;
    end else if (!hold) begin
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge s7_clk) begin
    s7_update     <= s6_update;
    s7_word_dirty <= s6_word_dirty;
    s7_evict      <= s6_evict;
    s7_addr       <= s6_addr;
    s7_operand    <= s6_operand;
    s7_float      <= s6_float;
    s7_way        <= s6_way;
    s7_evict_mask <= s6_evict_mask;
    s7_evict_line <= s6_evict_line;
    s7_evict_op   <= s6_evict_op;
  end

  // DATA MACROS
  // While the operand stage waits, the update in stage 7 reads its row again at every edge,
  // so its data is never more than one write old when it moves on.
  logic [6:0]   read_row;
  logic [7:0]   read_enable;
  logic [511:0] read_data;
  logic [7:0]   write_enable;
  logic [6:0]   write_row;
  logic [63:0]  write_data;
  logic [63:0]  write_mask;
  logic [31:0]  sum_11;
  logic         s11_valid;
  logic [27:0]  s11_addr;
  logic [1:0]   s11_way;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      if (hold) begin
        read_enable[m] = s7_valid & (s7_evict | (s7_addr[3:1] == 3'(m)));
      end else begin
        read_enable[m] = s6_valid & (s6_evict | (s6_addr[3:1] == 3'(m)));
      end
      write_enable[m] = s11_valid & (s11_addr[3:1] == 3'(m));
    end
  end

  assign read_row   = hold ? {s7_way, s7_addr[8:4]} : {s6_way, s6_addr[8:4]};
  assign write_row  = {s11_way, s11_addr[8:4]};
  assign write_data = {sum_11, sum_11};
  assign write_mask = s11_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  for (genvar m = 0; m < 8; m++) begin : g_data
    sau_data_ram u_data_ram (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (read_enable[m]),
      .read_row     (read_row),
      .read_data    (read_data[64*m +: 64]),
      .write_enable (write_enable[m]),
      .write_row    (write_row),
      .write_data   (write_data),
      .write_mask   (write_mask)
    );
  end

  // OPERAND (EDGE 8)
  logic         s8_valid;
  logic         s8_float;
  logic [27:0]  s8_addr;
  logic [1:0]   s8_way;
  logic [31:0]  s8_operand;
  logic [31:0]  s8_base;
  logic [1:0]   s8_source;
  logic         s8_clk;
  logic [31:0]  forward_base;
  logic [1:0]   forward_source;
  logic [4:0]   forward_match;
  logic         s9_valid;
  logic         s9_float;
  logic [27:0]  s9_addr;
  logic [1:0]   s9_way;
  logic [31:0]  s9_int_sum;
  logic         s10_valid;
  logic         s10_float;
  logic [27:0]  s10_addr;
  logic [1:0]   s10_way;
  logic [31:0]  s10_int_sum;
  logic         s11_float;
  logic [31:0]  s11_int_sum;
  logic         s12_valid;
  logic [27:0]  s12_addr;
  logic [31:0]  s12_sum;

  sau_bank_forward u_forward (
    .read_data   (read_data),
    .addr        (s7_addr),
    .word_dirty  (s7_word_dirty),
    .float_op    (s7_float),
    .older_valid ({s12_valid, s11_valid, s10_valid, s9_valid, s8_valid}),
    .older_addr  ({s12_addr, s11_addr, s10_addr, s9_addr, s8_addr}),
    .int_sum_9   (s9_int_sum),
    .int_sum_10  (s10_int_sum),
    .sum_11      (sum_11),
    .sum_12      (s12_sum),
    .base        (forward_base),
    .source      (forward_source),
    .match       (forward_match)
  );

  sau_clock_gate u_cg_s8 (
    .clk       (clk),
    .enable    (s7_valid & s7_update & !hold),
    .scan_en   (scan_en),
    .gated_clk (s8_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s8_valid  <= 1'b0;
      s8_source <= '0;
    end else if (hold) begin
      s8_source <= s8_source + 2'd1;
    end else begin
      s8_valid  <= s7_valid & s7_update;
      s8_source <= forward_source;
    end
  end

  always_ff @(posedge s8_clk) begin
    s8_float   <= s7_float;
    s8_addr    <= s7_addr;
    s8_way     <= s7_way;
    s8_operand <= s7_operand;
    s8_base    <= forward_base;
  end

  // FP32 WAIT
  // An FP32 sum of stage 9 or 10 is not ready yet, so the stages behind hold until it
  // reaches stage 11 and then take it at the adder input.
  logic [31:0] operand_a;
  logic [31:0] int_sum;
  logic [31:0] fp_sum;

  assign hold = s8_valid & s8_float & (s8_source == 2'd1 || s8_source == 2'd2);

  always_comb begin
    if (s8_source == 2'd1 && !s8_float) begin
      operand_a = s9_int_sum;
    end else if (s8_source == 2'd3) begin
      operand_a = fp_sum;
    end else begin
      operand_a = s8_base;
    end
  end

  // ADDERS (EDGES 9 TO 11)
  sau_int_add u_int_add (
    .a   (operand_a),
    .b   (s8_operand),
    .sum (int_sum)
  );

  sau_fp32_add u_fp32_add (
    .clk (clk),
    .a   (operand_a),
    .b   (s8_operand),
    .sum (fp_sum)
  );

  logic s9_clk;
  logic s10_clk;
  logic s11_clk;
  logic s12_clk;

  sau_clock_gate u_cg_s9 (
    .clk       (clk),
    .enable    (s8_valid & !hold),
    .scan_en   (scan_en),
    .gated_clk (s9_clk)
  );

  sau_clock_gate u_cg_s10 (
    .clk       (clk),
    .enable    (s9_valid),
    .scan_en   (scan_en),
    .gated_clk (s10_clk)
  );

  sau_clock_gate u_cg_s11 (
    .clk       (clk),
    .enable    (s10_valid),
    .scan_en   (scan_en),
    .gated_clk (s11_clk)
  );

  sau_clock_gate u_cg_s12 (
    .clk       (clk),
    .enable    (s11_valid),
    .scan_en   (scan_en),
    .gated_clk (s12_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s9_valid  <= 1'b0;
      s10_valid <= 1'b0;
      s11_valid <= 1'b0;
      s12_valid <= 1'b0;
    end else begin
      s9_valid  <= s8_valid & !hold;
      s10_valid <= s9_valid;
      s11_valid <= s10_valid;
      s12_valid <= s11_valid;
    end
  end

  always_ff @(posedge s9_clk) begin
    s9_float   <= s8_float;
    s9_addr    <= s8_addr;
    s9_way     <= s8_way;
    s9_int_sum <= int_sum;
  end

  always_ff @(posedge s10_clk) begin
    s10_float   <= s9_float;
    s10_addr    <= s9_addr;
    s10_way     <= s9_way;
    s10_int_sum <= s9_int_sum;
  end

  always_ff @(posedge s11_clk) begin
    s11_float   <= s10_float;
    s11_addr    <= s10_addr;
    s11_way     <= s10_way;
    s11_int_sum <= s10_int_sum;
  end

  assign sum_11 = s11_float ? fp_sum : s11_int_sum;

  // HISTORY (PAST THE WRITE AT EDGE 12)
  // The sum that landed at the last edge is missing from a read at that edge.
  always_ff @(posedge s12_clk) begin
    s12_addr <= s11_addr;
    s12_sum  <= sum_11;
  end

  // EVICTION
  logic evict_reserved;
  logic credit_available;
  logic credits_home;

  assign evict_reserved = (s6_valid & s6_evict) | (s7_valid & s7_evict);
  assign evict_blocked  = evict_reserved | evict_valid | !credit_available;

  sau_bank_evict u_evict (
    .clk              (clk),
    .rst_n            (rst_n),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .reserve          ((s5_advance & s5_evict) | walk_emit),
    .load             (s7_valid & s7_evict & !hold),
    .load_data        (read_data),
    .load_mask        (s7_evict_mask),
    .load_line        (s7_evict_line),
    .load_op          (s7_evict_op),
    .evict_valid      (evict_valid),
    .evict_data       (evict_data),
    .evict_mask       (evict_mask),
    .evict_line       (evict_line),
    .evict_op         (evict_op),
    .evict_credit     (evict_credit),
    .credit_available (credit_available),
    .credits_home     (credits_home)
  );

  // WALKER
  logic bank_empty;
  logic events_idle;

  assign bank_empty  = !buffer_occupied & !s5_valid & !s6_valid & !s7_valid & !s8_valid
                     & !s9_valid & !s10_valid & !s11_valid & !s12_valid;
  assign events_idle = !(evt_hit | evt_miss | evt_capacity | evt_conflict | evt_flush);

  sau_bank_walker u_walker (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset_n        (reset_n),
    .ctl_flush_req  (ctl_flush_req),
    .ctl_flush_done (ctl_flush_done),
    .bank_empty     (bank_empty),
    .evict_blocked  (evict_blocked | hold),
    .evict_idle     (!evict_reserved & !evict_valid & credits_home),
    .events_idle    (events_idle),
    .tag_read_data  (tag_read_data),
    .active         (walk_active),
    .tag_read       (walk_read),
    .tag_clear      (walk_clear),
    .set            (walk_set),
    .emit           (walk_emit),
    .emit_way       (walk_way),
    .emit_mask      (walk_mask),
    .emit_line      (walk_line),
    .emit_op        (walk_op),
    .credit_init    (credit_init)
  );

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_hit      <= 1'b0;
      evt_miss     <= 1'b0;
      evt_capacity <= 1'b0;
      evt_conflict <= 1'b0;
      evt_flush    <= 1'b0;
    end else begin
      evt_hit      <= s5_advance & s5_hit;
      evt_miss     <= s5_advance & s5_miss;
      evt_capacity <= s5_advance & s5_capacity;
      evt_conflict <= s5_advance & s5_conflict;
      evt_flush    <= walk_emit;
    end
  end

  // OLDER UPDATES FOR THE TAG STAGE
  assign older_valid = {s10_valid, s9_valid, s8_valid, s7_valid & s7_update, s6_valid & s6_update};
  assign older_row   = {s10_way, s10_addr[8:4], s9_way, s9_addr[8:4], s8_way, s8_addr[8:4],
                        s7_way, s7_addr[8:4], s6_way, s6_addr[8:4]};

  // CHECKS
  // A line that is allocated or evicted must have no sum still on its way to its row.
  logic [4:0] flight_valid;
  logic [6:0] flight_row [5];
  logic [4:0] flight_float;

  assign flight_valid = {s11_valid, s10_valid, s9_valid, s8_valid, s7_valid & s7_update};
  assign flight_row[0] = {s7_way, s7_addr[8:4]};
  assign flight_row[1] = {s8_way, s8_addr[8:4]};
  assign flight_row[2] = {s9_way, s9_addr[8:4]};
  assign flight_row[3] = {s10_way, s10_addr[8:4]};
  assign flight_row[4] = {s11_way, s11_addr[8:4]};
  assign flight_float  = {s11_float, s10_float, s9_float, s8_float, 1'b0};

  always_ff @(posedge clk) begin
    if (rst_n && reset_n && !scan_en) begin
      if (s6_valid && !hold && (s6_allocate || s6_evict)) begin
        for (int k = 0; k < 5; k++) begin
          assert (!(flight_valid[k] && flight_row[k] == {s6_way, s6_addr[8:4]}));
        end
      end
      if (s7_valid && s7_update) begin
        for (int k = 1; k < 5; k++) begin
          assert (!(forward_match[k-1] && flight_float[k] != (s7_float)));
        end
        assert (!(forward_match[4] && !s7_word_dirty));
      end
      assert (!(walk_active && (upd_valid || s5_valid)));
      assert (!(walk_clear && s6_valid && s6_update));
      assert (!(walk_emit && s5_advance));
    end
  end

  // The scan chains are stitched in the layout, so scan_in has no load in the RTL.
  logic unused_scan;

  assign unused_scan = ^scan_in;

endmodule
