const
  -- run.sh also sets SLOTS to 4, the derivative's count
  SLOTS: 2;
  -- run.sh sets URGENT to 1 for the ECO revision's urgent row reads
  URGENT: 0;
  URGENT_LEVEL: 3;
  BANKS: 4;
  LANES: 2;
  PASSES: 2;
  DATA_ROWS: 2;
  PARITY_ROWS: 2;
  ROWS: 4;
  WORDS: 8;
  LIMIT: 10;
  BEATS: 5;
  LATENCY: 4;
  START_GAP: 4;
  HANDOFF_DELAY: 3;
  LAST_PHASE: 8;
  PARITY_PHASE: 7;

  PACKER_WAIT: 3;
  COLUMN_WAIT: 4;
  -- a fourth slot lets the packer write while the reader is on an older slot's parity rows,
  -- and an urgent row takes the bank from a parity word at both ends of its wait
  PARITY_WAIT: (URGENT = 1) ? 6 : ((SLOTS = 2) ? 4 : 5);
  ROW_WAIT: 3;
  MAX_WAIT: 15;

  -- run.sh sets FAULT to 5..11 to show that each check catches its fault
  FAULT: 0;

type
  bank_t: 0..BANKS - 1;
  lane_t: 0..LANES - 1;
  pass_t: 0..PASSES - 1;
  kind_t: 0..3;
  row_t: 0..ROWS - 1;
  phase_t: 1..LAST_PHASE;
  wait_t: 0..MAX_WAIT;

  winner_t: record
    kind: kind_t;
    index: bank_t;
  end;

  read_t: record
    sequence: boolean;
    group: bank_t;
  end;

  leaving_t: record
    sequence: boolean;
    phase: phase_t;
  end;

  parity_lane_t: record
    pending: boolean;
    ahead: 0..SLOTS - 1;
    pass: pass_t;
    delay: 0..HANDOFF_DELAY;
    row: 0..PARITY_ROWS - 1;
  end;

var
  pointer: array [bank_t] of kind_t;

  packer: record
    ahead: 0..SLOTS;
    word: 0..WORDS - 1;
    ready: boolean;
  end;

  encoder: record
    ahead: 0..SLOTS;
    encoding: boolean;
    pass: pass_t;
    active: array [lane_t] of boolean;
    row: array [lane_t] of 0..DATA_ROWS - 1;
  end;

  parity: array [lane_t] of parity_lane_t;

  reader: record
    row: row_t;
    active: boolean;
    granted: array [bank_t] of boolean;
    since: 1..START_GAP;
    sequence: boolean;
  end;

  stage: array [0..1] of array [bank_t] of read_t;
  row_buffer: array [bank_t] of boolean;
  leaving: array [0..1] of leaving_t;

  reserved: 0..LIMIT;
  in_flight: 0..LIMIT;
  row_urgent: boolean;

  packer_wait: wait_t;
  column_wait: array [lane_t] of wait_t;
  parity_wait: array [lane_t] of wait_t;
  row_wait: array [bank_t] of wait_t;

  column_read: array [lane_t] of array [0..DATA_ROWS - 1] of boolean;
  parity_written: array [lane_t] of array [0..PARITY_ROWS - 1] of boolean;

-- requests

function PackerRequests(bank: bank_t): boolean;
begin
  return packer.ready & packer.ahead < SLOTS
         & (packer.word % BANKS + packer.word / BANKS) % BANKS = bank;
end;

function EarlierParityPending(): boolean;
begin
  return exists lane: lane_t do
    parity[lane].pending
    & !(parity[lane].ahead = encoder.ahead & parity[lane].pass = encoder.pass)
  end;
end;

-- a lane holds its last row back while parity of an earlier pass still waits
function ColumnRequests(lane: lane_t; bank: bank_t): boolean;
begin
  return encoder.encoding & encoder.active[lane]
         & !(FAULT != 8 & encoder.row[lane] = DATA_ROWS - 1 & EarlierParityPending())
         & (encoder.pass * LANES + lane + encoder.row[lane]) % BANKS = bank;
end;

function ParityRequests(lane: lane_t; bank: bank_t): boolean;
begin
  return parity[lane].pending & parity[lane].delay = 0
         & (parity[lane].pass * LANES + lane + DATA_ROWS + parity[lane].row) % BANKS = bank;
end;

function RowRequests(group: bank_t; bank: bank_t): boolean;
begin
  return reader.active & !reader.granted[group]
         & (group + reader.row) % BANKS = bank;
end;

function Requests(kind: kind_t; index: bank_t; bank: bank_t): boolean;
begin
  switch kind
  case 0: return index = 0 & PackerRequests(bank);
  case 1: return index < LANES & ColumnRequests(index, bank);
  case 2: return index < LANES & ParityRequests(index, bank);
  else return RowRequests(index, bank);
  endswitch;
end;

-- urgent row reads take the bank from column reads and parity writes
function RowRequested(bank: bank_t): boolean;
begin
  return exists g: bank_t do RowRequests(g, bank) end;
end;

function Masked(kind: kind_t; bank: bank_t): boolean;
begin
  return row_urgent & (FAULT = 9 | RowRequested(bank))
         & (kind = 1 | (kind = 2 & FAULT != 10));
end;

-- masked requests stay raised and count as waiting
function Competes(kind: kind_t; index: bank_t; bank: bank_t): boolean;
begin
  return Requests(kind, index, bank) & !Masked(kind, bank);
end;

function ParityComplete(): boolean;
begin
  return encoder.ahead >= 1
         & !exists lane: lane_t do parity[lane].pending & parity[lane].ahead = 0 end;
end;

function RowMayStart(): boolean;
begin
  return !reader.active
         & reader.since >= ((FAULT = 6) ? START_GAP - 1 : START_GAP)
         & LIMIT - reserved - in_flight >= BEATS
         & (reader.row < DATA_ROWS -> packer.ahead >= 1)
         & (reader.row >= DATA_ROWS -> ParityComplete());
end;

function Wait(requested: boolean; granted: boolean; wait: wait_t): wait_t;
begin
  if requested & !granted then
    return (wait < MAX_WAIT) ? wait + 1 : MAX_WAIT;
  endif;
  return 0;
end;

procedure StartPass(pass: pass_t);
begin
  encoder.pass := pass;
  for lane: lane_t do
    encoder.active[lane] := true;
    encoder.row[lane] := 0;
    for r: 0..DATA_ROWS - 1 do
      column_read[lane][r] := false;
    end;
  end;
end;

startstate "reset"
begin
  for b: bank_t do
    pointer[b] := 3;
  end;

  packer.ahead := 0;
  packer.word := 0;
  packer.ready := false;

  undefine encoder;
  encoder.ahead := 0;
  encoder.encoding := false;

  undefine parity;
  for lane: lane_t do
    parity[lane].pending := false;
  end;

  undefine reader;
  reader.row := 0;
  reader.active := false;
  reader.since := START_GAP;
  reader.sequence := false;

  undefine stage;
  undefine row_buffer;
  undefine leaving;
  reserved := 0;
  in_flight := 0;
  row_urgent := false;

  packer_wait := 0;
  for lane: lane_t do
    column_wait[lane] := 0;
    parity_wait[lane] := 0;
  end;
  for b: bank_t do
    row_wait[b] := 0;
  end;
  undefine column_read;
  undefine parity_written;
end;

ruleset word_in: boolean; credit_in: boolean do
  rule "cycle"
    (credit_in -> in_flight > 0)
  ==>
  var
    winner: array [bank_t] of winner_t;
    fresh: array [bank_t] of read_t;
    kind: kind_t;
    won: boolean;
    requested: boolean;
    start: boolean;
    pass_over: boolean;
    take: boolean;
    completed: boolean;
    together: boolean;
    urgent: boolean;
  begin
    -- output and row buffer
    if !isundefined(leaving[0].phase) & !isundefined(leaving[1].phase)
       & leaving[0].phase >= LATENCY & leaving[1].phase >= LATENCY then
      error "two rows on the output in one cycle";
    endif;
    for i: 0..1 do
      if !isundefined(leaving[i].phase) then
        if leaving[i].phase >= LATENCY - 1 & leaving[i].phase <= PARITY_PHASE then
          for g: bank_t do
            if isundefined(row_buffer[g]) then
              error "row buffer word missing when the row leaves";
            elsif row_buffer[g] != leaving[i].sequence then
              error "row buffer word overwritten before the row left";
            endif;
          end;
        endif;
        if leaving[i].phase >= LATENCY then
          if reserved = 0 then
            error "beat sent without a reserved credit";
          endif;
          reserved := reserved - 1;
          in_flight := in_flight + 1;
        endif;
      endif;
    end;

    -- flag from this cycle's count, seen by the banks in the next cycle
    urgent := URGENT = 1 & FAULT != 11 & in_flight <= URGENT_LEVEL;

    -- decisions on this cycle's registers
    start := RowMayStart();
    pass_over := encoder.encoding & forall lane: lane_t do !encoder.active[lane] end;
    take := !encoder.encoding & packer.ahead > encoder.ahead;

    -- bank grants, round robin over kinds from the kind granted last
    for b: bank_t do
      undefine winner[b];
      for offset: 1..4 do
        kind := (FAULT = 7) ? offset - 1 : (pointer[b] + offset) % 4;
        if isundefined(winner[b].kind) then
          for index: bank_t do
            if isundefined(winner[b].kind) & Competes(kind, index, b) then
              winner[b].kind := kind;
              winner[b].index := index;
            endif;
          end;
        endif;
      end;
      if !isundefined(winner[b].kind) then
        pointer[b] := winner[b].kind;
        if row_urgent & RowRequested(b) & (winner[b].kind = 1 | winner[b].kind = 2) then
          error "column or parity word granted over an urgent row read";
        endif;
      endif;
    end;

    -- waits
    won := false;
    requested := false;
    for b: bank_t do
      if !isundefined(winner[b].kind) & winner[b].kind = 0 then
        won := true;
      endif;
      requested := requested | PackerRequests(b);
    end;
    packer_wait := Wait(requested, won, packer_wait);

    for index: bank_t do
      for kind_index: 1..3 do
        if kind_index = 3 | index < LANES then
          won := false;
          requested := false;
          for b: bank_t do
            if !isundefined(winner[b].kind) & winner[b].kind = kind_index
               & winner[b].index = index then
              won := true;
            endif;
            requested := requested | Requests(kind_index, index, b);
          end;
          switch kind_index
          case 1: column_wait[index] := Wait(requested, won, column_wait[index]);
          case 2: parity_wait[index] := Wait(requested, won, parity_wait[index]);
          else row_wait[index] := Wait(requested, won, row_wait[index]);
          endswitch;
        endif;
      end;
    end;

    for lane: lane_t do
      if parity[lane].pending & parity[lane].delay > 0 then
        parity[lane].delay := parity[lane].delay - 1;
      endif;
    end;

    -- lanes that share one row counter step only when the whole row was granted together
    together := FAULT != 5 | !encoder.encoding | forall lane: lane_t do
      !encoder.active[lane] | exists b: bank_t do
        !isundefined(winner[b].kind) & winner[b].kind = 1 & winner[b].index = lane end
    end;

    -- granted words
    for b: bank_t do
      undefine fresh[b];
      if !isundefined(winner[b].kind) then
        alias index: winner[b].index do
          switch winner[b].kind
          case 0:
            packer.ready := false;
            if packer.word < WORDS - 1 then
              packer.word := packer.word + 1;
            else
              packer.word := 0;
              packer.ahead := packer.ahead + 1;
            endif;

          case 1:
            if column_read[index][encoder.row[index]] then
              error "column word granted twice";
            endif;
            column_read[index][encoder.row[index]] := true;
            if together & encoder.row[index] < DATA_ROWS - 1 then
              encoder.row[index] := encoder.row[index] + 1;
            elsif together then
              if exists r: 0..DATA_ROWS - 1 do !column_read[index][r] end then
                error "column word lost";
              endif;
              if parity[index].pending then
                error "parity hand-off of a lane loaded while full";
              endif;
              if exists lane: lane_t do
                   parity[lane].pending
                   & !(parity[lane].ahead = encoder.ahead & parity[lane].pass = encoder.pass) end then
                error "parity of two passes pending at once";
              endif;
              encoder.active[index] := false;
              undefine encoder.row[index];
              parity[index].pending := true;
              parity[index].ahead := encoder.ahead;
              parity[index].pass := encoder.pass;
              parity[index].delay := HANDOFF_DELAY;
              parity[index].row := 0;
              for r: 0..PARITY_ROWS - 1 do
                parity_written[index][r] := false;
              end;
            endif;

          case 2:
            if parity_written[index][parity[index].row] then
              error "parity word granted twice";
            endif;
            parity_written[index][parity[index].row] := true;
            if parity[index].row < PARITY_ROWS - 1 then
              parity[index].row := parity[index].row + 1;
            else
              undefine parity[index];
              parity[index].pending := false;
              for r: 0..PARITY_ROWS - 1 do
                undefine parity_written[index][r];
              end;
            endif;

          else
            reader.granted[index] := true;
            fresh[b].sequence := reader.sequence;
            fresh[b].group := index;
          endswitch;
        end;
      endif;
    end;

    -- column passes
    if pass_over then
      if encoder.pass < PASSES - 1 then
        StartPass(encoder.pass + 1);
      else
        encoder.encoding := false;
        encoder.ahead := encoder.ahead + 1;
        undefine encoder.pass;
        undefine encoder.active;
        undefine encoder.row;
        undefine column_read;
      endif;
    elsif take then
      encoder.encoding := true;
      StartPass(0);
    endif;

    -- leaving rows age by one cycle
    for i: 0..1 do
      if !isundefined(leaving[i].phase) then
        if leaving[i].phase < LAST_PHASE then
          leaving[i].phase := leaving[i].phase + 1;
        else
          undefine leaving[i];
        endif;
      endif;
    end;
    if isundefined(leaving[0].phase) & !isundefined(leaving[1].phase) then
      leaving[0] := leaving[1];
      undefine leaving[1];
    endif;

    -- row complete, slot freed after its last row
    completed := reader.active & forall g: bank_t do reader.granted[g] end;
    if completed then
      if isundefined(leaving[0].phase) then
        leaving[0].sequence := reader.sequence;
        leaving[0].phase := 1;
      elsif isundefined(leaving[1].phase) then
        leaving[1].sequence := reader.sequence;
        leaving[1].phase := 1;
      else
        error "row completed with two rows still leaving";
      endif;
      reader.active := false;
      undefine reader.granted;
      if reader.row < ROWS - 1 then
        reader.row := reader.row + 1;
      else
        reader.row := 0;
        packer.ahead := packer.ahead - 1;
        encoder.ahead := encoder.ahead - 1;
        for lane: lane_t do
          if parity[lane].pending then
            parity[lane].ahead := parity[lane].ahead - 1;
          endif;
        end;
      endif;
    endif;

    -- row start, requests and reservation from the next cycle
    if start then
      reader.active := true;
      for g: bank_t do
        reader.granted[g] := false;
      end;
      reader.sequence := !reader.sequence;
      reserved := reserved + BEATS;
    endif;

    -- read pipeline into the row buffer
    for b: bank_t do
      if !isundefined(stage[1][b].group) then
        row_buffer[stage[1][b].group] := stage[1][b].sequence;
      endif;
    end;
    stage[1] := stage[0];
    stage[0] := fresh;

    -- a buffered word is dropped from the state once no row can use it
    for g: bank_t do
      if !isundefined(row_buffer[g])
         & !(row_buffer[g] = reader.sequence
             & (reader.active | exists b: bank_t do
                  !isundefined(stage[0][b].group) | !isundefined(stage[1][b].group) end))
         & !(exists i: 0..1 do
               !isundefined(leaving[i].phase) & leaving[i].phase <= PARITY_PHASE
               & leaving[i].sequence = row_buffer[g] end) then
        undefine row_buffer[g];
      endif;
    end;

    if completed then
      reader.since := 1;
    elsif reader.since < START_GAP then
      reader.since := reader.since + 1;
    endif;

    if credit_in then
      in_flight := in_flight - 1;
    endif;
    row_urgent := urgent;

    if !packer.ready then
      packer.ready := word_in;
    endif;
  end;
end;

invariant "packer waits no longer than its bound"
  packer_wait <= PACKER_WAIT;

invariant "column lanes wait no longer than their bound"
  forall lane: lane_t do column_wait[lane] <= COLUMN_WAIT end;

invariant "parity lanes wait no longer than their bound"
  forall lane: lane_t do parity_wait[lane] <= PARITY_WAIT end;

invariant "row words wait no longer than their bound"
  forall g: bank_t do row_wait[g] <= ROW_WAIT end;

invariant "credits stay within the limit"
  reserved + in_flight <= LIMIT;

liveness "the reader always reaches a last row again"
  reader.active & reader.row = ROWS - 1;

cover "all four kinds request one bank"
  exists b: bank_t do
    PackerRequests(b) & (exists lane: lane_t do ColumnRequests(lane, b) end)
    & (exists lane: lane_t do ParityRequests(lane, b) end)
    & (exists g: bank_t do RowRequests(g, b) end)
  end;

cover "two column lanes in one bank"
  exists b: bank_t do ColumnRequests(0, b) & ColumnRequests(1, b) end;

cover "two parity lanes in one bank"
  exists b: bank_t do ParityRequests(0, b) & ParityRequests(1, b) end;

cover "last row held for earlier parity"
  encoder.encoding & EarlierParityPending()
  & exists lane: lane_t do encoder.active[lane] & encoder.row[lane] = DATA_ROWS - 1 end;

cover "two rows leaving"
  !isundefined(leaving[1].phase);

cover "every slot full"
  packer.ahead = SLOTS;

-- the base revision never masks, so these hold there trivially
cover "column read masked by an urgent row read"
  URGENT = 0 | exists b: bank_t do
    row_urgent & RowRequested(b) & exists lane: lane_t do ColumnRequests(lane, b) end
  end;

cover "parity write masked by an urgent row read"
  URGENT = 0 | exists b: bank_t do
    row_urgent & RowRequested(b) & exists lane: lane_t do ParityRequests(lane, b) end
  end;
