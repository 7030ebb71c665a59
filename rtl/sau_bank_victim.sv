// Tree pseudo-LRU state of the 32 sets and the victim choice of a miss.
module sau_bank_victim (
  input  logic       clk,
  input  logic       reset_n,

  input  logic [4:0] set,
  input  logic [3:0] way_valid,
  input  logic [3:0] way_usable,
  output logic       victim_found,
  output logic [1:0] victim_way,

  input  logic       access,
  input  logic [1:0] access_way
);

  // Bit 0 picks the pair (0 for ways 0 and 1), bit 1 the way in the low pair, bit 2 the way in
  // the high pair (0 for the lower way).
  logic [2:0] tree [32];
  logic [2:0] tree_read;
  logic [3:0] invalid_usable;
  logic       low_usable;
  logic       high_usable;
  logic       pair;
  logic [1:0] pair_usable;
  logic       pair_pointer;
  logic       lower_bit;

  assign tree_read = tree[set];

  // INVALID WAY FIRST
  assign invalid_usable = ~way_valid & way_usable;

  // TREE WALK WITH MASKING
  assign low_usable   = |way_usable[1:0];
  assign high_usable  = |way_usable[3:2];
  assign pair         = tree_read[0] ? high_usable : !low_usable;
  assign pair_usable  = pair ? way_usable[3:2] : way_usable[1:0];
  assign pair_pointer = pair ? tree_read[2] : tree_read[1];
  assign lower_bit    = pair_pointer ? pair_usable[1] : !pair_usable[0];

  always_comb begin
    if (invalid_usable[0]) begin
      victim_way = 2'd0;
    end else if (invalid_usable[1]) begin
      victim_way = 2'd1;
    end else if (invalid_usable[2]) begin
      victim_way = 2'd2;
    end else if (invalid_usable[3]) begin
      victim_way = 2'd3;
    end else begin
      victim_way = {pair, lower_bit};
    end
  end

  assign victim_found = |way_usable;

  // STATE UPDATE
  // An access points the bits on its path away from the way it used.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int s = 0; s < 32; s++) begin
        tree[s] <= '0;
      end
    end else if (access) begin
      tree[set][0] <= !access_way[1];
      if (access_way[1]) begin
        tree[set][2] <= !access_way[0];
      end else begin
        tree[set][1] <= !access_way[0];
      end
    end
  end

endmodule
