const
  BANKS: 2;
  SECTORS: 2;                            -- one line slot, so a second sector or op evicts
  UPDATES: 3;
  PACKETS: 2;                            -- FLUSH and FENCE lanes in one run
  RESETS: 1;
  UPDATE_CREDITS: 1;
  EVICT_CREDITS: 2;
  WB_CREDITS: 1;
  SEQUENCE: 4;                           -- eviction numbers, modulo

type
  Bank: 0..BANKS-1;
  Sector: 0..SECTORS-1;
  Id: 0..UPDATES-1;
  Count: 0..UPDATES;
  Op: enum { FADD, IADD };
  Sequence: 0..SEQUENCE-1;
  Ids: array [Id] of boolean;

  SectorData: record
    sector: Sector;
    op: Op;
    ids: Ids;
    number: Sequence;                    -- eviction order within the bank
  end;

  -- A message that its receiver does not expect in its current state is an error.
  -- INGRESS TO BANK: updates, with the request edges in order behind them
  BankKind: enum { UPDATE, REQUEST_RISE, REQUEST_FALL };
  BankMessage: record kind: BankKind; id: Id; end;
  BankLink: record
    count: 0..UPDATE_CREDITS+2;
    entry: array [0..UPDATE_CREDITS+1] of BankMessage;
  end;

  Egress: record
    count: 0..EVICT_CREDITS;
    entry: array [0..EVICT_CREDITS-1] of SectorData;
  end;

  IngressState: enum { ACCEPT, DRAIN, REQUEST, RESPOND, RELEASE };
  BankState: enum { TAG_CLEAR, RUN, WALK, DONE };
  ResetPhase: enum { NO_RESET, ATOMIC_RESET, UNIT_RESET };

  Line: record
    valid: boolean;
    sector: Sector;
    op: Op;
    ids: Ids;
  end;

var
  -- LANE STREAM
  issued: Count;
  packets: 0..PACKETS;
  resets: 0..RESETS;
  target_bank: array [Id] of Bank;
  target_sector: array [Id] of Sector;
  target_op: array [Id] of Op;
  discarded: Ids;                        -- dropped by a reset

  -- INGRESS
  ingress: IngressState;
  fence: boolean;
  packet_mark: Count;                    -- updates ahead of the running packet
  queue: array [Bank] of record full: boolean; id: Id; end;
  update_credits: array [Bank] of 0..UPDATE_CREDITS;

  -- LINKS
  to_bank: array [Bank] of BankLink;
  done_link: record count: 0..2; rise: array [0..1] of boolean; end;
  wb_credit_wire: 0..WB_CREDITS;

  -- BANKS
  bank: array [Bank] of BankState;
  requested: array [Bank] of boolean;
  tags_cleared: array [Bank] of boolean;
  initial_credits: array [Bank] of 0..UPDATE_CREDITS;   -- still to return after the tag clear
  pipeline: array [Bank] of record full: boolean; id: Id; end;
  line: array [Bank] of Line;
  evict_credits: array [Bank] of 0..EVICT_CREDITS;
  evict_number: array [Bank] of Sequence;

  -- TOP
  egress: array [Bank] of Egress;
  pointer: Bank;                         -- round-robin over the banks
  wb_credits: 0..WB_CREDITS;
  ctl_done: boolean;

  -- ATOMIC UNIT
  reset: ResetPhase;
  held: 0..WB_CREDITS;                   -- sectors taken, credit not yet returned
  memory: array [Bank] of array [Sector] of Ids;
  expected: array [Bank] of Sequence;

-- FUNCTIONS

function no_ids(): Ids;
var v: Ids;
begin
  for i: Id do v[i] := false; end;
  return v;
end;

function applied(i: Id): boolean;
begin
  return memory[target_bank[i]][target_sector[i]][i];
end;

function unit_running(): boolean;
begin
  return reset != UNIT_RESET;
end;

procedure send_to_bank(b: Bank; k: BankKind; i: Id);
begin
  assert to_bank[b].count < UPDATE_CREDITS + 2 "bank link overflow";
  undefine to_bank[b].entry[to_bank[b].count];
  to_bank[b].entry[to_bank[b].count].kind := k;
  if k = UPDATE then
    to_bank[b].entry[to_bank[b].count].id := i;
  end;
  to_bank[b].count := to_bank[b].count + 1;
end;

procedure pop_bank_link(b: Bank);
begin
  for k: 0..UPDATE_CREDITS do
    if k + 1 < to_bank[b].count then
      to_bank[b].entry[k] := to_bank[b].entry[k + 1];
    end;
  end;
  to_bank[b].count := to_bank[b].count - 1;
  undefine to_bank[b].entry[to_bank[b].count];
end;

procedure send_done(rise: boolean);
begin
  assert done_link.count < 2 "done link overflow";
  done_link.rise[done_link.count] := rise;
  done_link.count := done_link.count + 1;
end;

-- The sector enters the bank's egress entries with one of its credits.
procedure evict(b: Bank);
var n: 0..EVICT_CREDITS;
begin
  assert egress[b].count < EVICT_CREDITS "egress entry overrun";
  n := egress[b].count;
  egress[b].entry[n].sector := line[b].sector;
  egress[b].entry[n].op := line[b].op;
  egress[b].entry[n].ids := line[b].ids;
  egress[b].entry[n].number := evict_number[b];
  egress[b].count := n + 1;
  evict_number[b] := (evict_number[b] + 1) % SEQUENCE;
  evict_credits[b] := evict_credits[b] - 1;
  undefine line[b];
  line[b].valid := false;
end;

procedure apply_sector(b: Bank; d: SectorData);
begin
  assert d.number = expected[b] "sectors of one bank applied out of eviction order";
  expected[b] := (expected[b] + 1) % SEQUENCE;
  for i: Id do
    if d.ids[i] then
      assert target_bank[i] = b & target_sector[i] = d.sector "update applied to another sector";
      assert target_op[i] = d.op "update applied with another op";
      assert !memory[b][d.sector][i] "update applied twice";
      for j: Id do
        assert !(memory[b][d.sector][j] & j > i) "updates to one sector applied out of order";
      end;
    end;
  end;
  for i: Id do
    if d.ids[i] then
      memory[b][d.sector][i] := true;
    end;
  end;
end;

-- Every place that can hold an update.
function holders(i: Id): 0..8;
var n: 0..8;
begin
  n := 0;
  for b: Bank do
    if queue[b].full & queue[b].id = i then n := n + 1; end;
    for k: 0..UPDATE_CREDITS+1 do
      if k < to_bank[b].count & to_bank[b].entry[k].kind = UPDATE & to_bank[b].entry[k].id = i then
        n := n + 1;
      end;
    end;
    if pipeline[b].full & pipeline[b].id = i then n := n + 1; end;
    if line[b].valid & line[b].ids[i] then n := n + 1; end;
    for k: 0..EVICT_CREDITS-1 do
      if k < egress[b].count & egress[b].entry[k].ids[i] then n := n + 1; end;
    end;
  end;
  if applied(i) then n := n + 1; end;
  return n;
end;

function updates_in_link(b: Bank): 0..UPDATE_CREDITS+2;
var n: 0..UPDATE_CREDITS+2;
begin
  n := 0;
  for k: 0..UPDATE_CREDITS+1 do
    if k < to_bank[b].count & to_bank[b].entry[k].kind = UPDATE then n := n + 1; end;
  end;
  return n;
end;

procedure clear_unit();
begin
  for i: Id do
    if i < issued & !applied(i) then
      discarded[i] := true;
    end;
  end;
  ingress := ACCEPT;
  undefine fence;
  undefine packet_mark;
  for b: Bank do
    undefine queue[b];
    queue[b].full := false;
    update_credits[b] := 0;
    undefine to_bank[b];
    to_bank[b].count := 0;
    bank[b] := TAG_CLEAR;
    requested[b] := false;
    tags_cleared[b] := false;
    initial_credits[b] := UPDATE_CREDITS;
    undefine pipeline[b];
    pipeline[b].full := false;
    undefine line[b];
    line[b].valid := false;
    evict_credits[b] := EVICT_CREDITS;
    evict_number[b] := 0;
    undefine egress[b];
    egress[b].count := 0;
    expected[b] := 0;
  end;
  undefine done_link;
  done_link.count := 0;
  wb_credit_wire := 0;
  pointer := 0;
  wb_credits := WB_CREDITS;
  ctl_done := false;
end;

-- START

startstate
begin
  issued := 0;
  packets := 0;
  resets := 0;
  undefine target_bank;
  undefine target_sector;
  undefine target_op;
  discarded := no_ids();
  reset := NO_RESET;
  held := 0;
  for b: Bank do
    for s: Sector do memory[b][s] := no_ids(); end;
  end;
  clear_unit();
end;

-- LANES

ruleset b: Bank; s: Sector; o: Op do
  rule "update lane"
    unit_running() & ingress = ACCEPT & issued < UPDATES & !queue[b].full
  ==>
  begin
    target_bank[issued] := b;
    target_sector[issued] := s;
    target_op[issued] := o;
    queue[b].full := true;
    queue[b].id := issued;
    issued := issued + 1;
  end;
end;

ruleset f: boolean do
  rule "flush or fence lane"
    unit_running() & ingress = ACCEPT & packets < PACKETS
  ==>
  begin
    packets := packets + 1;
    ingress := DRAIN;
    fence := f;
    packet_mark := issued;
  end;
end;

-- INGRESS

ruleset b: Bank do
  rule "ingress sends an update"
    unit_running() & queue[b].full & update_credits[b] > 0
  ==>
  begin
    send_to_bank(b, UPDATE, queue[b].id);
    update_credits[b] := update_credits[b] - 1;
    undefine queue[b];
    queue[b].full := false;
  end;
end;

rule "ingress raises the request"
  unit_running() & ingress = DRAIN & forall b: Bank do !queue[b].full endforall
==>
begin
  for b: Bank do send_to_bank(b, REQUEST_RISE, 0); end;
  ingress := REQUEST;
end;

rule "ingress takes a done edge"
  unit_running() & done_link.count > 0
==>
begin
  if done_link.rise[0] then
    assert ingress = REQUEST "ctl_done rose with no request";
    ingress := RESPOND;
  else
    assert ingress = RELEASE "ctl_done fell with the request still high";
    ingress := ACCEPT;
    undefine fence;
    undefine packet_mark;
  end;
  if done_link.count = 2 then
    done_link.rise[0] := done_link.rise[1];
  end;
  done_link.count := done_link.count - 1;
  undefine done_link.rise[done_link.count];
end;

rule "response taken"
  unit_running() & ingress = RESPOND
==>
begin
  for i: Id do
    if i < packet_mark & !discarded[i] then
      assert applied(i) "response sent before an update ahead of the packet reached memory";
    end;
  end;
  if fence then
    assert held = 0 & wb_credit_wire = 0 & wb_credits = WB_CREDITS
      "FENCE response sent with a writeback credit outstanding";
  end;
  for b: Bank do send_to_bank(b, REQUEST_FALL, 0); end;
  ingress := RELEASE;
end;

-- BANKS

ruleset b: Bank do
  rule "bank clears its tags"
    unit_running() & bank[b] = TAG_CLEAR
  ==>
  begin
    bank[b] := RUN;
    tags_cleared[b] := true;
  end;

  rule "bank returns an initial credit"
    unit_running() & bank[b] != TAG_CLEAR & initial_credits[b] > 0
  ==>
  begin
    assert update_credits[b] < UPDATE_CREDITS "update credit above its reset value";
    update_credits[b] := update_credits[b] + 1;
    initial_credits[b] := initial_credits[b] - 1;
  end;

  rule "bank takes a message"
    unit_running() & to_bank[b].count > 0 &
    (to_bank[b].entry[0].kind != UPDATE | !pipeline[b].full)
  ==>
  begin
    switch to_bank[b].entry[0].kind
    case UPDATE:
      assert bank[b] = RUN & !requested[b] "update reached a bank that is not running";
      pipeline[b].full := true;
      pipeline[b].id := to_bank[b].entry[0].id;
      assert update_credits[b] < UPDATE_CREDITS "update credit above its reset value";
      update_credits[b] := update_credits[b] + 1;
    case REQUEST_RISE:
      assert (bank[b] = RUN | bank[b] = TAG_CLEAR) & !requested[b]
        "flush request reached a bank that is walking or done";
      requested[b] := true;
    case REQUEST_FALL:
      assert bank[b] = DONE "flush request fell before the bank was done";
      bank[b] := RUN;
    end;
    pop_bank_link(b);
  end;

  -- A request that arrives during the reset tag clear waits for its end.
  rule "bank starts its walk"
    unit_running() & bank[b] = RUN & requested[b] & !pipeline[b].full
  ==>
  begin
    bank[b] := WALK;
    requested[b] := false;
  end;

  rule "bank applies an update"
    unit_running() & pipeline[b].full &
    (!line[b].valid |
     (line[b].sector = target_sector[pipeline[b].id] & line[b].op = target_op[pipeline[b].id]) |
     evict_credits[b] > 0)
  ==>
  var u: Id;
  begin
    u := pipeline[b].id;
    if line[b].valid & !(line[b].sector = target_sector[u] & line[b].op = target_op[u]) then
      evict(b);
    end;
    if !line[b].valid then
      line[b].valid := true;
      line[b].sector := target_sector[u];
      line[b].op := target_op[u];
      line[b].ids := no_ids();
    end;
    line[b].ids[u] := true;
    undefine pipeline[b];
    pipeline[b].full := false;
  end;

  rule "bank walks its line"
    unit_running() & bank[b] = WALK & line[b].valid & evict_credits[b] > 0
  ==>
  begin
    assert tags_cleared[b] "flush walk on tags that the reset has not cleared";
    evict(b);
  end;

  rule "bank raises done"
    unit_running() & bank[b] = WALK & !line[b].valid & evict_credits[b] = EVICT_CREDITS
  ==>
  begin
    assert tags_cleared[b] "flush walk on tags that the reset has not cleared";
    bank[b] := DONE;
  end;
end;

-- TOP

-- Each bank's entries are a FIFO, and the arbiter takes the banks in turn. The sector
-- leaves its entry with a writeback credit and frees the bank's credit.
rule "sector sent on the writeback link"
  unit_running() & wb_credits > 0 & exists b: Bank do egress[b].count > 0 endexists
==>
var
  b: Bank;
  d: SectorData;
begin
  b := pointer;
  while egress[b].count = 0 do
    b := (b + 1) % BANKS;
  end;
  d := egress[b].entry[0];
  for k: 0..EVICT_CREDITS-2 do
    if k + 1 < egress[b].count then
      egress[b].entry[k] := egress[b].entry[k + 1];
    end;
  end;
  egress[b].count := egress[b].count - 1;
  undefine egress[b].entry[egress[b].count];
  wb_credits := wb_credits - 1;
  assert evict_credits[b] < EVICT_CREDITS "eviction credit above its reset value";
  evict_credits[b] := evict_credits[b] + 1;
  pointer := (b + 1) % BANKS;

  if reset = ATOMIC_RESET then
    for i: Id do
      if d.ids[i] then discarded[i] := true; end;
    end;
  else
    apply_sector(b, d);
    held := held + 1;
  end;
end;

rule "top takes a writeback credit"
  unit_running() & wb_credit_wire > 0
==>
begin
  assert wb_credits < WB_CREDITS "writeback credit count above its reset value";
  wb_credit_wire := wb_credit_wire - 1;
  wb_credits := wb_credits + 1;
end;

rule "top raises ctl_done"
  unit_running() & !ctl_done &
  (forall b: Bank do bank[b] = DONE & egress[b].count = 0 endforall) &
  (isundefined(fence) | !fence | wb_credits = WB_CREDITS)
==>
begin
  ctl_done := true;
  send_done(true);
end;

rule "top drops ctl_done"
  unit_running() & ctl_done & (forall b: Bank do bank[b] != DONE endforall)
==>
begin
  ctl_done := false;
  send_done(false);
end;

-- ATOMIC UNIT

rule "atomic unit returns a credit"
  reset = NO_RESET & held > 0
==>
begin
  held := held - 1;
  wb_credit_wire := wb_credit_wire + 1;
end;

-- RESET

-- The atomic unit takes reset first, since the unit's own reset passes a synchronizer.
rule "rst_n falls"
  reset = NO_RESET & resets < RESETS
==>
begin
  resets := resets + 1;
  reset := ATOMIC_RESET;
  held := 0;
end;

rule "unit enters reset"
  reset = ATOMIC_RESET
==>
begin
  reset := UNIT_RESET;
  clear_unit();
end;

rule "unit leaves reset"
  reset = UNIT_RESET
==>
begin
  reset := NO_RESET;
end;

-- PROPERTIES

invariant "every update held in exactly one place"
  forall i: Id do
    i >= issued | holders(i) = (discarded[i] ? 0 : 1)
  endforall;

invariant "update credits held by exactly one side"
  forall b: Bank do
    update_credits[b] + updates_in_link(b) + initial_credits[b] = UPDATE_CREDITS
  endforall;

invariant "eviction credits held by exactly one side"
  forall b: Bank do
    evict_credits[b] + egress[b].count = EVICT_CREDITS
  endforall;

invariant "writeback credits held by exactly one side"
  reset != NO_RESET | wb_credits + held + wb_credit_wire = WB_CREDITS;

liveness "the unit drains"
  reset = NO_RESET & ingress = ACCEPT & held = 0 & wb_credit_wire = 0 &
  forall b: Bank do
    bank[b] = RUN & initial_credits[b] = 0 & !queue[b].full & to_bank[b].count = 0 &
    !pipeline[b].full & egress[b].count = 0
  endforall;
