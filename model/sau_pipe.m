const
  UPDATES: 4;                            -- updates in one run
  WAYS: 2;                               -- one set
  LINES: 3;
  WORDS: 2;
  EVICT_CREDITS: 2;

type
  Id: 0..UPDATES-1;
  Count: 0..UPDATES;
  Way: 0..WAYS-1;
  Line: 0..LINES-1;
  Word: 0..WORDS-1;
  Op: enum { FADD, IADD };
  Kind: enum { HIT, MISS, CONFLICT };
  Position: 5..12;                       -- register loaded at that edge, 12 is the history register
  -- A value is the set of updates added into it, so a lost, doubled, misplaced or
  -- reordered update shows as a wrong set.
  Value: array [Id] of boolean;
  Mask: array [Word] of boolean;
  Row: array [Word] of Value;

  TagEntry: record
    valid: boolean;
    line: Line;
    dirty: Mask;
    op: Op;
  end;

  TagSet: array [Way] of TagEntry;

  Stage: record
    full: boolean;
    id: Id;
    kind: Kind;
    way: Way;
    entry: TagEntry;                     -- tag write of a miss or conflict
    was_dirty: boolean;                  -- own word dirty before this update
    evict: boolean;                      -- dirty victim, eviction register reserved
    victim: TagEntry;
    operand: Value;
    sum: Value;
  end;

  EvictState: enum { FREE, RESERVED, LOADED };
  FlushState: enum { IDLE, REQUESTED, WALKING, DRAINING };

var
  -- UPDATE STREAM
  issued: Count;
  target_line: array [Id] of Line;
  target_word: array [Id] of Word;
  target_op: array [Id] of Op;

  -- MACROS AND TABLES
  tags: TagSet;
  data: array [Way] of Row;
  lru: Way;                              -- way to replace next

  -- PIPELINE
  pipe: array [Position] of Stage;
  tag_read: TagSet;                      -- tag macro output, for the update in stage 5
  data_read: Row;                        -- data macro output, for the update in stage 7

  -- EVICTION
  evict_state: EvictState;
  evict_line: Line;
  evict_op: Op;
  evict_mask: Mask;
  evict_data: Row;
  evict_before: Count;                   -- every older update to the line is in memory after it
  credits: 0..EVICT_CREDITS;             -- held by the bank
  at_top: 0..EVICT_CREDITS;              -- sectors the top has not yet released

  -- FLUSH
  flush: FlushState;
  walk_way: Way;
  flush_mark: Count;                     -- updates that the running flush must write back

  -- MEMORY
  memory: array [Line] of array [Word] of Value;

-- FUNCTIONS

function same_word(a: Id; b: Id): boolean;
begin
  return target_line[a] = target_line[b] & target_word[a] = target_word[b];
end;

function is_final(p: Position): boolean;
begin
  return target_op[pipe[p].id] = IADD | p >= 11;
end;

function any_dirty(m: Mask): boolean;
begin
  return exists w: Word do m[w] endexists;
end;

function empty_value(): Value;
var v: Value;
begin
  for i: Id do v[i] := false; end;
  return v;
end;

function invalid_entry(): TagEntry;
var e: TagEntry;
begin
  e.valid := false;
  e.line := 0;
  for w: Word do e.dirty[w] := false; end;
  e.op := FADD;
  return e;
end;

function other_way(w: Way): Way;
begin
  return WAYS - 1 - w;
end;

-- TAG STAGE

-- Tag writes that land at or after the last read edge: stage 7 wrote at that edge and
-- stage 6 writes at the next one. The newer one is applied last.
function tag_view(): TagSet;
var v: TagSet;
begin
  v := tag_read;
  for p: Position do
    if (p = 7 | p = 6) & pipe[p].full then
      if pipe[p].kind = HIT then
        v[pipe[p].way].dirty[target_word[pipe[p].id]] := true;
      else
        v[pipe[p].way] := pipe[p].entry;
      end;
    end;
  end;
  return v;
end;

function lookup(v: TagSet; l: Line; var way: Way): boolean;
begin
  for w: Way do
    if v[w].valid & v[w].line = l then
      way := w;
      return true;
    end;
  end;
  return false;
end;

-- An older update whose data write lands at or after this update's data read.
function way_targeted(w: Way): boolean;
begin
  return exists p: Position do
    p >= 6 & p <= 10 & pipe[p].full & pipe[p].way = w
  endexists;
end;

function choose_victim(v: TagSet; var way: Way): boolean;
begin
  for w: Way do
    if !v[w].valid & !way_targeted(w) then
      way := w;
      return true;
    end;
  end;
  if !way_targeted(lru) then
    way := lru;
    return true;
  end;
  if !way_targeted(other_way(lru)) then
    way := other_way(lru);
    return true;
  end;
  return false;
end;

function can_reserve(): boolean;
begin
  return evict_state = FREE & credits > 0;
end;

function tag_wait(): boolean;
var
  v: TagSet;
  u: Id;
  w: Way;
begin
  v := tag_view();
  u := pipe[5].id;
  if lookup(v, target_line[u], w) then
    if v[w].op = target_op[u] then
      return false;
    end;
    return way_targeted(w) | !can_reserve();
  end;
  if !choose_victim(v, w) then
    return true;
  end;
  return v[w].valid & any_dirty(v[w].dirty) & !can_reserve();
end;

-- Results of the compare, for an update that leaves stage 5.
function compare(): Stage;
var
  s: Stage;
  v: TagSet;
  u: Id;
  w: Way;
  chosen: boolean;
begin
  s := pipe[5];
  v := tag_view();
  u := s.id;
  s.evict := false;
  if lookup(v, target_line[u], w) & v[w].op = target_op[u] then
    s.kind := HIT;
    s.way := w;
    s.was_dirty := v[w].dirty[target_word[u]];
  else
    if lookup(v, target_line[u], w) then
      s.kind := CONFLICT;
    else
      s.kind := MISS;
      chosen := choose_victim(v, w);
      assert chosen "miss left the tag stage without a victim";
    end;
    s.way := w;
    s.was_dirty := false;
    s.entry.valid := true;
    s.entry.line := target_line[u];
    for x: Word do s.entry.dirty[x] := (x = target_word[u]); end;
    s.entry.op := target_op[u];
    if v[w].valid & any_dirty(v[w].dirty) then
      s.evict := true;
      s.victim := v[w];
    end;
  end;
  return s;
end;

-- OPERAND STAGE

function fp_wait(): boolean;
begin
  if !pipe[8].full | target_op[pipe[8].id] != FADD then
    return false;
  end;
  return exists p: Position do
    (p = 9 | p = 10) & pipe[p].full & target_op[pipe[p].id] = FADD &
    same_word(pipe[p].id, pipe[8].id)
  endexists;
end;

-- Forward from the newest older update to the same word, among stages 9 to 11 and the
-- history register. An FP32 sum that is not yet final gives no usable value.
function operand(): Value;
var u: Id;
begin
  u := pipe[7].id;
  for p := 9 to 12 do
    if pipe[p].full & same_word(pipe[p].id, u) then
      if is_final(p) then
        return pipe[p].sum;
      end;
      return empty_value();
    end;
  end;
  if pipe[7].was_dirty then
    return data_read[target_word[u]];
  end;
  return empty_value();
end;

-- The sum of the update one ahead is taken at the adder input, as is a sum that became
-- final while this update waited.
function adder_input(): Value;
var u: Id;
begin
  u := pipe[8].id;
  for p := 9 to 11 do
    if pipe[p].full & same_word(pipe[p].id, u) then
      if is_final(p) then
        return pipe[p].sum;
      end;
      return empty_value();
    end;
  end;
  return pipe[8].operand;
end;

-- CHECKS

procedure check_value(v: Value; l: Line; w: Word; o: Op; older: Value);
begin
  for i: Id do
    if v[i] then
      assert target_line[i] = l & target_word[i] = w "update added to a word that it does not address";
      assert target_op[i] = o "update added with another op";
      assert !older[i] "update added twice";
      for j: Id do
        assert !(older[j] & j > i) "updates to one word added out of order";
      end;
    end;
  end;
end;

procedure send_sector();
begin
  for i: Id do
    if i < evict_before & target_line[i] = evict_line then
      assert memory[evict_line][target_word[i]][i] | evict_data[target_word[i]][i]
        "sector written back without an older update to its line";
    end;
  end;
  for w: Word do
    if evict_mask[w] then
      assert exists i: Id do evict_data[w][i] endexists "dirty word without a sum written back";
      check_value(evict_data[w], evict_line, w, evict_op, memory[evict_line][w]);
      for i: Id do
        if evict_data[w][i] then
          memory[evict_line][w][i] := true;
        end;
      end;
    else
      assert !exists i: Id do evict_data[w][i] endexists "clean word sent with data";
    end;
  end;
  evict_state := FREE;
  undefine evict_line;
  undefine evict_op;
  undefine evict_mask;
  undefine evict_data;
  undefine evict_before;
  at_top := at_top + 1;
end;

procedure load_eviction(l: Line; o: Op; m: Mask; r: Row; before: Count);
begin
  evict_before := before;
  evict_line := l;
  evict_op := o;
  evict_mask := m;
  for w: Word do
    if m[w] then
      evict_data[w] := r[w];
    else
      evict_data[w] := empty_value();
    end;
  end;
  evict_state := LOADED;
end;

function pipeline_empty(): boolean;
begin
  return !exists p: Position do p <= 11 & pipe[p].full endexists;
end;

function all_written_back(n: Count): boolean;
begin
  return forall i: Id do
    i >= n | memory[target_line[i]][target_word[i]][i]
  endforall;
end;

-- ONE CLOCK EDGE

procedure clock(arrive: boolean; l: Line; w: Word; o: Op; request: boolean; credit_back: boolean);
var
  stall: boolean;
  hold: boolean;
  next: array [Position] of Stage;
  next_tag_read: TagSet;
  next_data_read: Row;
  load: boolean;
  sum: Value;
begin
  stall := fp_wait();
  hold := false;
  if pipe[5].full then
    hold := stall | tag_wait();
  end;
  load := false;

  -- eviction link and credit return
  if evict_state = LOADED then
    send_sector();
  end;
  if credit_back then
    at_top := at_top - 1;
    credits := credits + 1;
  end;

  -- write and history
  for p: Position do undefine next[p]; next[p].full := false; end;
  next[12] := pipe[11];
  next[11] := pipe[10];
  next[10] := pipe[9];

  if !stall then
    -- adder input
    if pipe[8].full then
      next[9] := pipe[8];
      sum := adder_input();
      check_value(sum, target_line[pipe[8].id], target_word[pipe[8].id], target_op[pipe[8].id],
                  empty_value());
      for i: Id do
        assert !(sum[i] & i >= pipe[8].id) "adder input holds this update or a newer one";
      end;
      sum[pipe[8].id] := true;
      next[9].sum := sum;
    end;

    -- operand, and the victim row into the eviction register
    if pipe[7].full then
      next[8] := pipe[7];
      next[8].operand := operand();
      if pipe[7].evict then
        assert evict_state != LOADED "eviction register overwritten";
        load := true;
      end;
    end;

    -- tag write and data read
    next[7] := pipe[6];
    if pipe[6].full then
      next_data_read := data[pipe[6].way];
    else
      undefine next_data_read;
    end;

    -- compare
    if pipe[5].full & !hold then
      next[6] := compare();
      lru := other_way(next[6].way);
      if next[6].evict then
        evict_state := RESERVED;
        credits := credits - 1;
      end;
    end;
  else
    next[8] := pipe[8];
    next[7] := pipe[7];
    next[6] := pipe[6];
    -- the held data-read stage reads its row again
    if pipe[7].full then
      next_data_read := data[pipe[7].way];
    else
      undefine next_data_read;
    end;
  end;

  -- tag read, again at every edge that holds the tag stage
  if hold then
    next[5] := pipe[5];
    next_tag_read := tags;
  elsif arrive then
    next[5].full := true;
    next[5].id := issued;
    target_line[issued] := l;
    target_word[issued] := w;
    target_op[issued] := o;
    issued := issued + 1;
    next_tag_read := tags;
  else
    undefine next_tag_read;
  end;

  -- macro writes land after the reads of the same edge
  if pipe[11].full then
    data[pipe[11].way][target_word[pipe[11].id]] := pipe[11].sum;
  end;
  if !stall & pipe[6].full then
    if pipe[6].kind = HIT then
      tags[pipe[6].way].dirty[target_word[pipe[6].id]] := true;
    else
      tags[pipe[6].way] := pipe[6].entry;
    end;
  end;
  if load then
    load_eviction(pipe[7].victim.line, pipe[7].victim.op, pipe[7].victim.dirty, data_read,
                  pipe[7].id);
  end;

  -- flush walk
  if flush = WALKING then
    if tags[walk_way].valid & any_dirty(tags[walk_way].dirty) then
      if evict_state = FREE & credits > 0 then
        load_eviction(tags[walk_way].line, tags[walk_way].op, tags[walk_way].dirty, data[walk_way], flush_mark);
        credits := credits - 1;
        tags[walk_way] := invalid_entry();
        if walk_way = WAYS - 1 then
          flush := DRAINING;
        else
          walk_way := walk_way + 1;
        end;
      end;
    else
      tags[walk_way] := invalid_entry();
      if walk_way = WAYS - 1 then
        flush := DRAINING;
      else
        walk_way := walk_way + 1;
      end;
    end;
  elsif flush = DRAINING then
    if evict_state = FREE & credits = EVICT_CREDITS then
      assert all_written_back(flush_mark) "flush done before every update ahead of it was written back";
      flush := IDLE;
      undefine walk_way;
      undefine flush_mark;
    end;
  elsif flush = REQUESTED then
    if pipeline_empty() then
      flush := WALKING;
      walk_way := 0;
    end;
  end;
  if request then
    flush := REQUESTED;
    flush_mark := issued;
  end;

  pipe := next;
  tag_read := next_tag_read;
  data_read := next_data_read;
end;

function accepts(): boolean;
begin
  return flush = IDLE & issued < UPDATES &
         (!pipe[5].full | !(fp_wait() | tag_wait()));
end;

-- RULES

startstate
begin
  issued := 0;
  undefine target_line;
  undefine target_word;
  undefine target_op;
  for w: Way do
    tags[w] := invalid_entry();
    for x: Word do data[w][x] := empty_value(); end;
  end;
  lru := 0;
  for p: Position do undefine pipe[p]; pipe[p].full := false; end;
  undefine tag_read;
  undefine data_read;
  evict_state := FREE;
  undefine evict_line;
  undefine evict_op;
  undefine evict_mask;
  undefine evict_data;
  undefine evict_before;
  credits := EVICT_CREDITS;
  at_top := 0;
  flush := IDLE;
  undefine walk_way;
  undefine flush_mark;
  for l: Line do
    for x: Word do memory[l][x] := empty_value(); end;
  end;
end;

ruleset back: boolean do
  ruleset l: Line; w: Word; o: Op do
    rule "update"
      accepts() & (!back | at_top > 0)
    ==>
    begin
      clock(true, l, w, o, false, back);
    end;
  end;

  rule "idle"
    !back | at_top > 0
  ==>
  begin
    clock(false, 0, 0, FADD, false, back);
  end;

  rule "flush request"
    flush = IDLE & issued = UPDATES & (!back | at_top > 0)
  ==>
  begin
    clock(false, 0, 0, FADD, true, back);
  end;
end;

-- PROPERTIES

invariant "eviction credits held by exactly one side"
  credits + at_top + (evict_state = FREE ? 0 : 1) = EVICT_CREDITS;

invariant "a line is held in one way only"
  forall a: Way do forall b: Way do
    a >= b | !tags[a].valid | !tags[b].valid | tags[a].line != tags[b].line
  endforall endforall;
