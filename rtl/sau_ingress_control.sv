// FLUSH and FENCE sequencing against the banks and the top.
module sau_ingress_control (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_n_q,
  input  logic scan_en,  // for the checks

  input  logic flush_waiting,
  input  logic first_fence,
  input  logic queues_empty,
  input  logic links_idle,
  input  logic response_free,

  output logic flush_respond,
  output logic flush_complete,
  output logic ctl_flush_req,
  output logic ctl_fence,
  input  logic ctl_done
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    REQUEST,
    RELEASE
  } state_t;

  state_t state;
  state_t state_next;
  logic   done;

  always_ff @(posedge clk) begin
    done <= ctl_done;
  end

  // SEQUENCE
  always_comb begin
    state_next     = state;
    flush_respond  = 1'b0;
    flush_complete = 1'b0;
    case (state)
      IDLE: begin
        if (flush_waiting) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (queues_empty && links_idle) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (done && response_free) begin
          flush_respond = 1'b1;
          state_next    = RELEASE;
        end
      end
      RELEASE: begin
        if (!done) begin
          flush_complete = 1'b1;
          state_next     = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // REQUEST PORTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_flush_req <= 1'b0;
    end else begin
      ctl_flush_req <= state_next == REQUEST;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      ctl_fence <= 1'b0;
    end else if (state == DRAIN) begin
      ctl_fence <= first_fence;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && rst_n_q && !scan_en) begin
      assert (!(flush_waiting == 1'b0 && state != IDLE));
      assert (!(done && state == IDLE));
      assert (!(done && state == DRAIN));
    end
  end

endmodule
