const
  STREAM_BYTES: 7;
  SEQ_MOD: 16;
  WINDOW: 4;
  ENTRIES: 2;
  WORD_BYTES: 2;
  SKIP_TO_WAITING_WORD: true;
  SKIP_ON_EMPTY_TABLE: true;

type
  seq_t: 0..SEQ_MOD-1;
  distance_t: 0..SEQ_MOD-1;
  pos_t: 0..STREAM_BYTES-1;
  entry_index: 0..ENTRIES-1;
  cell_index: 0..WINDOW-1;
  lane_t: 0..WORD_BYTES-1;
  epoch_t: 0..1;
  byte_status: enum { UNSENT, SENT, LOST };
  transfer_kind: enum { DATA, LOSS, SYNC };
  outcome_t: enum { LOAD, DROP, WAIT_WINDOW, WAIT_TABLE, WAIT_LOSS, IN_ORDER, LOSS_SKIP, GROW, NEW_ENTRY };

  tag_t: record
    epoch: epoch_t;
    pos: pos_t;
  end;

  entry_t: record
    used: boolean;
    lost: boolean;
    start: seq_t;
    stop: seq_t;
  end;

  transfer_t: record
    valid: boolean;
    kind: transfer_kind;
    seq: seq_t;
    length: 0..WINDOW;
    data: array [lane_t] of tag_t;
  end;

  cell_t: record
    full: boolean;
    tag: tag_t;
  end;

var
  -- tcp engine
  epoch: epoch_t;
  base: seq_t;
  started: boolean;
  status: array [pos_t] of byte_status;
  loss_floor: 0..STREAM_BYTES;
  timeout_enabled: boolean;

  -- reorder manager
  synced: boolean;
  D: seq_t;
  R: seq_t;
  table: array [entry_index] of entry_t;
  input: transfer_t;
  buffer: array [cell_index] of cell_t;

  -- hunter side
  resolved: array [pos_t] of boolean;

function ahead(origin: seq_t; target: seq_t): distance_t;
begin
  return (target + SEQ_MOD - origin) % SEQ_MOD;
end;

function before(a: seq_t; b: seq_t): boolean;
begin
  return ahead(a, b) != 0 & ahead(a, b) < SEQ_MOD / 2;
end;

function overlaps(start: seq_t; stop: seq_t; other_start: seq_t; other_stop: seq_t): boolean;
begin
  return before(start, other_stop) & before(other_start, stop);
end;

function in_held_entry(s: seq_t): boolean;
begin
  return exists i: entry_index do
    table[i].used & !table[i].lost & !before(s, table[i].start) & before(s, table[i].stop)
  end;
end;

function table_empty(): boolean;
begin
  return forall i: entry_index do !table[i].used end;
end;

function entry_at_d(): boolean;
begin
  return exists i: entry_index do table[i].used & table[i].start = D end;
end;

-- the transfer is taken whole or waits whole, so the decision has no side effects
function decide(t: transfer_t): outcome_t;
var stop: seq_t;
begin
  if !synced then
    return LOAD;
  end;
  stop := (t.seq + t.length) % SEQ_MOD;
  if !before(D, stop) | before(t.seq, D) then
    return DROP;
  end;
  for i: entry_index do
    if table[i].used then
      if overlaps(t.seq, stop, table[i].start, table[i].stop) then
        return DROP;
      end;
    end;
  end;
  if ahead(R, stop) > WINDOW then
    return WAIT_WINDOW;
  end;
  if t.seq = D then
    if t.kind = DATA then
      return IN_ORDER;
    elsif R = D then
      return LOSS_SKIP;
    else
      return WAIT_LOSS;
    end;
  end;
  for i: entry_index do
    if table[i].used then
      if table[i].stop = t.seq & table[i].lost = (t.kind = LOSS) then
        return GROW;
      end;
    end;
  end;
  if table_empty() | exists i: entry_index do !table[i].used end then
    return NEW_ENTRY;
  end;
  return WAIT_TABLE;
end;

function waits(outcome: outcome_t): boolean;
begin
  return outcome = WAIT_WINDOW | outcome = WAIT_TABLE | outcome = WAIT_LOSS;
end;

function at_hole(): boolean;
begin
  if !synced then
    return false;
  end;
  if R != D | entry_at_d() then
    return false;
  end;
  -- a transfer that can now be taken wins over the skip
  if input.valid then
    if !waits(decide(input)) then
      return false;
    end;
  end;
  if !table_empty() then
    return true;
  end;
  return SKIP_ON_EMPTY_TABLE & input.valid & decide(input) = WAIT_WINDOW;
end;

procedure normalise();
var swap: entry_t;
begin
  for i: entry_index do
    if !table[i].used then
      undefine table[i].lost;
      undefine table[i].start;
      undefine table[i].stop;
    end;
  end;

  -- table order is not state
  for pass: 1..ENTRIES-1 do
    for i: 0..ENTRIES-2 do
      if (!table[i].used & table[i+1].used) |
         (table[i].used & table[i+1].used & ahead(D, table[i].start) > ahead(D, table[i+1].start)) then
        swap := table[i];
        table[i] := table[i+1];
        table[i+1] := swap;
      end;
    end;
  end;

  if !input.valid then
    undefine input.kind;
    undefine input.seq;
    undefine input.length;
  end;
  if !input.valid | input.kind != DATA then
    undefine input.data;
  else
    for k: lane_t do
      if k >= input.length then
        undefine input.data[k];
      end;
    end;
  end;

  for c: cell_index do
    if !buffer[c].full then
      undefine buffer[c].tag;
    end;
  end;

  if !synced then
    undefine D;
    undefine R;
  end;
end;

procedure mark_skipped(first: seq_t; stop: seq_t);
var s: seq_t;
var p: distance_t;
begin
  s := first;
  while s != stop do
    p := ahead(base, s);
    if p < STREAM_BYTES then
      assert status[p] != SENT | resolved[p] "sent byte skipped";
      resolved[p] := true;
    end;
    assert !buffer[s % WINDOW].full "skip over a held byte";
    s := (s + 1) % SEQ_MOD;
  end;
end;

procedure write_bytes(t: transfer_t);
var s: seq_t;
begin
  for k: lane_t do
    if k < t.length then
      s := (t.seq + k) % SEQ_MOD;
      assert !buffer[s % WINDOW].full "row overwritten while it holds an undelivered byte";
      buffer[s % WINDOW].full := true;
      buffer[s % WINDOW].tag := t.data[k];
    end;
  end;
end;

procedure clear_table();
begin
  for i: entry_index do
    table[i].used := false;
  end;
end;

procedure clear_buffer();
begin
  for c: cell_index do
    buffer[c].full := false;
  end;
end;

procedure evaluate(t: transfer_t);
var outcome: outcome_t;
var stop: seq_t;
var p: distance_t;
var done: boolean;
begin
  input.valid := false;
  stop := (t.seq + t.length) % SEQ_MOD;

  if t.kind = SYNC then
    clear_table();
    clear_buffer();
    synced := true;
    D := t.seq;
    R := t.seq;
    return;
  end;

  outcome := decide(t);
  switch outcome
  case LOAD:
    synced := true;
    if t.kind = DATA then
      D := t.seq;
    else
      D := stop;
    end;
    R := D;
    for q: pos_t do
      if q < ahead(base, D) then
        assert status[q] != SENT "sent byte before the first transfer";
        resolved[q] := true;
      end;
    end;
    if t.kind = DATA then
      write_bytes(t);
      D := stop;
    end;

  case DROP:
    if t.kind = DATA then
      for k: lane_t do
        if k < t.length then
          assert resolved[t.data[k].pos] "sent byte dropped";
        end;
      end;
    end;

  case WAIT_WINDOW, WAIT_TABLE, WAIT_LOSS:
    input := t;

  case IN_ORDER:
    write_bytes(t);
    D := stop;

  case LOSS_SKIP:
    mark_skipped(D, stop);
    D := stop;
    R := stop;

  case GROW:
    done := false;
    for i: entry_index do
      if !done & table[i].used then
        if table[i].stop = t.seq & table[i].lost = (t.kind = LOSS) then
          table[i].stop := stop;
          done := true;
        end;
      end;
    end;
    if t.kind = DATA then
      write_bytes(t);
    end;

  case NEW_ENTRY:
    done := false;
    for i: entry_index do
      if !done & !table[i].used then
        table[i].used := true;
        table[i].lost := t.kind = LOSS;
        table[i].start := t.seq;
        table[i].stop := stop;
        done := true;
      end;
    end;
    if t.kind = DATA then
      write_bytes(t);
    end;

  else
    error "unexpected outcome";
  end;
end;

procedure skip_hole();
var target: seq_t;
var found: boolean;
begin
  found := false;
  for i: entry_index do
    if table[i].used then
      if !found | ahead(D, table[i].start) < ahead(D, target) then
        target := table[i].start;
        found := true;
      end;
    end;
  end;
  if (SKIP_TO_WAITING_WORD | !found) & input.valid then
    if before(D, input.seq) & (!found | ahead(D, input.seq) < ahead(D, target)) then
      target := input.seq;
      found := true;
    end;
  end;
  assert found "skip with no target";
  mark_skipped(D, target);
  D := target;
  R := target;
end;

-- start

ruleset base_choice: 0..1; timeout_choice: boolean do
  startstate "reset"
    epoch := 0;
    base := (base_choice = 0) ? 0 : SEQ_MOD - 2;
    started := false;
    for p: pos_t do
      status[p] := UNSENT;
      resolved[p] := false;
    end;
    loss_floor := 0;
    timeout_enabled := timeout_choice;
    synced := false;
    clear_table();
    clear_buffer();
    input.valid := false;
    normalise();
  end;
end;

-- tcp engine

ruleset first: pos_t; length: 1..WORD_BYTES do
  rule "send data"
    !input.valid & first + length <= STREAM_BYTES &
    forall k: lane_t do k >= length | status[first + k] = UNSENT end
  ==>
  var t: transfer_t;
  begin
    started := true;
    t.valid := true;
    t.kind := DATA;
    t.seq := (base + first) % SEQ_MOD;
    t.length := length;
    for k: lane_t do
      if k < length then
        status[first + k] := SENT;
        t.data[k].epoch := epoch;
        t.data[k].pos := first + k;
      end;
    end;
    evaluate(t);
    normalise();
  end;
end;

ruleset first: pos_t; length: 1..WINDOW do
  rule "declare loss"
    !input.valid & first + length <= STREAM_BYTES & first >= loss_floor
  ==>
  var t: transfer_t;
  begin
    started := true;
    t.valid := true;
    t.kind := LOSS;
    t.seq := (base + first) % SEQ_MOD;
    t.length := length;
    for q: pos_t do
      if q >= first & q < first + length & status[q] = UNSENT then
        status[q] := LOST;
      end;
    end;
    loss_floor := first + length;
    evaluate(t);
    normalise();
  end;
end;

rule "synchronise at start"
  !input.valid & !started
==>
var t: transfer_t;
begin
  started := true;
  t.valid := true;
  t.kind := SYNC;
  t.seq := base;
  t.length := 0;
  evaluate(t);
  normalise();
end;

ruleset offset_choice: 0..1 do
  rule "synchronise a new connection"
    !input.valid & started & epoch = 0
  ==>
  var t: transfer_t;
  begin
    epoch := 1;
    base := (base + ((offset_choice = 0) ? 2 : SEQ_MOD - 3)) % SEQ_MOD;
    for p: pos_t do
      status[p] := UNSENT;
      resolved[p] := false;
    end;
    loss_floor := 0;
    t.valid := true;
    t.kind := SYNC;
    t.seq := base;
    t.length := 0;
    evaluate(t);
    normalise();
  end;
end;

-- ready high with nothing to send is not a deadlock
rule "engine idle"
  !input.valid
==>
begin
end;

-- reorder manager

rule "retry waiting transfer"
  input.valid & !waits(decide(input))
==>
begin
  evaluate(input);
  normalise();
end;

rule "read to hunter"
  synced & R != D
==>
var cell: cell_t;
var p: pos_t;
begin
  cell := buffer[R % WINDOW];
  assert cell.full "read of an empty cell";
  assert cell.tag.epoch = epoch "byte of an old connection";
  p := cell.tag.pos;
  assert (base + p) % SEQ_MOD = R "byte read from the wrong sequence number";
  assert !resolved[p] "byte delivered twice";
  for q: pos_t do
    if q < p then
      assert resolved[q] "byte lost without a skip";
    end;
  end;
  resolved[p] := true;
  buffer[R % WINDOW].full := false;
  R := (R + 1) % SEQ_MOD;
  normalise();
end;

rule "deliver held entry"
  synced & exists i: entry_index do table[i].used & table[i].start = D & !table[i].lost end
==>
begin
  for i: entry_index do
    if table[i].used & table[i].start = D & !table[i].lost then
      D := table[i].stop;
      table[i].used := false;
    end;
  end;
  normalise();
end;

rule "skip lost entry"
  synced & R = D & exists i: entry_index do table[i].used & table[i].start = D & table[i].lost end
==>
var stop: seq_t;
begin
  for i: entry_index do
    if table[i].used & table[i].start = D & table[i].lost then
      stop := table[i].stop;
      table[i].used := false;
    end;
  end;
  mark_skipped(D, stop);
  D := stop;
  R := stop;
  normalise();
end;

rule "hole timeout"
  timeout_enabled & at_hole()
==>
begin
  skip_hole();
  normalise();
end;

rule "skip for waiting transfer"
  input.valid & at_hole() & (decide(input) = WAIT_WINDOW | decide(input) = WAIT_TABLE)
==>
begin
  skip_hole();
  normalise();
end;

-- properties

invariant "delivery within the window"
  synced -> ahead(R, D) <= WINDOW;

invariant "entries beyond delivery and inside the window"
  synced -> forall i: entry_index do
    table[i].used -> (!before(table[i].start, D) & before(table[i].start, table[i].stop) &
                      ahead(R, table[i].stop) <= WINDOW)
  end;

invariant "entries disjoint"
  forall i: entry_index do forall j: entry_index do
    (i != j & table[i].used & table[j].used) ->
      !overlaps(table[i].start, table[i].stop, table[j].start, table[j].stop)
  end end;

invariant "buffer holds exactly the undelivered bytes"
  synced -> forall k: cell_index do
    buffer[(R + k) % SEQ_MOD % WINDOW].full = (k < ahead(R, D) | in_held_entry((R + k) % SEQ_MOD))
  end;

invariant "buffer bytes sit at their sequence number"
  forall c: cell_index do
    buffer[c].full -> (buffer[c].tag.epoch = epoch & (base + buffer[c].tag.pos) % SEQ_MOD % WINDOW = c)
  end;

liveness "waiting transfer accepted"
  !input.valid;

liveness "sent bytes delivered"
  timeout_enabled -> forall p: pos_t do status[p] = SENT -> resolved[p] end;

cover "transfer waits for the window"
  input.valid & decide(input) = WAIT_WINDOW;

cover "transfer waits for a table entry"
  input.valid & decide(input) = WAIT_TABLE;

cover "loss waits for reads at delivery"
  input.valid & decide(input) = WAIT_LOSS;

cover "lost entry reached before its bytes are read"
  synced & R != D & exists i: entry_index do table[i].used & table[i].lost & table[i].start = D end;

cover "held entry grown"
  exists i: entry_index do table[i].used & !table[i].lost & ahead(table[i].start, table[i].stop) > WORD_BYTES end;

cover "window across the sequence wrap"
  synced & R + ahead(R, D) >= SEQ_MOD;

cover "second connection delivering"
  epoch = 1 & synced & R != D;
