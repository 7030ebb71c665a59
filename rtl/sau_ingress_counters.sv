// Eight 32-bit event counters, read and cleared by configuration packets.
module sau_ingress_counters (
  input  logic        clk,
  input  logic        rst_n_q,
  input  logic        scan_en,

  input  logic [3:0]  take_update,
  input  logic        in_valid,
  input  logic        in_ready,
  input  logic [3:0]  evt_hit,
  input  logic [3:0]  evt_miss,
  input  logic [3:0]  evt_capacity,
  input  logic [3:0]  evt_conflict,
  input  logic [3:0]  evt_flush,
  input  logic        evt_sector,

  input  logic        clear,
  input  logic [3:0]  clear_argument,
  input  logic [2:0]  read_index,
  output logic [31:0] read_value,
  output logic        accepted_busy
);

  logic [3:0]       hit_in;
  logic [3:0]       miss_in;
  logic [3:0]       capacity_in;
  logic [3:0]       conflict_in;
  logic [3:0]       flush_in;
  logic             sector_in;
  logic             valid_in;
  logic             ready_seen;     // in_ready in the cycle of valid_in
  logic [2:0]       accepted_in;

  logic [7:0][2:0]  increment;
  logic [7:0]       clear_one;
  logic [7:0][31:0] count;

  function automatic logic [2:0] ones(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    hit_in      <= evt_hit;
    miss_in     <= evt_miss;
    capacity_in <= evt_capacity;
    conflict_in <= evt_conflict;
    flush_in    <= evt_flush;
    sector_in   <= evt_sector;
    valid_in    <= in_valid;
    ready_seen  <= in_ready;
  end

  // Accepted lanes reach their counter a cycle after they are taken, and a COUNTER_READ
  // waits for that through accepted_busy.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      accepted_in <= 3'd0;
    end else begin
      accepted_in <= ones(take_update);
    end
  end

  assign accepted_busy = accepted_in != 3'd0;

  // INCREMENTS
  assign increment[0] = accepted_in;
  assign increment[1] = ones(hit_in);
  assign increment[2] = ones(miss_in);
  assign increment[3] = ones(capacity_in);
  assign increment[4] = ones(conflict_in);
  assign increment[5] = ones(flush_in);
  assign increment[6] = 3'(sector_in);
  assign increment[7] = {2'd0, valid_in & ~ready_seen};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      clear_one[i] = clear && (clear_argument[3] || clear_argument[2:0] == 3'(i));
    end
  end

  // COUNTERS
  for (genvar i = 0; i < 8; i++) begin : g_counter
    logic        count_clk;
    logic        count_load;
    logic [31:0] value;

    assign count_load = !rst_n_q || clear_one[i] || increment[i] != 3'd0;

    sau_clock_gate u_cg (
      .clk       (clk),
      .enable    (count_load),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n_q || clear_one[i]) begin
        value <= '0;
      end else begin
        value <= value + 32'(increment[i]);
      end
    end

    assign count[i] = value;
  end

  assign read_value = count[read_index];

endmodule
