-- Message model of the router credit protocol

#ifndef SOURCES
#define SOURCES 2
#endif
#ifndef CAPACITY0
#define CAPACITY0 2
#endif
#ifndef CAPACITY1
#define CAPACITY1 1
#endif
#ifndef SEQUENCE_MODULUS
#define SEQUENCE_MODULUS 4
#endif
#ifndef PROGRESS_BOUND
#define PROGRESS_BOUND (2 * (SOURCES - 1))
#endif

const
  SOURCE_COUNT: SOURCES;
  DEST_COUNT: 2;
  CHANNEL_DEPTH: 2;                        -- words of one source between grant and arrival
  SEQ_MODULUS: SEQUENCE_MODULUS;
  OVERTAKE_BOUND: PROGRESS_BOUND;

type
  source_t: 0..SOURCE_COUNT - 1;
  dest_t: 0..DEST_COUNT - 1;
  seq_t: 0..SEQ_MODULUS - 1;
  credit_t: -1..4;
  count_t: 0..4;
  channel_index_t: 0..CHANNEL_DEPTH - 1;

  slot_t: record
    valid: boolean;
    dest: dest_t;
    seq: seq_t;
  end;

  word_t: record
    dest: dest_t;
    seq: seq_t;
  end;

  grant_channel_t: record
    count: 0..2;
    dest: array [0..1] of dest_t;            -- destination whose credit the grant spent
  end;

  channel_t: record
    count: 0..CHANNEL_DEPTH;
    entry: array [channel_index_t] of word_t;
  end;

var
  -- SOURCES
  slot: array [source_t] of slot_t;
  next_seq: array [source_t] of seq_t;

  -- ARBITER
  outstanding: array [source_t] of boolean; -- grant sent and not yet taken
  pointer: source_t;
  member: array [source_t] of boolean;
  credit: array [dest_t] of credit_t;

  -- MESSAGES IN FLIGHT
  grant_message: array [source_t] of grant_channel_t;
  data_channel: array [source_t] of channel_t;
  credit_message: array [dest_t] of count_t;

  -- DESTINATIONS
  queue: array [dest_t] of count_t;
  expect_seq: array [source_t] of seq_t;

#ifdef CHECK_PROGRESS
  overtaken: array [source_t] of 0..OVERTAKE_BOUND + 1;
#endif

function capacity(d: dest_t): count_t;
begin
  if d = 0 then
    return CAPACITY0;
  end;
  return CAPACITY1;
end;

function round_active(d: dest_t): boolean;
begin
  return exists s: source_t do member[s] & slot[s].dest = d endexists;
end;

function waiting(s: source_t): boolean;
begin
#ifdef FAULT_NO_GRANT_MASK
  return slot[s].valid;
#else
  return slot[s].valid & !outstanding[s];
#endif
end;

function eligible(s: source_t): boolean;
begin
  if !waiting(s) then
    return false;
  end;
#ifdef FAULT_CREDIT_OFF_BY_ONE
  if credit[slot[s].dest] <= 1 then
#else
  if credit[slot[s].dest] <= 0 then
#endif
    return false;
  end;
#ifdef FAULT_PLAIN_RR
  return true;
#else
  return member[s] | !round_active(slot[s].dest);
#endif
end;

function joining(s: source_t): boolean;
begin
  return waiting(s) & !member[s] & !round_active(slot[s].dest);
end;

function in_flight(d: dest_t): count_t;
var
  total: count_t;
begin
  total := credit_message[d] + queue[d];
  for s: source_t do
    for i: 0..1 do
      if i < grant_message[s].count then
        if grant_message[s].dest[i] = d then
          total := total + 1;
        end;
      end;
    end;
    for i: channel_index_t do
      if i < data_channel[s].count then
        if data_channel[s].entry[i].dest = d then
          total := total + 1;
        end;
      end;
    end;
  end;
  return total;
end;

procedure clear_slot(var r: slot_t);
begin
  r.valid := false;
  undefine r.dest;
  undefine r.seq;
end;

procedure remove_entry(s: source_t; position: channel_index_t);
begin
  for i: channel_index_t do
    if i >= position & i + 1 < data_channel[s].count then
      data_channel[s].entry[i] := data_channel[s].entry[i + 1];
    end;
  end;
  data_channel[s].count := data_channel[s].count - 1;
  undefine data_channel[s].entry[data_channel[s].count];
end;

startstate
begin
  for s: source_t do
    clear_slot(slot[s]);
    next_seq[s] := 0;
    expect_seq[s] := 0;
    outstanding[s] := false;
    member[s] := false;
    grant_message[s].count := 0;
    undefine grant_message[s].dest;
    data_channel[s].count := 0;
    undefine data_channel[s].entry;
#ifdef CHECK_PROGRESS
    overtaken[s] := 0;
#endif
  end;
  pointer := SOURCE_COUNT - 1;
  for d: dest_t do
    credit[d] := capacity(d);
    credit_message[d] := 0;
    queue[d] := 0;
  end;
end;

-- SOURCE LOADS A WORD
ruleset s: source_t; d: dest_t do
  rule "source loads"
    !slot[s].valid
  ==>
  begin
    slot[s].valid := true;
    slot[s].dest := d;
    slot[s].seq := next_seq[s];
    next_seq[s] := (next_seq[s] + 1) % SEQ_MODULUS;
  end;
end;

-- ARBITER GRANTS ONE SOURCE AND OPENS ROUNDS
rule "arbiter grants"
  exists s: source_t do eligible(s) | joining(s) endexists
==>
var
  granted: boolean;
  winner: source_t;
  candidate: source_t;
  joins: array [source_t] of boolean;
begin
  granted := false;
  undefine winner;
  for step := 1 to SOURCE_COUNT do
    candidate := (pointer + step) % SOURCE_COUNT;
    if !granted & eligible(candidate) then
      granted := true;
      winner := candidate;
    end;
  end;
  for s: source_t do
    joins[s] := joining(s);
  end;

#ifdef CHECK_PROGRESS
  for s: source_t do
    if waiting(s) & granted & s != winner then
      if slot[winner].dest = slot[s].dest then
        assert overtaken[s] < OVERTAKE_BOUND "waiting source overtaken beyond the bound";
        overtaken[s] := overtaken[s] + 1;
      end;
    end;
  end;
#endif

  if granted then
    credit[slot[winner].dest] := credit[slot[winner].dest] - 1;
    outstanding[winner] := true;
#ifdef CHECK_PROGRESS
    overtaken[winner] := 0;
#endif
    grant_message[winner].dest[grant_message[winner].count] := slot[winner].dest;
    grant_message[winner].count := grant_message[winner].count + 1;
    pointer := winner;
  end;
  for s: source_t do
    if joins[s] then
      member[s] := true;
    end;
    if granted & s = winner then
      member[s] := false;
    end;
  end;
end;

-- SOURCE TAKES ITS GRANT
ruleset s: source_t do
  rule "source takes grant"
    grant_message[s].count > 0 & data_channel[s].count < CHANNEL_DEPTH
  ==>
  begin
    if grant_message[s].count = 2 then
      grant_message[s].dest[0] := grant_message[s].dest[1];
    end;
    grant_message[s].count := grant_message[s].count - 1;
    undefine grant_message[s].dest[grant_message[s].count];
    if !slot[s].valid then
      error "grant message for a source with no word";
    end;
    data_channel[s].entry[data_channel[s].count].dest := slot[s].dest;
    data_channel[s].entry[data_channel[s].count].seq := slot[s].seq;
    data_channel[s].count := data_channel[s].count + 1;
    outstanding[s] := false;
#ifdef FAULT_SOURCE_HOLD
    if !(s = 0 & slot[s].seq = 0) then
      clear_slot(slot[s]);
    end;
#else
    clear_slot(slot[s]);
#endif
  end;
end;

-- DESTINATION RECEIVES A WORD
ruleset s: source_t; position: channel_index_t do
  rule "destination receives"
#ifdef FAULT_UNORDERED
    position < data_channel[s].count
#else
    position = 0 & data_channel[s].count > 0
#endif
  ==>
  var
    word: word_t;
  begin
    word := data_channel[s].entry[position];
    remove_entry(s, position);
    if queue[word.dest] >= capacity(word.dest) then
      error "word for a full destination";
    end;
    if word.seq != expect_seq[s] then
      assert word.seq != (expect_seq[s] + SEQ_MODULUS - 1) % SEQ_MODULUS "duplicate word";
      error "word out of order or lost";
    end;
    expect_seq[s] := (word.seq + 1) % SEQ_MODULUS;
    queue[word.dest] := queue[word.dest] + 1;
#ifdef FAULT_EARLY_CREDIT
    credit_message[word.dest] := credit_message[word.dest] + 1;
#endif
  end;
end;

-- DESTINATION FREES AN ENTRY
ruleset d: dest_t do
  rule "destination frees"
    queue[d] > 0
  ==>
  begin
    queue[d] := queue[d] - 1;
#ifndef FAULT_EARLY_CREDIT
    credit_message[d] := credit_message[d] + 1;
#endif
#ifdef FAULT_DOUBLE_CREDIT
    if queue[d] = 0 then
      credit_message[d] := credit_message[d] + 1;
    end;
#endif
  end;
end;

-- ARBITER TAKES A CREDIT
ruleset d: dest_t do
  rule "arbiter takes credit"
    credit_message[d] > 0
  ==>
  begin
    credit_message[d] := credit_message[d] - 1;
    if credit[d] >= capacity(d) then
      error "credit for a full counter";
    end;
    credit[d] := credit[d] + 1;
  end;
end;

#ifndef SKIP_CONSERVATION
invariant "credits plus words in flight equal capacity"
  forall d: dest_t do
    credit[d] + in_flight(d) = capacity(d)
  endforall;
#endif

liveness "every word can be delivered"
  forall s: source_t do
    !slot[s].valid & grant_message[s].count = 0 & data_channel[s].count = 0
  endforall
  & forall d: dest_t do
    queue[d] = 0 & credit_message[d] = 0 & credit[d] = capacity(d)
  endforall;
