// Picks the lanes of the unpack register that go in this cycle, in lane order.
module sau_ingress_select (
  input  logic [3:0]      pending,
  input  logic [3:0]      update,
  input  logic [3:0]      flush,
  input  logic [3:0]      fence,
  input  logic [3:0]      read,
  input  logic [3:0]      clear,
  input  logic [3:0][3:0] bank,
  input  logic [3:0][3:0] rank,
  input  logic [3:0][7:0] tag,
  input  logic [3:0][3:0] argument,

  input  logic [3:0][3:0] queue_free,     // [bank][n]: room for n+1 more entries
  input  logic            response_free,
  input  logic            accepted_busy,  // an accepted count not yet in its counter
  input  logic            flush_complete,

  output logic [3:0]      take,
  output logic [3:0]      take_update,
  output logic            take_read,
  output logic            take_clear,
  output logic            flush_waiting,
  output logic            first_fence,
  output logic [7:0]      first_tag,
  output logic [3:0]      first_argument
);

  logic [3:0] first;
  logic [3:0] room;
  logic [2:0] passes;
  logic [3:0] control_go;

  // FIRST PENDING LANE
  assign first[0] = pending[0];
  assign first[1] = pending[1] & ~pending[0];
  assign first[2] = pending[2] & ~|pending[1:0];
  assign first[3] = pending[3] & ~|pending[2:0];

  always_comb begin
    first_tag      = '0;
    first_argument = '0;
    for (int j = 0; j < 4; j++) begin
      first_tag      = first_tag | ({8{first[j]}} & tag[j]);
      first_argument = first_argument | ({4{first[j]}} & argument[j]);
    end
  end

  assign flush_waiting = (first & (flush | fence)) != 4'd0;
  assign first_fence   = (first & fence) != 4'd0;

  // UPDATE LANES
  // An update goes when its queue has room for it and every pending lane before it goes too.
  // A control lane never passes, so the lanes behind it wait for the next cycle.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      room[j] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        room[j] = room[j] | (bank[j][b] & ((rank[j] & queue_free[b]) != 4'd0));
      end
    end
  end

  assign passes = ~pending[2:0] | (update[2:0] & room[2:0]);

  assign take_update[0] = pending[0] & update[0] & room[0];
  assign take_update[1] = pending[1] & update[1] & room[1] & passes[0];
  assign take_update[2] = pending[2] & update[2] & room[2] & (&passes[1:0]);
  assign take_update[3] = pending[3] & update[3] & room[3] & (&passes[2:0]);

  // CONTROL LANES
  // A control lane goes only as the first pending lane, so every lane before it has been
  // counted, and it ends the cycle's take.
  assign take_read  = (first & read) != 4'd0 && response_free && !accepted_busy;
  assign take_clear = (first & clear) != 4'd0;

  assign control_go = (read & {4{response_free & ~accepted_busy}})
                    | clear
                    | ((flush | fence) & {4{flush_complete}});

  assign take = take_update | (first & control_go);

endmodule
