// Tag walks of a bank: clearing after reset, and the flush walk with its handshake.
module sau_bank_walker (
  input  logic         clk,
  input  logic         rst_n,          // partition port, for ctl_flush_done
  input  logic         reset_n,        // registered copy

  input  logic         ctl_flush_req,
  output logic         ctl_flush_done,

  input  logic         bank_empty,
  input  logic         evict_blocked,
  input  logic         evict_idle,     // register free and both credits home
  input  logic         events_idle,
  input  logic [183:0] tag_read_data,

  output logic         active,
  output logic         tag_read,
  output logic         tag_clear,
  output logic [4:0]   set,
  output logic         emit,
  output logic [1:0]   emit_way,
  output logic [15:0]  emit_mask,
  output logic [23:0]  emit_line,
  output logic [5:0]   emit_op,
  output logic         credit_init
);

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    READ,
    SCAN,
    DRAIN,
    DONE
  } state_t;

  state_t      state;
  logic        request;
  logic [3:0]  taken;
  logic [3:0]  pending;
  logic [1:0]  pending_way;
  logic [45:0] way_word [4];

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else begin
      request <= ctl_flush_req;
    end
  end

  // DIRTY LINES OF THE SET
  // The set is read again at every edge of the scan, and only the walker writes tags now.
  for (genvar w = 0; w < 4; w++) begin : g_way
    assign way_word[w] = tag_read_data[46*w +: 46];
    assign pending[w]  = way_word[w][19] & |way_word[w][35:20] & !taken[w];
  end

  always_comb begin
    pending_way = 2'd3;
    for (int w = 3; w >= 0; w--) begin
      if (pending[w]) begin
        pending_way = 2'(w);
      end
    end
  end

  assign emit_way  = pending_way;
  assign emit_mask = way_word[pending_way][35:20];
  assign emit_line = {way_word[pending_way][18:0], set};
  assign emit_op   = way_word[pending_way][41:36];

  // CONTROL
  assign active      = state != IDLE;
  assign tag_read    = state == READ || state == SCAN;
  assign emit        = state == SCAN && pending != 4'd0 && !evict_blocked;
  assign tag_clear   = state == CLEAR || (state == SCAN && pending == 4'd0);
  assign credit_init = state == CLEAR && set == 5'd31;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= CLEAR;
      set   <= '0;
      taken <= '0;
    end else begin
      case (state)
        CLEAR: begin
          set <= set + 5'd1;
          if (set == 5'd31) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request && !ctl_flush_done && bank_empty) begin
            state <= READ;
            set   <= '0;
          end
        end
        READ: begin
          state <= SCAN;
          taken <= '0;
        end
        SCAN: begin
          if (emit) begin
            taken[pending_way] <= 1'b1;
          end
          if (pending == 4'd0) begin
            set <= set + 5'd1;
            if (set == 5'd31) begin
              state <= DRAIN;
            end else begin
              state <= READ;
            end
          end
        end
        DRAIN: begin
          if (evict_idle && events_idle) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (!request) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // DONE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_flush_done <= 1'b0;
    end else begin
      ctl_flush_done <= (state == DRAIN && evict_idle && events_idle) || (state == DONE && request);
    end
  end

endmodule
