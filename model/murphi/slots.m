const
  -- run.sh also sets SLOTS to 4, the derivative's count. Four slots run at a smaller
  -- size, because the full size gives well over 50 million states.
  SLOTS: 2;
  DATA_ROWS: (SLOTS = 2) ? 2 : 1;
  PARITY_ROWS: 1;
  ROWS: DATA_ROWS + PARITY_ROWS;
  GROUPS: (SLOTS = 2) ? 2 : 1;
  WORDS: (SLOTS = 2) ? 4 : 2;
  BEATS: (SLOTS = 2) ? 5 : 2;
  LOW_LIMIT: BEATS;
  HIGH_LIMIT: BEATS + 1;
  INBOX: 2 * SLOTS;

  -- run.sh sets FAULT to 1..4 to show that each check catches its fault
  FAULT: 0;

type
  slot_t: 0..SLOTS - 1;
  row_t: 0..ROWS - 1;
  group_t: 0..GROUPS - 1;
  credit_t: 0..HIGH_LIMIT;
  limit_t: LOW_LIMIT..HIGH_LIMIT;
  beat_t: 0..BEATS - 1;

  slot_state_t: enum { IDLE, FILLING, CLOSED, ENCODING };
  message_kind_t: enum { SLOT_CLOSED, PARITY_WRITTEN, SLOT_FREED };

  message_t: record
    kind: message_kind_t;
    slot: slot_t;
  end;

  inbox_t: record
    count: 0..INBOX;
    entry: array [0..INBOX - 1] of message_t;
  end;

  leaving_row_t: record
    slot: slot_t;
    row: row_t;
    generation: boolean;
    beat: beat_t;
  end;

var
  packer: record
    open: boolean;
    slot: slot_t;
    words: 0..WORDS - 1;
    full: boolean;
    in_record: boolean;
    flush: boolean;
    padding: boolean;
    next: slot_t;
    busy: array [slot_t] of boolean;
  end;

  encoder: record
    active: boolean;
    slot: slot_t;
    pass: group_t;
    row: 0..DATA_ROWS - 1;
    next: slot_t;
  end;

  handoff: record
    full: boolean;
    slot: slot_t;
    pass: group_t;
  end;

  reader: record
    slot: slot_t;
    row: row_t;
    gathering: boolean;
    granted: array [group_t] of boolean;
    generation: boolean;
    closed: array [slot_t] of boolean;
    parity: array [slot_t] of boolean;
    next_close: slot_t;
  end;

  framer: record
    count: 0..2;
    row: array [0..1] of leaving_row_t;
  end;

  credits: record
    available: credit_t;
    reserved: credit_t;
    in_flight: credit_t;
    limit: limit_t;
    load_pending: boolean;
    load_value: limit_t;
  end;

  channel: credit_t;
  generation: array [slot_t] of boolean;

  encoder_inbox: inbox_t;
  reader_inbox: inbox_t;
  packer_inbox: inbox_t;

  slot_state: array [slot_t] of slot_state_t;
  written: array [slot_t] of 0..WORDS;
  parity_written: array [slot_t] of 0..GROUPS;
  rows_read: array [slot_t] of 0..ROWS;
  expect_slot: slot_t;
  expect_row: row_t;
  flush_owed: boolean;

procedure Send(var box: inbox_t; kind: message_kind_t; slot: slot_t);
begin
  if box.count = INBOX then
    error "message sent to a full inbox";
  endif;
  box.entry[box.count].kind := kind;
  box.entry[box.count].slot := slot;
  box.count := box.count + 1;
end;

procedure Pop(var box: inbox_t);
begin
  for i: 0..INBOX - 2 do
    if i + 1 < box.count then
      box.entry[i] := box.entry[i + 1];
    endif;
  end;
  box.count := box.count - 1;
  undefine box.entry[box.count];
end;

startstate "reset"
begin
  undefine packer;
  packer.open := false;
  packer.full := false;
  packer.in_record := false;
  packer.flush := false;
  packer.padding := false;
  packer.next := 0;
  for s: slot_t do
    packer.busy[s] := false;
  end;

  undefine encoder;
  encoder.active := false;
  encoder.next := 0;

  undefine handoff;
  handoff.full := false;

  undefine reader;
  reader.slot := 0;
  reader.row := 0;
  reader.gathering := false;
  reader.next_close := 0;
  for s: slot_t do
    reader.closed[s] := false;
    reader.parity[s] := false;
  end;

  undefine framer;
  framer.count := 0;

  undefine credits;
  credits.limit := HIGH_LIMIT;
  credits.available := HIGH_LIMIT;
  credits.reserved := 0;
  credits.in_flight := 0;
  credits.load_pending := false;

  channel := 0;
  for s: slot_t do
    generation[s] := false;
  end;

  undefine encoder_inbox;
  encoder_inbox.count := 0;
  undefine reader_inbox;
  reader_inbox.count := 0;
  undefine packer_inbox;
  packer_inbox.count := 0;

  for s: slot_t do
    slot_state[s] := IDLE;
    written[s] := 0;
    parity_written[s] := 0;
    rows_read[s] := 0;
  end;
  expect_slot := 0;
  expect_row := 0;
  flush_owed := false;
end;

-- host and packer

ruleset ends: boolean do
  rule "host word"
    !packer.full & !packer.padding & !(packer.flush & !packer.in_record)
    & (packer.open | !packer.busy[packer.next])
  ==>
  var slot: slot_t;
  begin
    if !packer.open then
      slot := packer.next;
      if slot_state[slot] != IDLE then
        error "packer opened a slot that is in use";
      endif;
      packer.open := true;
      packer.slot := slot;
      packer.words := 0;
      packer.busy[slot] := true;
      generation[slot] := !generation[slot];
      slot_state[slot] := FILLING;
      written[slot] := 0;
      parity_written[slot] := 0;
      rows_read[slot] := 0;
    endif;

    if flush_owed & !packer.in_record then
      error "new record packed behind a flushed one";
    endif;

    packer.full := true;
    packer.in_record := !ends;
  end;
end;

rule "flush at record boundary"
  packer.flush & packer.open & !packer.in_record & !packer.full
==>
begin
  packer.flush := false;
  packer.padding := true;
end;

rule "zero word"
  packer.padding & !packer.full
==>
begin
  packer.full := true;
end;

rule "packer write granted"
  packer.full
==>
var slot: slot_t;
begin
  slot := packer.slot;
  if slot_state[slot] != FILLING then
    error "packer wrote a slot it does not own";
  endif;
  written[slot] := written[slot] + 1;
  packer.full := false;

  if packer.words < WORDS - 1 then
    packer.words := packer.words + 1;
  else
    slot_state[slot] := CLOSED;
    Send(encoder_inbox, SLOT_CLOSED, slot);
    Send(reader_inbox, SLOT_CLOSED, slot);
    packer.open := false;
    undefine packer.slot;
    undefine packer.words;
    packer.next := (slot + 1) % SLOTS;
    packer.padding := false;

    -- a flush taken in a record that runs on into the next slot stays pending
    if !packer.in_record then
      packer.flush := false;
      flush_owed := false;
    elsif FAULT = 4 then
      packer.flush := false;
    endif;
  endif;
end;

rule "packer takes slot freed"
  packer_inbox.count > 0
==>
begin
  alias message: packer_inbox.entry[0] do
    if message.kind != SLOT_FREED | !packer.busy[message.slot]
       | (packer.open & packer.slot = message.slot) then
      error "unexpected message at the packer";
    endif;
    packer.busy[message.slot] := false;
  end;
  Pop(packer_inbox);
end;

-- column encoder and parity writer

rule "encoder takes closed slot"
  !encoder.active & encoder_inbox.count > 0
==>
begin
  alias message: encoder_inbox.entry[0] do
    if message.kind != SLOT_CLOSED | message.slot != encoder.next
       | slot_state[message.slot] != CLOSED then
      error "unexpected message at the encoder";
    endif;
    slot_state[message.slot] := ENCODING;
    encoder.active := true;
    encoder.slot := message.slot;
    encoder.pass := 0;
    encoder.row := 0;
    encoder.next := (message.slot + 1) % SLOTS;
  end;
  Pop(encoder_inbox);
end;

-- the parity of a pass waits in one hand-off register, so the next pass may not finish over it
rule "column read granted"
  encoder.active & !(encoder.row = DATA_ROWS - 1 & handoff.full)
==>
begin
  if slot_state[encoder.slot] != ENCODING | written[encoder.slot] != WORDS then
    error "column read of a slot the encoder does not own";
  endif;

  if encoder.row < DATA_ROWS - 1 then
    encoder.row := encoder.row + 1;
  else
    handoff.full := true;
    handoff.slot := encoder.slot;
    handoff.pass := encoder.pass;
    if encoder.pass < GROUPS - 1 then
      encoder.pass := encoder.pass + 1;
      encoder.row := 0;
    else
      encoder.active := false;
      undefine encoder.slot;
      undefine encoder.pass;
      undefine encoder.row;
    endif;
  endif;
end;

rule "parity write granted"
  handoff.full
  & (FAULT != 3 | handoff.pass < GROUPS - 1 | encoder.active)
==>
var slot: slot_t;
begin
  slot := handoff.slot;
  if slot_state[slot] != ENCODING then
    error "parity written to a slot that is not encoding";
  endif;
  parity_written[slot] := parity_written[slot] + 1;
  if parity_written[slot] = GROUPS then
    Send(reader_inbox, PARITY_WRITTEN, slot);
  endif;
  handoff.full := false;
  undefine handoff.slot;
  undefine handoff.pass;
end;

-- row reader

rule "reader message"
  reader_inbox.count > 0
==>
begin
  alias message: reader_inbox.entry[0] do
    switch message.kind
    case SLOT_CLOSED:
      if message.slot != reader.next_close | reader.closed[message.slot] then
        error "unexpected slot close at the row reader";
      endif;
      reader.closed[message.slot] := true;
      reader.next_close := (message.slot + 1) % SLOTS;
    case PARITY_WRITTEN:
      if !reader.closed[message.slot] | reader.parity[message.slot] then
        error "unexpected parity message at the row reader";
      endif;
      reader.parity[message.slot] := true;
    else
      error "unexpected message at the row reader";
    endswitch;
  end;
  Pop(reader_inbox);
end;

rule "row start"
  !reader.gathering & reader.closed[reader.slot]
  & (reader.row < DATA_ROWS | reader.parity[reader.slot])
  & credits.available >= BEATS & !credits.load_pending & framer.count < 2
==>
begin
  credits.available := credits.available - BEATS;
  credits.reserved := credits.reserved + BEATS;
  reader.gathering := true;
  for g: group_t do
    reader.granted[g] := false;
  end;
  reader.generation := generation[reader.slot];
end;

ruleset g: group_t do
  rule "row read granted"
    reader.gathering & !reader.granted[g]
  ==>
  var slot: slot_t;
  begin
    slot := reader.slot;
    if slot_state[slot] != CLOSED & slot_state[slot] != ENCODING then
      error "row read of a slot the reader does not own";
    endif;
    if reader.row >= DATA_ROWS & parity_written[slot] != GROUPS then
      error "parity row read before its parity words were written";
    endif;
    reader.granted[g] := true;

    if forall h: group_t do reader.granted[h] end then
      framer.row[framer.count].slot := slot;
      framer.row[framer.count].row := reader.row;
      framer.row[framer.count].generation := reader.generation;
      framer.row[framer.count].beat := 0;
      framer.count := framer.count + 1;
      rows_read[slot] := rows_read[slot] + 1;
      reader.gathering := false;
      undefine reader.granted;
      undefine reader.generation;

      if reader.row < ROWS - 1 then
        reader.row := reader.row + 1;
      else
        if rows_read[slot] != ROWS then
          error "slot freed before all its rows were read";
        endif;
        slot_state[slot] := IDLE;
        Send(packer_inbox, SLOT_FREED, slot);
        reader.closed[slot] := false;
        reader.parity[slot] := false;
        reader.slot := (slot + 1) % SLOTS;
        reader.row := 0;
      endif;
    endif;
  end;
end;

-- framer and write channel

rule "beat sent"
  framer.count > 0
==>
var tag: boolean;
begin
  alias head: framer.row[0] do
    if head.beat = 0 then
      if head.slot != expect_slot | head.row != expect_row then
        error "row left out of order";
      endif;
      if expect_row < ROWS - 1 then
        expect_row := expect_row + 1;
      else
        expect_row := 0;
        expect_slot := (expect_slot + 1) % SLOTS;
      endif;
    endif;

    -- the track tag is taken from the row, because its slot may already be reopened
    tag := (FAULT = 1) ? generation[head.slot] : head.generation;
    if tag != head.generation then
      error "beat tagged with the set of a reopened slot";
    endif;

    credits.reserved := credits.reserved - 1;
    credits.in_flight := credits.in_flight + 1;
    channel := channel + 1;

    if head.beat < BEATS - 1 then
      head.beat := head.beat + 1;
    else
      framer.row[0] := framer.row[1];
      undefine framer.row[1];
      framer.count := framer.count - 1;
    endif;
  end;
end;

rule "credit returned"
  channel > 0
==>
begin
  channel := channel - 1;
  if credits.in_flight > 0 then
    credits.in_flight := credits.in_flight - 1;
    credits.available := credits.available + 1;
  endif;
end;

rule "credit limit loaded"
  credits.load_pending
  & (FAULT = 2 | (credits.reserved = 0 & credits.in_flight = 0))
==>
begin
  credits.limit := credits.load_value;
  credits.available := credits.load_value;
  credits.load_pending := false;
  undefine credits.load_value;
end;

-- software

ruleset value: limit_t do
  rule "APPLY"
    (value = LOW_LIMIT | value = HIGH_LIMIT)
    & (!credits.load_pending | credits.load_value != value)
  ==>
  begin
    credits.load_pending := true;
    credits.load_value := value;
  end;
end;

rule "FLUSH"
  packer.open & !packer.flush
==>
begin
  packer.flush := true;
  flush_owed := true;
end;

-- checks

invariant "credit counts add up to the limit"
  credits.available + credits.reserved + credits.in_flight = credits.limit;

invariant "channel holds no more beats than the limit"
  channel <= credits.limit & credits.in_flight <= channel;

invariant "packer owns only a filling slot"
  packer.open -> slot_state[packer.slot] = FILLING;

invariant "encoder owns only an encoding slot"
  encoder.active -> slot_state[encoder.slot] = ENCODING;

invariant "reader owns only a closed or encoding slot"
  reader.gathering
  -> (slot_state[reader.slot] = CLOSED | slot_state[reader.slot] = ENCODING);

invariant "packer and readers never share a slot"
  packer.open
  -> ((!encoder.active | encoder.slot != packer.slot)
      & (!reader.gathering | reader.slot != packer.slot)
      & (!handoff.full | handoff.slot != packer.slot));

liveness "every set drains"
  !packer.open & !packer.full & !packer.in_record & (forall s: slot_t do !packer.busy[s] end)
  & !encoder.active & !handoff.full & !reader.gathering & framer.count = 0
  & channel = 0 & !credits.load_pending
  & encoder_inbox.count = 0 & reader_inbox.count = 0 & packer_inbox.count = 0;
