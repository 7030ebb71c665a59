// Two-entry sector FIFO that holds one bank's writebacks in eviction order.
module sau_egress_fifo #(
  parameter int SECTOR_BITS = 558
) (
  input  logic                   clk,
  input  logic                   partition_rst_n,  // for the checks
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   write_valid,
  input  logic [SECTOR_BITS-1:0] write_sector,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [SECTOR_BITS-1:0] head_sector,
  output logic                   empty
);

  logic [1:0]             entry_valid;
  logic                   write_pointer;
  logic                   read_pointer;
  logic [1:0]             entry_load;
  logic [1:0]             entry_pop;
  logic [1:0]             entry_clk;

  // ENTRIES
  assign entry_load[0] = write_valid & ~write_pointer;
  assign entry_load[1] = write_valid & write_pointer;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [SECTOR_BITS-1:0] sector;

    sau_clock_gate u_cg (
      .clk       (clk),
      .enable    (entry_load[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      sector <= write_sector;
    end
  end

  // POINTERS AND VALID BITS
  assign entry_pop[0] = pop & ~read_pointer;
  assign entry_pop[1] = pop & read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      entry_valid <= (entry_valid & ~entry_pop) | entry_load;
      if (write_valid) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // HEAD
  assign head_valid  = entry_valid[read_pointer];
  assign head_sector = read_pointer ? g_entry[1].sector : g_entry[0].sector;
  assign empty       = ~|entry_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (partition_rst_n && rst_n && !scan_en) begin
      assert (!(write_valid && entry_valid[write_pointer]));
      assert (!(pop && !head_valid));
    end
  end

endmodule
