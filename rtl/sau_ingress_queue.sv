// Steering queue of one bank, written by up to four lanes in a cycle.
module sau_ingress_queue #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,         // partition port, for the checks
  input  logic             rst_n_q,
  input  logic             scan_en,

  input  logic [3:0]       lane_here,     // pending update lanes for this bank
  input  logic [3:0][3:0]  rank,
  input  logic [3:0][65:0] lane_entry,
  input  logic [3:0]       take_update,

  output logic [3:0]       free,          // free[n]: room for n+1 more entries
  output logic             not_empty,
  output logic [65:0]      head_entry,
  input  logic             pop
);

  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  logic [QUEUE_DEPTH-1:0]      tail;      // one-hot
  logic [QUEUE_DEPTH-1:0]      head;      // one-hot
  logic [COUNT_WIDTH-1:0]      count;
  logic [COUNT_WIDTH-1:0]      count_next;
  logic [2:0]                  writes;
  logic [QUEUE_DEPTH-1:0]      tail_next;
  logic [65:0]                 slot [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0][3:0] match;
  logic [QUEUE_DEPTH-1:0]      write;

  function automatic logic [QUEUE_DEPTH-1:0] rotate(input logic [QUEUE_DEPTH-1:0] value,
                                                    input int steps);
    return (value << steps) | (value >> (QUEUE_DEPTH - steps));
  endfunction

  // CROSSBAR COLUMN
  // Lane j lands in slot tail + rank[j]. The slot choice uses registered fields only, so the
  // late take decides just the clock-gate enable.
  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      for (int j = 0; j < 4; j++) begin
        match[e][j] = 1'b0;
        for (int r = 0; r < 4; r++) begin
          match[e][j] = match[e][j] | (rank[j][r] & tail[(e - r + QUEUE_DEPTH) % QUEUE_DEPTH]);
        end
        match[e][j] = match[e][j] & lane_here[j];
      end
      write[e] = (match[e] & take_update) != 4'd0;
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_slot
    logic        slot_clk;
    logic [65:0] slot_next;
    logic [65:0] slot_bits;

    always_comb begin
      slot_next = '0;
      for (int j = 0; j < 4; j++) begin
        slot_next = slot_next | ({66{match[e][j]}} & lane_entry[j]);
      end
    end

    sau_clock_gate u_cg (
      .clk       (clk),
      .enable    (write[e]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_bits <= slot_next;
    end

    assign slot[e] = slot_bits;
  end

  // HEAD
  always_comb begin
    head_entry = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      head_entry = head_entry | ({66{head[e]}} & slot[e]);
    end
  end

  // POINTERS AND COUNT
  assign writes = 3'(take_update[0] & lane_here[0])
                + 3'(take_update[1] & lane_here[1])
                + 3'(take_update[2] & lane_here[2])
                + 3'(take_update[3] & lane_here[3]);

  always_comb begin
    case (writes)
      3'd1:    tail_next = rotate(tail, 1);
      3'd2:    tail_next = rotate(tail, 2);
      3'd3:    tail_next = rotate(tail, 3);
      3'd4:    tail_next = rotate(tail, 4);
      default: tail_next = tail;
    endcase
  end

  assign count_next = count + COUNT_WIDTH'(writes) - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      tail      <= QUEUE_DEPTH'(1);
      head      <= QUEUE_DEPTH'(1);
      count     <= '0;
      free      <= 4'b1111;
      not_empty <= 1'b0;
    end else begin
      tail <= tail_next;
      if (pop) begin
        head <= rotate(head, 1);
      end
      count <= count_next;
      for (int n = 0; n < 4; n++) begin
        free[n] <= 32'(count_next) + n + 1 <= QUEUE_DEPTH;
      end
      not_empty <= count_next != '0;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && rst_n_q && !scan_en) begin
      assert (32'(count) + 32'(writes) <= QUEUE_DEPTH);
      assert (!(pop && count == '0));
      assert (tail != '0 && (tail & (tail - 1'b1)) == '0);
      assert (head != '0 && (head & (head - 1'b1)) == '0);
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        assert ((match[e] & (match[e] - 4'd1)) == 4'd0);
      end
    end
  end

endmodule
