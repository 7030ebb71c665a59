// Four-entry input buffer of a bank on the update credit link, with its credit return.
module sau_bank_input (
  input  logic        clk,
  input  logic        rst_n,          // partition port, for the credit flop
  input  logic        reset_n,        // registered copy
  input  logic        scan_en,

  input  logic        upd_valid,
  input  logic [27:0] upd_addr,
  input  logic [31:0] upd_operand,
  input  logic [5:0]  upd_op,
  output logic        upd_credit,

  input  logic        credit_init,    // return the four initial credits
  input  logic        take,
  output logic        head_valid,
  output logic [65:0] head_entry,     // {op, operand, addr}
  output logic        occupied
);

  logic        port_valid;
  logic [65:0] port_entry;
  logic [65:0] entry [4];
  logic [3:0]  entry_valid;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic        buffer_valid;
  logic        from_port;
  logic        buffer_load;
  logic [3:0]  entry_load;
  logic [2:0]  credits_owed;
  logic        credit_due;

  // PORT REGISTER
  // The pins end in a plain register with no enable, so the port path is a wire to a D pin.
  // It is a staging slot, not an entry: its update is taken from it directly or moved into the
  // buffer at the next edge, and the four credits bound the two together to four updates.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_entry <= {upd_op, upd_operand, upd_addr};
  end

  // ENTRIES
  assign buffer_valid = |entry_valid;
  assign from_port    = ~buffer_valid;
  assign buffer_load  = port_valid & ~(take & from_port);

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_clk;
    logic [65:0] stored;

    assign entry_load[i] = buffer_load & (write_pointer == 2'(i));

    sau_clock_gate u_cg (
      .clk       (clk),
      .enable    (entry_load[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= port_entry;
    end

    assign entry[i] = stored;
  end

  // POINTERS AND VALID BITS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid   <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      entry_valid <= (entry_valid | entry_load) & ~({3'b000, take & buffer_valid} << read_pointer);
      if (buffer_load) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (take & buffer_valid) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  // The buffer's oldest entry goes first; with the buffer empty the port register is the head.
  assign head_valid = buffer_valid | port_valid;
  assign head_entry = from_port ? port_entry : entry[read_pointer];
  assign occupied   = head_valid;

  // CREDIT RETURN
  // One credit leaves per cycle. The four initial credits queue up in credits_owed, and a
  // credit for an entry that leaves while some are still owed joins the queue.
  assign credit_due = take | (credits_owed != 3'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_owed <= '0;
    end else if (credit_init) begin
      credits_owed <= 3'd4;
    end else if (credit_due) begin
      credits_owed <= credits_owed + {2'b00, take} - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_credit <= 1'b0;
    end else begin
      upd_credit <= credit_due;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && reset_n && !scan_en) begin
      assert (!(buffer_load && entry_valid[write_pointer]));
      assert (!(take && !head_valid));
      assert (!(port_valid && port_entry[61]));
      assert (!(credit_init && (credits_owed != 3'd0 || take)));
    end
  end

endmodule
