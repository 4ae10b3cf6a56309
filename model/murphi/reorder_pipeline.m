const
  STREAM_BYTES: 5;
  SECOND_STREAM_BYTES: 2;
  LOSS_BYTES: 2;
  SEQ_MOD: 16;
  ROW_BYTES: 2;
  ROWS: 2;
  WINDOW: 4;
  ENTRIES: 2;
  WORD_BYTES: 2;
  STAGE2_FORWARDING: true;

type
  seq_t: 0..SEQ_MOD-1;
  distance_t: 0..SEQ_MOD-1;
  pos_t: 0..STREAM_BYTES-1;
  entry_index: 0..ENTRIES-1;
  cell_index: 0..WINDOW-1;
  row_index: 0..ROWS-1;
  lane_t: 0..WORD_BYTES-1;
  row_lane_t: 0..ROW_BYTES-1;
  epoch_t: 0..1;
  byte_status: enum { UNSENT, SENT, LOST };
  transfer_kind: enum { DATA, LOSS, SYNC };
  outcome_t: enum { SYNC_LOAD, LOAD, DROP, WAIT_WINDOW, WAIT_TABLE, WAIT_LOSS, IN_ORDER, LOSS_SKIP, GROW, NEW_ENTRY };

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

  table_t: array [entry_index] of entry_t;

  state_t: record
    synced: boolean;
    D: seq_t;
    R: seq_t;
    table: table_t;
  end;

  transfer_t: record
    valid: boolean;
    kind: transfer_kind;
    epoch: epoch_t;
    seq: seq_t;
    length: 0..WINDOW;
    data: array [lane_t] of tag_t;
    fast: boolean;
  end;

  stage_t: record
    word: transfer_t;
    outcome: outcome_t;
    slot: entry_index;
  end;

  read_t: record
    valid: boolean;
    first: seq_t;
    count: 0..ROW_BYTES;
    data: array [row_lane_t] of tag_t;
  end;

  cell_t: record
    full: boolean;
    tag: tag_t;
  end;

var
  -- tcp engine
  epoch: epoch_t;
  bases: array [epoch_t] of seq_t;
  started: boolean;
  status: array [epoch_t] of array [pos_t] of byte_status;
  loss_floor: 0..STREAM_BYTES;

  -- pipeline registers
  ready: boolean;
  input_word: transfer_t;
  input_waits: boolean;
  skid_word: transfer_t;
  write_stage: stage_t;
  read_return: read_t;
  current: state_t;
  buffer: array [cell_index] of cell_t;

  -- hunter side
  hunter_epoch: epoch_t;
  resolved: array [epoch_t] of array [pos_t] of boolean;
  fast_chain: boolean;
  fast_end: seq_t;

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

function row_of(s: seq_t): row_index;
begin
  return (s % WINDOW) / ROW_BYTES;
end;

function entry_at(s: state_t; at: seq_t): boolean;
begin
  return exists i: entry_index do s.table[i].used & s.table[i].start = at end;
end;

function table_empty(s: state_t): boolean;
begin
  return forall i: entry_index do !s.table[i].used end;
end;

function in_held_entry(s: state_t; at: seq_t): boolean;
begin
  return exists i: entry_index do
    s.table[i].used & !s.table[i].lost & !before(at, s.table[i].start) & before(at, s.table[i].stop)
  end;
end;

function decide(t: transfer_t; s: state_t): outcome_t;
var stop: seq_t;
begin
  if t.kind = SYNC then
    return SYNC_LOAD;
  end;
  if !s.synced then
    return LOAD;
  end;
  stop := (t.seq + t.length) % SEQ_MOD;
  if !before(s.D, stop) | before(t.seq, s.D) then
    return DROP;
  end;
  for i: entry_index do
    if s.table[i].used then
      if overlaps(t.seq, stop, s.table[i].start, s.table[i].stop) then
        return DROP;
      end;
    end;
  end;
  if ahead(s.R, stop) > WINDOW then
    return WAIT_WINDOW;
  end;
  if t.seq = s.D then
    if t.kind = DATA then
      return IN_ORDER;
    elsif s.R = s.D then
      return LOSS_SKIP;
    else
      return WAIT_LOSS;
    end;
  end;
  for i: entry_index do
    if s.table[i].used then
      if s.table[i].stop = t.seq & s.table[i].lost = (t.kind = LOSS) then
        return GROW;
      end;
    end;
  end;
  if exists i: entry_index do !s.table[i].used end then
    return NEW_ENTRY;
  end;
  return WAIT_TABLE;
end;

function waits(outcome: outcome_t): boolean;
begin
  return outcome = WAIT_WINDOW | outcome = WAIT_TABLE | outcome = WAIT_LOSS;
end;

function slot_for(t: transfer_t; s: state_t; outcome: outcome_t): entry_index;
var slot: entry_index;
var found: boolean;
begin
  found := false;
  for i: entry_index do
    if !found & s.table[i].used & outcome = GROW then
      if s.table[i].stop = t.seq & s.table[i].lost = (t.kind = LOSS) then
        slot := i;
        found := true;
      end;
    end;
    if !found & !s.table[i].used & outcome = NEW_ENTRY then
      slot := i;
      found := true;
    end;
  end;
  assert found "no table slot";
  return slot;
end;

function writes_row(w: stage_t; row: row_index): boolean;
begin
  if !w.word.valid | w.word.kind != DATA then
    return false;
  end;
  if w.outcome != IN_ORDER & w.outcome != GROW & w.outcome != NEW_ENTRY & w.outcome != LOAD then
    return false;
  end;
  return exists k: lane_t do k < w.word.length & row_of((w.word.seq + k) % SEQ_MOD) = row end;
end;

-- hunter side checks

procedure deliver(tag: tag_t; at: seq_t);
begin
  assert tag.epoch = hunter_epoch "byte of an old connection";
  assert (bases[tag.epoch] + tag.pos) % SEQ_MOD = at "byte from the wrong sequence number";
  assert !resolved[tag.epoch][tag.pos] "byte delivered twice";
  for q: pos_t do
    if q < tag.pos then
      assert resolved[tag.epoch][q] "byte lost without a skip";
    end;
  end;
  resolved[tag.epoch][tag.pos] := true;
end;

-- a transfer in the skid register counts as sent after every skip that happens while it is there
function in_skid(e: epoch_t; p: pos_t): boolean;
begin
  if !skid_word.valid then
    return false;
  end;
  if skid_word.kind != DATA | skid_word.epoch != e then
    return false;
  end;
  return exists k: lane_t do k < skid_word.length & skid_word.data[k].pos = p end;
end;

-- the hunter is told of a skip to target, and every byte before it must be settled
procedure report_skip(first: seq_t; target: seq_t; sent_allowed: boolean);
var s: seq_t;
var p: distance_t;
begin
  s := first;
  while s != target do
    p := ahead(bases[hunter_epoch], s);
    if p < STREAM_BYTES then
      assert sent_allowed | status[hunter_epoch][p] != SENT | resolved[hunter_epoch][p] |
             in_skid(hunter_epoch, p) "sent byte skipped";
      resolved[hunter_epoch][p] := true;
    end;
    assert !buffer[s % WINDOW].full "skip over a held byte";
    s := (s + 1) % SEQ_MOD;
  end;
  for q: pos_t do
    if q < ahead(bases[hunter_epoch], target) then
      assert resolved[hunter_epoch][q] "skip reported ahead of earlier bytes";
    end;
  end;
end;

procedure write_bytes(t: transfer_t; keep: boolean);
var s: seq_t;
begin
  for k: lane_t do
    if k < t.length then
      s := (t.seq + k) % SEQ_MOD;
      assert !buffer[s % WINDOW].full "row overwritten while it holds an undelivered byte";
      if keep then
        buffer[s % WINDOW].full := true;
        buffer[s % WINDOW].tag := t.data[k];
      end;
    end;
  end;
end;

procedure normalise();
var swap: entry_t;
begin
  for i: entry_index do
    if !current.table[i].used then
      undefine current.table[i].lost;
      undefine current.table[i].start;
      undefine current.table[i].stop;
    end;
  end;

  -- table order is not state unless stage 2 holds a slot number
  if !write_stage.word.valid then
    for pass: 1..ENTRIES-1 do
      for i: 0..ENTRIES-2 do
        if (!current.table[i].used & current.table[i+1].used) |
           (current.table[i].used & current.table[i+1].used &
            ahead(current.D, current.table[i].start) > ahead(current.D, current.table[i+1].start)) then
          swap := current.table[i];
          current.table[i] := current.table[i+1];
          current.table[i+1] := swap;
        end;
      end;
    end;
  end;

  if !current.synced then
    undefine current.D;
    undefine current.R;
  end;

  if !input_word.valid then
    undefine input_word;
    input_word.valid := false;
    input_waits := false;
  end;
  if !skid_word.valid then
    undefine skid_word;
    skid_word.valid := false;
  end;
  if !write_stage.word.valid then
    undefine write_stage;
    write_stage.word.valid := false;
  end;
  if !read_return.valid then
    undefine read_return;
    read_return.valid := false;
  end;
  for k: lane_t do
    if input_word.valid then
      if input_word.kind != DATA | k >= input_word.length then
        undefine input_word.data[k];
      end;
    end;
    if skid_word.valid then
      if skid_word.kind != DATA | k >= skid_word.length then
        undefine skid_word.data[k];
      end;
    end;
    if write_stage.word.valid then
      if write_stage.word.kind != DATA | k >= write_stage.word.length then
        undefine write_stage.word.data[k];
      end;
    end;
  end;
  if write_stage.word.valid then
    if write_stage.outcome != GROW & write_stage.outcome != NEW_ENTRY then
      undefine write_stage.slot;
    end;
  end;
  for k: row_lane_t do
    if read_return.valid & k >= read_return.count then
      undefine read_return.data[k];
    end;
  end;

  for c: cell_index do
    if !buffer[c].full then
      undefine buffer[c].tag;
    end;
  end;

  if !fast_chain then
    undefine fast_end;
  end;
end;

-- one core_clk cycle, ending on the edge at which every register below loads

procedure clock(incoming: transfer_t; timeout: boolean; hold: boolean);
var next: state_t;
var view: state_t;
var t: transfer_t;
var w: stage_t;
var stop: seq_t;
var target: seq_t;
var found: boolean;
var forwarded: boolean;
var skip_enabled: boolean;
var next_read: read_t;
var row_end: seq_t;
var s: seq_t;
var outcome: outcome_t;
var next_input: transfer_t;
var next_waits: boolean;
var next_skid: transfer_t;
var next_stage: stage_t;
var arrival: transfer_t;
begin
  arrival := incoming;
  next := current;
  next_read.valid := false;
  forwarded := false;

  -- read data of the last cycle
  if read_return.valid then
    for k: row_lane_t do
      if k < read_return.count then
        deliver(read_return.data[k], (read_return.first + k) % SEQ_MOD);
      end;
    end;
  end;

  -- stage 2
  w := write_stage;
  if w.word.valid then
    t := w.word;
    stop := (t.seq + t.length) % SEQ_MOD;
    switch w.outcome
    case SYNC_LOAD:
      for i: entry_index do
        next.table[i].used := false;
      end;
      for c: cell_index do
        buffer[c].full := false;
      end;
      next.synced := true;
      next.D := t.seq;
      next.R := t.seq;
      hunter_epoch := t.epoch;

    case LOAD:
      next.synced := true;
      if t.kind = DATA then
        next.D := t.seq;
      else
        next.D := stop;
      end;
      next.R := next.D;
      report_skip(bases[hunter_epoch], next.D, true);
      if t.kind = DATA then
        write_bytes(t, true);
        next.D := stop;
      end;

    case DROP:
      if t.kind = DATA then
        for k: lane_t do
          if k < t.length then
            assert resolved[t.data[k].epoch][t.data[k].pos] "sent byte dropped";
          end;
        end;
      end;

    case IN_ORDER:
      assert t.seq = current.D "in-order word away from the delivery pointer";
      if current.R = current.D & !hold then
        write_bytes(t, false);
        for k: lane_t do
          if k < t.length then
            deliver(t.data[k], (t.seq + k) % SEQ_MOD);
          end;
        end;
        next.R := stop;
        forwarded := true;
      else
        write_bytes(t, true);
      end;
      next.D := stop;

    case LOSS_SKIP:
      assert t.seq = current.D & current.R = current.D "loss skipped away from the delivery pointer";
      next.D := stop;
      next.R := stop;
      report_skip(t.seq, stop, false);

    case GROW:
      assert current.table[w.slot].used "grow of a free entry";
      assert current.table[w.slot].stop = t.seq "grow of the wrong entry";
      next.table[w.slot].stop := stop;
      if t.kind = DATA then
        write_bytes(t, true);
      end;

    case NEW_ENTRY:
      assert !current.table[w.slot].used "entry taken twice";
      next.table[w.slot].used := true;
      next.table[w.slot].lost := t.kind = LOSS;
      next.table[w.slot].start := t.seq;
      next.table[w.slot].stop := stop;
      if t.kind = DATA then
        write_bytes(t, true);
      end;

    else
      error "waiting transfer in stage 2";
    end;

    if t.fast & !hold then
      assert forwarded "in-order word missed the forwarding path";
    end;
    if t.fast & hold then
      fast_chain := false;
      input_word.fast := false;
      skid_word.fast := false;
    end;
  end;

  -- one held or lost entry at D a cycle
  if current.synced & !(w.word.valid & w.outcome = SYNC_LOAD) then
    for i: entry_index do
      if current.table[i].used & current.table[i].start = current.D then
        if !current.table[i].lost then
          next.D := next.table[i].stop;
          next.table[i].used := false;
        elsif current.R = current.D then
          next.D := next.table[i].stop;
          next.R := next.table[i].stop;
          next.table[i].used := false;
          report_skip(current.D, next.D, false);
        end;
      end;
    end;
  end;

  -- hole skip
  skip_enabled := current.synced & !w.word.valid & current.R = current.D & !entry_at(current, current.D);
  if skip_enabled & input_word.valid then
    skip_enabled := input_waits;
  end;
  if skip_enabled then
    if table_empty(current) then
      skip_enabled := input_word.valid & decide(input_word, current) = WAIT_WINDOW;
    else
      skip_enabled := timeout |
        (input_word.valid & (decide(input_word, current) = WAIT_WINDOW | decide(input_word, current) = WAIT_TABLE));
    end;
  end;
  if skip_enabled then
    found := false;
    for i: entry_index do
      if current.table[i].used then
        if !found | ahead(current.D, current.table[i].start) < ahead(current.D, target) then
          target := current.table[i].start;
          found := true;
        end;
      end;
    end;
    if input_word.valid then
      if before(current.D, input_word.seq) & (!found | ahead(current.D, input_word.seq) < ahead(current.D, target)) then
        target := input_word.seq;
        found := true;
      end;
    end;
    assert found "skip with no target";
    next.D := target;
    next.R := target;
    report_skip(current.D, target, false);
  end;

  -- read side, rows R to D
  -- a synchronise in stage 2 discards the rows, so the read of that cycle is cancelled
  if current.synced & current.R != current.D & !hold & !writes_row(w, row_of(current.R)) &
     !(w.word.valid & w.outcome = SYNC_LOAD) then
    row_end := (current.R - current.R % ROW_BYTES + ROW_BYTES) % SEQ_MOD;
    if ahead(current.R, current.D) < ahead(current.R, row_end) then
      stop := current.D;
    else
      stop := row_end;
    end;
    next_read.valid := true;
    next_read.first := current.R;
    next_read.count := ahead(current.R, stop);
    s := current.R;
    for k: row_lane_t do
      if k < next_read.count then
        assert buffer[s % WINDOW].full "read of an empty cell";
        next_read.data[k] := buffer[s % WINDOW].tag;
        buffer[s % WINDOW].full := false;
        s := (s + 1) % SEQ_MOD;
      end;
    end;
    next.R := stop;
  end;

  -- stage 1 sees the stage-2 result through the forwarding multiplexer
  if STAGE2_FORWARDING then
    view := next;
  else
    view := current;
  end;
  next_stage.word.valid := false;
  next_input := input_word;
  next_waits := input_waits;
  if input_word.valid then
    outcome := decide(input_word, view);
    if waits(outcome) then
      assert !input_word.fast "in-order word waits";
      assert waits(decide(input_word, next)) "transfer waits for a reason that has gone";
      next_waits := true;
    else
      next_stage.word := input_word;
      next_stage.outcome := outcome;
      if outcome = GROW | outcome = NEW_ENTRY then
        next_stage.slot := slot_for(input_word, view, outcome);
      end;
      next_input.valid := false;
      next_waits := false;
    end;
  end;

  -- input and skid registers
  next_skid := skid_word;
  if arrival.valid then
    assert ready "transfer without ready";
    arrival.fast := arrival.kind = DATA &
      ((fast_chain & arrival.seq = fast_end) |
       (!input_word.valid & !skid_word.valid & !w.word.valid &
        next.synced & next.R = next.D & arrival.seq = next.D));
  end;
  if !next_input.valid & next_skid.valid then
    next_input := next_skid;
    next_waits := false;
    next_skid.valid := false;
  end;
  if arrival.valid then
    if !next_input.valid then
      next_input := arrival;
      next_waits := false;
    else
      assert !next_skid.valid "skid register overrun";
      next_skid := arrival;
    end;
  end;

  current := next;
  input_word := next_input;
  input_waits := next_waits;
  skid_word := next_skid;
  write_stage := next_stage;
  read_return := next_read;
  ready := !next_skid.valid;
  fast_chain := arrival.valid & arrival.fast;
  if fast_chain then
    fast_end := (arrival.seq + arrival.length) % SEQ_MOD;
  end;
end;

-- start

startstate "reset"
    epoch := 0;
    bases[0] := SEQ_MOD - 2;
    bases[1] := bases[0];
    started := false;
    for e: epoch_t do
      for p: pos_t do
        status[e][p] := UNSENT;
        resolved[e][p] := false;
      end;
    end;
    loss_floor := 0;
    ready := true;
    input_word.valid := false;
    input_waits := false;
    skid_word.valid := false;
    write_stage.word.valid := false;
    read_return.valid := false;
    current.synced := false;
    for i: entry_index do
      current.table[i].used := false;
    end;
    for c: cell_index do
      buffer[c].full := false;
    end;
    hunter_epoch := 0;
    fast_chain := false;
    normalise();
end;

-- one rule per engine action, each a whole cycle

ruleset timeout: boolean; hold: boolean do

  rule "idle cycle"
    true
  ==>
  var t: transfer_t;
  begin
    t.valid := false;
    clock(t, timeout, hold);
    normalise();
  end;

  ruleset first: pos_t; length: 1..WORD_BYTES do
    rule "send data"
      ready & first + length <= ((epoch = 0) ? STREAM_BYTES : SECOND_STREAM_BYTES) &
      forall k: lane_t do k >= length | status[epoch][first + k] = UNSENT end
    ==>
    var t: transfer_t;
    begin
      started := true;
      t.valid := true;
      t.kind := DATA;
      t.epoch := epoch;
      t.seq := (bases[epoch] + first) % SEQ_MOD;
      t.length := length;
      for k: lane_t do
        if k < length then
          t.data[k].epoch := epoch;
          t.data[k].pos := first + k;
        end;
      end;
      t.fast := false;
      clock(t, timeout, hold);
      for k: lane_t do
        if k < length then
          status[epoch][first + k] := SENT;
        end;
      end;
      normalise();
    end;
  end;

  ruleset first: pos_t; length: 1..LOSS_BYTES do
    rule "declare loss"
      ready & first + length <= ((epoch = 0) ? STREAM_BYTES : SECOND_STREAM_BYTES) & first >= loss_floor
    ==>
    var t: transfer_t;
    begin
      started := true;
      t.valid := true;
      t.kind := LOSS;
      t.epoch := epoch;
      t.seq := (bases[epoch] + first) % SEQ_MOD;
      t.length := length;
      t.fast := false;
      clock(t, timeout, hold);
      for q: pos_t do
        if q >= first & q < first + length & status[epoch][q] = UNSENT then
          status[epoch][q] := LOST;
        end;
      end;
      loss_floor := first + length;
      normalise();
    end;
  end;

  rule "synchronise at start"
    ready & !started
  ==>
  var t: transfer_t;
  begin
    started := true;
    t.valid := true;
    t.kind := SYNC;
    t.epoch := epoch;
    t.seq := bases[epoch];
    t.length := 0;
    t.fast := false;
    clock(t, timeout, hold);
    normalise();
  end;

  ruleset offset_choice: 0..1 do
    rule "synchronise a new connection"
      ready & started & epoch = 0
    ==>
    var t: transfer_t;
    begin
      t.valid := true;
      t.kind := SYNC;
      t.epoch := 1;
      t.seq := (bases[0] + ((offset_choice = 0) ? 2 : SEQ_MOD - 3)) % SEQ_MOD;
      t.length := 0;
      t.fast := false;
      clock(t, timeout, hold);
      epoch := 1;
      bases[1] := t.seq;
      loss_floor := 0;
      normalise();
    end;
  end;

end;

-- properties

invariant "delivery within the window"
  current.synced -> ahead(current.R, current.D) <= WINDOW;

invariant "entries beyond delivery and inside the window"
  current.synced -> forall i: entry_index do
    current.table[i].used -> (!before(current.table[i].start, current.D) &
                              before(current.table[i].start, current.table[i].stop) &
                              ahead(current.R, current.table[i].stop) <= WINDOW)
  end;

invariant "entries disjoint"
  forall i: entry_index do forall j: entry_index do
    (i != j & current.table[i].used & current.table[j].used) ->
      !overlaps(current.table[i].start, current.table[i].stop, current.table[j].start, current.table[j].stop)
  end end;

invariant "buffer holds exactly the undelivered bytes"
  current.synced -> forall k: cell_index do
    buffer[(current.R + k) % SEQ_MOD % WINDOW].full =
      (k < ahead(current.R, current.D) | in_held_entry(current, (current.R + k) % SEQ_MOD))
  end;

invariant "ready is low only behind a waiting transfer"
  !ready -> (input_word.valid & input_waits & skid_word.valid);

liveness "waiting transfer accepted"
  !input_word.valid;

liveness "sent bytes delivered"
  forall p: pos_t do status[epoch][p] = SENT -> resolved[epoch][p] end;

cover "in-order burst forwarded"
  fast_chain & write_stage.word.valid & write_stage.word.fast & input_word.valid & input_word.fast;

cover "read data and forwarded word at one edge"
  read_return.valid & write_stage.word.valid & write_stage.outcome = IN_ORDER & current.R = current.D;

cover "transfer waits for the window"
  input_word.valid & input_waits & decide(input_word, current) = WAIT_WINDOW;

cover "transfer waits for a table entry"
  input_word.valid & input_waits & decide(input_word, current) = WAIT_TABLE;

cover "skid register holds a transfer"
  skid_word.valid;

cover "lost entry reached before its bytes are read"
  current.synced & current.R != current.D &
  exists i: entry_index do current.table[i].used & current.table[i].lost & current.table[i].start = current.D end;
