// Lane unpack, region codes and the unpack register with its mask of lanes still to take.
module sau_ingress_unpack (
  input  logic            clk,
  input  logic            rst_n,          // partition port, for the checks
  input  logic            rst_n_q,
  input  logic            scan_en,

  input  logic            head_valid,
  input  logic [255:0]    head_data,
  output logic            head_pop,

  input  logic [3:0]      take,

  output logic [3:0]      pending,
  output logic [3:0]      update,
  output logic [3:0]      flush,
  output logic [3:0]      fence,
  output logic [3:0]      read,
  output logic [3:0]      clear,
  output logic [3:0][3:0] bank,       // one-hot on A[5:4]
  output logic [3:0][3:0] rank,       // one-hot place among the pending updates to its bank
  output logic [3:0][65:0] entry,     // {op[5:0], addr[27:0], operand[31:0]}
  output logic [3:0][7:0] tag,
  output logic [3:0][3:0] argument    // arg[3:0]
);

  logic [3:0][63:0] lane;
  logic [3:0][1:0]  lane_op;
  logic [3:0][3:0]  lane_code;
  logic [3:0][29:0] lane_address;
  logic [3:0][1:0]  lane_region;
  logic [3:0]       lane_config;
  logic [3:0]       lane_update;
  logic [3:0]       lane_region_write;
  logic [3:0]       lane_flush;
  logic [3:0]       lane_fence;
  logic [3:0]       lane_read;
  logic [3:0]       lane_clear;
  logic [3:0]       lane_pending;
  logic [3:0][3:0]  lane_bank;
  logic [3:0][3:0]  lane_region_code;
  logic [3:0][65:0] lane_entry;

  logic [3:0][3:0]  region_table;
  logic [3:0][3:0]  region_table_next;
  logic             region_load;
  logic             region_clk;

  logic             lanes_left;
  logic [3:0]       pending_next;
  logic [3:0][3:0]  rank_next;
  logic             unpack_clk;

  function automatic logic [3:0][3:0] lane_ranks(input logic [3:0] live,
                                                 input logic [3:0][3:0] lane_banks);
    logic [3:0][3:0] result;
    logic [1:0]      count;
    for (int j = 0; j < 4; j++) begin
      count = 2'd0;
      for (int k = 0; k < j; k++) begin
        if (live[k] && (lane_banks[k] & lane_banks[j]) != 4'd0) begin
          count = count + 2'd1;
        end
      end
      result[j] = 4'b0001 << count;
    end
    return result;
  endfunction

  // LANE DECODE
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane[j]              = head_data[64*j +: 64];
      lane_op[j]           = lane[j][63:62];
      lane_code[j]         = lane[j][61:58];
      lane_address[j]      = lane[j][61:32];
      lane_region[j]       = lane[j][61:60];
      lane_config[j]       = lane_op[j] == 2'd3;
      lane_update[j]       = !lane_config[j];
      lane_region_write[j] = lane_config[j] && lane_code[j] == 4'd1;
      lane_flush[j]        = lane_config[j] && lane_code[j] == 4'd2;
      lane_fence[j]        = lane_config[j] && lane_code[j] == 4'd3;
      lane_read[j]         = lane_config[j] && lane_code[j] == 4'd4;
      lane_clear[j]        = lane_config[j] && lane_code[j] == 4'd5;
      lane_pending[j]      = lane_update[j] | lane_flush[j] | lane_fence[j] | lane_read[j] | lane_clear[j];
      lane_bank[j]         = 4'b0001 << lane_address[j][5:4];
    end
  end

  // REGION CODES
  // A REGION_WRITE reaches the later lanes of its own beat through this forward, and the
  // table itself is written as the beat is loaded.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_region_code[j] = region_table[lane_region[j]];
      for (int k = 0; k < j; k++) begin
        if (lane_region_write[k] && lane[k][33:32] == lane_region[j]) begin
          lane_region_code[j] = lane[k][3:0];
        end
      end
    end
  end

  always_comb begin
    region_table_next = region_table;
    for (int k = 0; k < 4; k++) begin
      if (lane_region_write[k]) begin
        region_table_next[lane[k][33:32]] = lane[k][3:0];
      end
    end
  end

  assign region_load = !rst_n_q || (head_pop && lane_region_write != 4'd0);

  sau_clock_gate u_region_cg (
    .clk       (clk),
    .enable    (region_load),
    .scan_en   (scan_en),
    .gated_clk (region_clk)
  );

  always_ff @(posedge region_clk) begin
    if (!rst_n_q) begin
      region_table <= '0;
    end else begin
      region_table <= region_table_next;
    end
  end

  // QUEUE ENTRIES
  // COUNT leaves here as IADD with operand 1.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_entry[j][65:62] = lane_region_code[j];
      lane_entry[j][61:60] = {1'b0, lane_op[j] != 2'd0};
      lane_entry[j][59:32] = {lane_address[j][29:6], lane_address[j][3:0]};
      lane_entry[j][31:0]  = lane_op[j] == 2'd2 ? 32'd1 : lane[j][31:0];
    end
  end

  // BEAT LOAD
  assign lanes_left = (pending & ~take) != 4'd0;
  assign head_pop = head_valid && !lanes_left;

  sau_clock_gate u_unpack_cg (
    .clk       (clk),
    .enable    (head_pop),
    .scan_en   (scan_en),
    .gated_clk (unpack_clk)
  );

  always_ff @(posedge unpack_clk) begin
    update <= lane_update;
    flush  <= lane_flush;
    fence  <= lane_fence;
    read   <= lane_read;
    clear  <= lane_clear;
    bank   <= lane_bank;
    entry  <= lane_entry;
    for (int j = 0; j < 4; j++) begin
      tag[j]      <= lane[j][57:50];
      argument[j] <= lane[j][35:32];
    end
  end

  // LANE MASK AND RANKS
  assign pending_next = head_pop ? lane_pending : pending & ~take;

  always_comb begin
    if (head_pop) begin
      rank_next = lane_ranks(lane_pending & lane_update, lane_bank);
    end else begin
      rank_next = lane_ranks(pending_next & update, bank);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      pending <= 4'd0;
    end else begin
      pending <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    rank <= rank_next;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && rst_n_q && !scan_en) begin
      assert ((take & ~pending) == 4'd0);
    end
  end

endmodule
