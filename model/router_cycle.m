-- Cycle model of the router arbiter pipeline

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

#if SOURCES == 2
#define ACTION_CHOICES 9
#else
#define ACTION_CHOICES 27
#endif

const
  SOURCE_COUNT: SOURCES;
  DEST_COUNT: 2;
  GROUP_COUNT: 2;
  SEQ_MODULUS: SEQUENCE_MODULUS;
  CHOICE_COUNT: ACTION_CHOICES * 4;
  OVERTAKE_BOUND: PROGRESS_BOUND;

type
  source_t: 0..SOURCE_COUNT - 1;
  dest_t: 0..DEST_COUNT - 1;
  group_t: 0..GROUP_COUNT - 1;
  seq_t: 0..SEQ_MODULUS - 1;
  action_t: 0..DEST_COUNT;                 -- 0 idle or release, d + 1 load for d
  credit_t: -1..4;                         -- room to see an overspent counter
  count_t: 0..4;

  slot_t: record
    valid: boolean;
    dest: dest_t;
    seq: seq_t;
  end;

  carried_t: record
    valid: boolean;
    source: source_t;
    dest: dest_t;
    seq: seq_t;
  end;

var
  -- SOURCES
  slot: array [source_t] of slot_t;       -- output register of each source
  next_seq: array [source_t] of seq_t;     -- numbering of sent words

  -- ARBITER
  grant: array [source_t] of boolean;      -- grant register, edge 2
  pointer: source_t;                       -- last granted source
  member: array [source_t] of boolean;     -- waiting source inside the round of its destination
  round_active: array [dest_t] of boolean;
  credit: array [dest_t] of credit_t;
#ifdef FAULT_STALE_CREDIT
  credit_seen: array [dest_t] of credit_t;
#endif

  -- DATA PATH
  group_reg: array [group_t] of carried_t; -- edge 3
  input_reg: array [dest_t] of carried_t;  -- edge 4

  -- DESTINATIONS
  queue: array [dest_t] of count_t;
  credit_return: array [dest_t] of boolean;
  expect_seq: array [source_t] of seq_t;

#ifdef CHECK_PROGRESS
  overtaken: array [source_t] of 0..OVERTAKE_BOUND + 1;
#endif
#ifdef CHECK_STRICT_ORDER
  passed: array [source_t] of array [source_t] of boolean;
#endif

function capacity(d: dest_t): count_t;
begin
  if d = 0 then
    return CAPACITY0;
  end;
  return CAPACITY1;
end;

function group_of(s: source_t): group_t;
begin
  if s = 0 then
    return 0;
  end;
  return 1;
end;

function has_credit(d: dest_t): boolean;
begin
#ifdef FAULT_STALE_CREDIT
  return credit_seen[d] > 0;
#elif defined(FAULT_CREDIT_OFF_BY_ONE)
  return credit[d] > 1;
#else
  return credit[d] > 0;
#endif
end;

function in_flight(d: dest_t): count_t;
var
  total: count_t;
begin
  total := 0;
  for s: source_t do
    if grant[s] & slot[s].valid then
      if slot[s].dest = d then
        total := total + 1;
      end;
    end;
  end;
  for g: group_t do
    if group_reg[g].valid then
      if group_reg[g].dest = d then
        total := total + 1;
      end;
    end;
  end;
  if input_reg[d].valid then
    total := total + 1;
  end;
  total := total + queue[d];
  if credit_return[d] then
    total := total + 1;
  end;
  return total;
end;

procedure clear_slot(var r: slot_t);
begin
  r.valid := false;
  undefine r.dest;
  undefine r.seq;
end;

procedure clear_carried(var r: carried_t);
begin
  r.valid := false;
  undefine r.source;
  undefine r.dest;
  undefine r.seq;
end;

startstate
begin
  for s: source_t do
    clear_slot(slot[s]);
    next_seq[s] := 0;
    expect_seq[s] := 0;
    grant[s] := false;
    member[s] := false;
#ifdef CHECK_PROGRESS
    overtaken[s] := 0;
#endif
#ifdef CHECK_STRICT_ORDER
    for t: source_t do
      passed[s][t] := false;
    end;
#endif
  end;
  pointer := SOURCE_COUNT - 1;
  for d: dest_t do
    round_active[d] := false;
    credit[d] := capacity(d);
#ifdef FAULT_STALE_CREDIT
    credit_seen[d] := capacity(d);
#endif
    clear_carried(input_reg[d]);
    queue[d] := 0;
    credit_return[d] := false;
  end;
  for g: group_t do
    clear_carried(group_reg[g]);
  end;
end;

-- One rule instance for each combination of source loads and destination frees
ruleset choice: 0..CHOICE_COUNT - 1 do
  rule "clock edge"
    forall s: source_t do
      ((choice / (s = 0 ? 1 : (s = 1 ? 3 : 9))) % 3 != 0) -> (!slot[s].valid | grant[s])
    endforall
    & forall d: dest_t do
      ((choice / (ACTION_CHOICES * (d = 0 ? 1 : 2))) % 2 = 1) -> queue[d] > 0
    endforall
  ==>
  var
    action: array [source_t] of action_t;
    release: array [dest_t] of boolean;
    waiting: array [source_t] of boolean;
    eligible: array [source_t] of boolean;
    granted: boolean;
    winner: source_t;
    candidate: source_t;
    member_next: array [source_t] of boolean;
    extra_grant: array [source_t] of boolean;
    spend: boolean;
    word: carried_t;
  begin
    -- ENVIRONMENT CHOICE
    for s: source_t do
      action[s] := (choice / (s = 0 ? 1 : (s = 1 ? 3 : 9))) % 3;
    end;
    for d: dest_t do
      release[d] := (choice / (ACTION_CHOICES * (d = 0 ? 1 : 2))) % 2 = 1;
    end;

    -- ARBITRATION
    for s: source_t do
#ifdef FAULT_NO_GRANT_MASK
      waiting[s] := slot[s].valid;
#else
      waiting[s] := slot[s].valid & !grant[s];
#endif
      eligible[s] := false;
      if waiting[s] then
#ifdef FAULT_PLAIN_RR
        eligible[s] := has_credit(slot[s].dest);
#else
        eligible[s] := has_credit(slot[s].dest) & (member[s] | !round_active[slot[s].dest]);
#endif
      end;
    end;
    granted := false;
    undefine winner;
    for s: source_t do
      extra_grant[s] := false;
    end;
    for step := 1 to SOURCE_COUNT do
      candidate := (pointer + step) % SOURCE_COUNT;
      if !granted & eligible[candidate] then
        granted := true;
        winner := candidate;
      end;
    end;
#ifdef FAULT_TWO_WINNERS
    for s: source_t do
      if eligible[s] & granted & s != winner then
        extra_grant[s] := true;
      end;
    end;
#endif
    if granted then
      assert !grant[winner] "a word is granted twice";
    end;

    -- ROUNDS
    for s: source_t do
      member_next[s] := member[s];
      if slot[s].valid & !grant[s] & !member[s] then
        if !round_active[slot[s].dest] then
          member_next[s] := true;
        end;
      end;
#ifndef FAULT_MEMBER_KEEP
      if granted & winner = s then
        member_next[s] := false;
      end;
#endif
    end;

    -- CREDITS
    for d: dest_t do
      spend := granted & slot[winner].dest = d;
#ifdef FAULT_STALE_CREDIT
      credit_seen[d] := credit[d];
#endif
#ifdef FAULT_CREDIT_PRIORITY
      if spend then
        credit[d] := credit[d] - 1;
      elsif credit_return[d] then
        credit[d] := credit[d] + 1;
      end;
#else
      if spend then
        credit[d] := credit[d] - 1;
      end;
      if credit_return[d] then
        credit[d] := credit[d] + 1;
      end;
#endif
    end;

    -- DESTINATIONS
    for d: dest_t do
      if release[d] then
        queue[d] := queue[d] - 1;
      end;
      credit_return[d] := release[d];
      if input_reg[d].valid then
        queue[d] := queue[d] + 1;
      end;
      clear_carried(input_reg[d]);
    end;

    -- DELIVERY, EDGE 4
    for g: group_t do
      if group_reg[g].valid then
        word := group_reg[g];
        if word.seq != expect_seq[word.source] then
          assert word.seq != (expect_seq[word.source] + SEQ_MODULUS - 1) % SEQ_MODULUS "duplicate word";
          error "word out of order or lost";
        end;
        expect_seq[word.source] := (word.seq + 1) % SEQ_MODULUS;
        input_reg[word.dest] := word;
      end;
    end;

    -- GROUP REGISTERS, EDGE 3
    for g: group_t do
#ifndef FAULT_GROUP_HOLD
      clear_carried(group_reg[g]);
#endif
      for s: source_t do
        if grant[s] & group_of(s) = g then
          group_reg[g].valid := true;
          group_reg[g].source := s;
          group_reg[g].dest := slot[s].dest;
          group_reg[g].seq := slot[s].seq;
        end;
      end;
    end;

#ifdef CHECK_PROGRESS
    -- OVERTAKING
    for s: source_t do
      if slot[s].valid & !grant[s] & !(granted & winner = s) then
        if granted & slot[winner].dest = slot[s].dest then
          assert overtaken[s] < OVERTAKE_BOUND "waiting source overtaken beyond the bound";
          overtaken[s] := overtaken[s] + 1;
        end;
      else
        overtaken[s] := 0;
      end;
    end;
#endif

#ifdef CHECK_STRICT_ORDER
    -- SECOND GRANT WHILE A SOURCE WAITS
    for s: source_t do
      if slot[s].valid & !grant[s] & !(granted & winner = s) then
        if granted & slot[winner].dest = slot[s].dest then
          assert !passed[s][winner] "source granted twice while another waits for its destination";
          passed[s][winner] := true;
        end;
      else
        for t: source_t do
          passed[s][t] := false;
        end;
      end;
    end;
#endif

    -- SOURCES, EDGE 1 OR 3
    for s: source_t do
#ifdef FAULT_SOURCE_HOLD
      if grant[s] & s = 0 & slot[s].seq = 0 then
        -- keeps its first word after the grant
      elsif grant[s] | !slot[s].valid then
#else
      if grant[s] | !slot[s].valid then
#endif
        if action[s] = 0 then
          clear_slot(slot[s]);
        else
          slot[s].valid := true;
          slot[s].dest := action[s] - 1;
#ifdef FAULT_SOURCE_SKIP
          if s = 0 & next_seq[s] = 1 then
            next_seq[s] := 2;
          end;
#endif
          slot[s].seq := next_seq[s];
          next_seq[s] := (next_seq[s] + 1) % SEQ_MODULUS;
        end;
      end;
    end;

    -- GRANT REGISTER, EDGE 2
    for s: source_t do
#ifdef FAULT_GRANT_STRETCH
      grant[s] := (granted & winner = s) | (grant[s] & s = 0);
#else
      grant[s] := (granted & winner = s) | extra_grant[s];
#endif
      member[s] := member_next[s];
    end;
    if granted then
      pointer := winner;
    end;
    for d: dest_t do
      round_active[d] := exists s: source_t do member[s] & slot[s].dest = d endexists;
    end;
  end;
end;

invariant "grant is one-hot"
  forall s: source_t do
    forall t: source_t do
      (grant[s] & grant[t]) -> s = t
    endforall
  endforall;

invariant "grant only to a loaded source"
  forall s: source_t do
    grant[s] -> slot[s].valid
  endforall;

invariant "no destination overflow"
  forall d: dest_t do
    queue[d] + (input_reg[d].valid ? 1 : 0) <= capacity(d)
  endforall;

invariant "credits plus words in flight equal capacity"
  forall d: dest_t do
    credit[d] + in_flight(d) = capacity(d)
  endforall;

invariant "members hold an ungranted word"
  forall s: source_t do
    member[s] -> (slot[s].valid & !grant[s])
  endforall;

liveness "pipeline can drain"
  forall s: source_t do
    !slot[s].valid & !grant[s]
  endforall
  & forall g: group_t do
    !group_reg[g].valid
  endforall
  & forall d: dest_t do
    !input_reg[d].valid & queue[d] = 0 & !credit_return[d] & credit[d] = capacity(d)
  endforall;
