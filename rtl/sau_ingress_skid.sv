// Two-entry input skid buffer behind a registered ready.
module sau_ingress_skid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_q,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         in_ready,

  output logic         head_valid,
  output logic [255:0] head_data,
  input  logic         head_pop
);

  logic [1:0]   captured;               // in_valid as loaded with the entry
  logic [1:0]   consumed;               // entry popped, or empty since reset
  logic [255:0] entry_data [2];
  logic [1:0]   valid;
  logic [1:0]   load;
  logic [1:0]   pop;
  logic [1:0]   occupied_next;
  logic         older;                  // older entry while both are valid
  logic         head_select;

  // HEAD
  assign valid = captured & ~consumed;
  assign head_valid = |valid;
  assign head_select = (&valid) ? older : valid[1];
  assign head_data = entry_data[head_select];

  assign pop[0] = head_pop & ~head_select;
  assign pop[1] = head_pop & head_select;

  // ENTRY LOAD
  // An entry is loaded in every cycle with in_ready high, whatever in_valid is, so that the
  // input pins go straight to flip-flops and the clock gates see only internal enables.
  // The ready rule below keeps one entry free for it.
  assign load[0] = in_ready & ~valid[0];
  assign load[1] = in_ready & valid[0];

  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic         entry_clk;
    logic         entry_valid;
    logic [255:0] entry_bits;

    sau_clock_gate u_cg (
      .clk       (clk),
      .enable    (load[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_valid <= in_valid;
      entry_bits  <= in_data;
    end

    assign captured[k]   = entry_valid;
    assign entry_data[k] = entry_bits;

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        consumed[k] <= 1'b1;
      end else if (load[k]) begin
        consumed[k] <= 1'b0;
      end else if (pop[k]) begin
        consumed[k] <= 1'b1;
      end
    end
  end

  // ENTRY ORDER
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      older <= 1'b0;
    end else if (load[0] && valid[1] && !pop[1]) begin
      older <= 1'b1;
    end else if (load[1] && valid[0] && !pop[0]) begin
      older <= 1'b0;
    end
  end

  // READY
  // A loaded entry counts as occupied before its in_valid is known, so ready drops one cycle
  // early when an idle cycle meets a stalled head.
  assign occupied_next = load | (valid & ~pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~(&occupied_next);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && rst_n_q && !scan_en) begin
      assert (!(load[0] && valid[0]));
      assert (!(load[1] && valid[1]));
      assert (!(head_pop && !head_valid));
    end
  end

endmodule
