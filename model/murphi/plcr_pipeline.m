-- ------------------------------------------------------------------
-- plcr_pipeline.m  Cycle model of the meter pipeline and forwarding
-- ------------------------------------------------------------------

-- ==================================================================
-- Configuration
-- ==================================================================

const
  SUBSCRIBERS        : 2;    -- one per bank, bank = subscriber
  TRACKED            : 0;    -- subscriber whose words are checked
  TOKEN_MAX          : 7;
  UNIT_COUNT         : 4;    -- timestamp modulus (4096 in the design)
  TICK_LIMIT         : 2;    -- ticks of time advance in one run
  TICK_GAP           : 8;    -- cycles between two tick steps, at least
  HISTORY            : 4;    -- result history entries
  WRITE_CYCLE        : 11;   -- operation cycle of the bank write (11 or 12)
  PROFILE_FORWARD    : 1;    -- 1 a register write forwards its profile index to cycle 4
  WRITE_STAMPS_NOW   : 1;    -- 1 a register write stamps now, 0 it keeps its data stamp
  DESCRIPTOR_LENGTHS : 1;    -- descriptor lengths 1 .. DESCRIPTOR_LENGTHS
  CHOICES            : 6;    -- operation choices in one issue slot

-- ==================================================================
-- Types
-- ==================================================================

type
  token_t      : 0..TOKEN_MAX;
  unit_t       : 0..UNIT_COUNT - 1;
  tick_t       : 0..TICK_LIMIT;
  subscriber_t : 0..SUBSCRIBERS - 1;
  profile_t    : 0..1;
  colour_t     : 0..2;
  distance_t   : 0..HISTORY;             -- forward source, in steps of two cycles

  kind_t : enum { NONE, DESCRIPTOR, REFUND, SWEEP, REG_WRITE, RESTAMP };

  word_t : record
    committed : token_t;
    excess    : token_t;
    stamp     : unit_t;
    profile   : profile_t;
  end;

  operation_t : record
    kind        : kind_t;
    subscriber  : subscriber_t;
    length      : 1..2;
    bucket      : 0..1;
    data        : word_t;                -- register write data
    source      : distance_t;            -- youngest older operation on the subscriber
    new_profile : profile_t;             -- from an older register write
    word        : word_t;                -- meter register, later the forwarded word
    profile     : profile_t;             -- index sent to the profile RAM
    tick        : tick_t;                -- tick sampled in cycle 6
    result      : word_t;
  end;

  entry_t : record
    subscriber : subscriber_t;
    word       : word_t;
  end;

  outcome_t : record
    word   : word_t;
    colour : colour_t;
  end;

-- ==================================================================
-- State
-- ==================================================================

var
  phase         : 0..3;
  operations    : array [0..5] of operation_t;  -- index j issued 2j cycles before the newest
  history       : array [0..HISTORY - 1] of entry_t;
  bank          : array [subscriber_t] of word_t;
  shadow        : array [subscriber_t] of word_t;
  restamped     : 0..SUBSCRIBERS;
  tick          : tick_t;
  tick_wait     : 0..TICK_GAP;
  register_busy : boolean;                       -- a register operation short of cycle 9

-- ==================================================================
-- Profiles and arithmetic
-- ==================================================================

-- Profile 0: rates 1 and 1 per tick, bursts 3 and 2, coupled.
-- Profile 1: rates 2 and 1 per two ticks, bursts 4 and 3, not coupled.

function committed_rate(p : profile_t) : 0..2;
begin if p = 0 then return 1; else return 2; end; end;

function excess_rate(p : profile_t) : 0..2;
begin return 1; end;

function committed_cap(p : profile_t) : token_t;
begin if p = 0 then return 3; else return 4; end; end;

function excess_cap(p : profile_t) : token_t;
begin if p = 0 then return 2; else return 3; end; end;

function coupled(p : profile_t) : boolean;
begin return p = 0; end;

function now_units(t : tick_t; p : profile_t) : unit_t;
begin
  if p = 1 then
    return (t / 2) % UNIT_COUNT;
  else
    return t % UNIT_COUNT;
  end;
end;

function elapsed(now : unit_t; stamp : unit_t) : unit_t;
begin
  return (now + UNIT_COUNT - stamp) % UNIT_COUNT;
end;

function minimum(a : 0..64; b : 0..64) : 0..64;
begin if a < b then return a; else return b; end; end;

-- Refill to now, cap at the bursts and move the committed overflow of a
-- coupled profile into the excess bucket.
function refill(w : word_t; units : unit_t; p : profile_t; now : unit_t) : word_t;
var
  result   : word_t;
  sum      : 0..64;
  capped   : 0..64;
  overflow : 0..64;
begin
  sum := w.committed + units * committed_rate(p);
  capped := minimum(sum, committed_cap(p));
  overflow := sum - capped;
  result.committed := capped;
  if coupled(p) then
    result.excess := minimum(w.excess + units * excess_rate(p) + overflow, excess_cap(p));
  else
    result.excess := minimum(w.excess + units * excess_rate(p), excess_cap(p));
  end;
  result.stamp := now;
  result.profile := p;
  return result;
end;

-- Debit or credit after the refill
function apply(kind : kind_t; length : 1..2; bucket : 0..1; w : word_t; p : profile_t) : outcome_t;
var
  outcome : outcome_t;
begin
  outcome.word := w;
  undefine outcome.colour;
  switch kind
  case DESCRIPTOR:
    if length <= w.committed then
      outcome.colour := 0;
      outcome.word.committed := w.committed - length;
    elsif length <= w.excess then
      outcome.colour := 1;
      outcome.word.excess := w.excess - length;
    else
      outcome.colour := 2;
    end;
  case REFUND:
    if bucket = 0 then
      outcome.word.committed := minimum(w.committed + length, committed_cap(p));
    else
      outcome.word.excess := minimum(w.excess + length, excess_cap(p));
    end;
  else
  end;
  return outcome;
end;

-- Serial rule: one operation applied alone at its time
function serial(kind : kind_t; length : 1..2; bucket : 0..1; data : word_t;
                w : word_t; t : tick_t) : outcome_t;
var
  outcome : outcome_t;
  now     : unit_t;
begin
  switch kind
  case REG_WRITE:
    outcome.word := data;
    if WRITE_STAMPS_NOW = 1 then
      outcome.word.stamp := now_units(t, data.profile);
    end;
    undefine outcome.colour;
  case RESTAMP:
    outcome.word := w;
    outcome.word.stamp := now_units(t, w.profile);
    undefine outcome.colour;
  else
    now := now_units(t, w.profile);
    outcome := apply(kind, length, bucket, refill(w, elapsed(now, w.stamp), w.profile, now), w.profile);
  end;
  return outcome;
end;

-- Pipeline datapath of cycles 8 and 9. A forwarded word was stamped at most
-- one unit before now, so its credit is one rate or nothing.
function datapath(op : operation_t) : outcome_t;
var
  outcome : outcome_t;
  now     : unit_t;
  units   : unit_t;
begin
  now := now_units(op.tick, op.profile);
  switch op.kind
  case REG_WRITE:
    outcome.word := op.data;
    if WRITE_STAMPS_NOW = 1 then
      outcome.word.stamp := now;
    end;
    undefine outcome.colour;
  case RESTAMP:
    outcome.word := op.word;
    outcome.word.stamp := now;
    undefine outcome.colour;
  else
    units := elapsed(now, op.word.stamp);
    if op.source != 0 then
      assert units <= 1 "forwarded result more than one unit old";
    end;
    outcome := apply(op.kind, op.length, op.bucket, refill(op.word, units, op.profile, now), op.profile);
  end;
  return outcome;
end;

-- ==================================================================
-- Pipeline functions
-- ==================================================================

procedure clear_operation(var op : operation_t);
begin
  undefine op;
  op.kind := NONE;
end;

-- Only history entries that an operation short of cycle 8 will still read
-- are kept. An operation at index j with source f reads entry f - 4 + j of
-- the history as it stands now.
procedure tidy(issue_cycle : boolean);
var
  live : array [0..HISTORY - 1] of boolean;
  last : 0..5;
  h    : -8..8;
begin
  for i : 0..HISTORY - 1 do live[i] := false; end;
  if issue_cycle then last := 3; else last := 2; end;
  for j : 0..5 do
    if j <= last & operations[j].kind != NONE then
      if operations[j].source != 0 then
        h := operations[j].source - 4 + j;
        if h >= 0 then live[h] := true; end;
      end;
    end;
  end;
  for i : 0..HISTORY - 1 do
    if !live[i] then undefine history[i]; end;
  end;
end;

function in_flight(s : subscriber_t) : boolean;
begin
  for j : 0..5 do
    if operations[j].kind != NONE then
      if operations[j].subscriber = s then return true; end;
    end;
  end;
  return false;
end;

procedure write_back(j : 0..5);
begin
  if operations[j].subscriber = TRACKED then
    bank[TRACKED] := operations[j].result;
  end;
  clear_operation(operations[j]);
end;

procedure end_cycle(step : boolean; issue_cycle : boolean);
begin
  if step then
    tick := tick + 1;
    tick_wait := TICK_GAP - 1;
  elsif tick_wait > 0 then
    tick_wait := tick_wait - 1;
  end;
  if tick = TICK_LIMIT then tick_wait := 0; end;

  tidy(issue_cycle);
  phase := (phase + 1) % 4;

  -- a subscriber with nothing in flight holds the serial result
  if !in_flight(TRACKED) then
    assert bank[TRACKED] = shadow[TRACKED] "bank differs from serial application";
  end;
end;

-- Operation choices: A carries a descriptor, B a refund, either may carry
-- a register meter write or a sweep step of either subscriber.
function choice_kind(choice : 0..CHOICES - 1) : kind_t;
begin
  if restamped < SUBSCRIBERS then return RESTAMP; end;
  switch choice
  case 0:
    if phase = 1 then return DESCRIPTOR; else return REFUND; end;
  case 1, 4:
    return SWEEP;
  case 2, 3:
    return REG_WRITE;
  else
    if phase = 1 then return DESCRIPTOR; else return REFUND; end;
  end;
end;

function choice_allowed(choice : 0..CHOICES - 1) : boolean;
begin
  if restamped < SUBSCRIBERS then return choice = 0; end;
  if (choice = 2 | choice = 3) & register_busy then return false; end;
  if choice = 5 & phase = 1 & DESCRIPTOR_LENGTHS < 2 then return false; end;
  return true;
end;

-- ==================================================================
-- Cycles in phases 0 and 2: read, profile, time and merge stages
-- ==================================================================

ruleset step : boolean do
rule "quiet cycle"
  (phase = 0 | phase = 2)
  & (!step | (tick < TICK_LIMIT & tick_wait = 0))
==>
var
  read_bank    : subscriber_t;
  reading      : boolean;
begin
  reading := false;

  -- cycle 2: bank read at the end of the cycle
  if operations[0].kind != NONE then
    reading := true;
    read_bank := operations[0].subscriber;
    if operations[0].kind != REG_WRITE & operations[0].subscriber = TRACKED then
      operations[0].word := bank[TRACKED];
    end;
  end;

  -- cycle 4: profile index, own or from an older register write
  if operations[1].kind != NONE then
    if operations[1].subscriber != TRACKED then
      undefine operations[1].profile;
    elsif operations[1].kind = REG_WRITE then
      operations[1].profile := operations[1].data.profile;
    elsif !isundefined(operations[1].new_profile) then
      operations[1].profile := operations[1].new_profile;
    else
      operations[1].profile := operations[1].word.profile;
    end;
    undefine operations[1].new_profile;
    if operations[1].source != 0 then undefine operations[1].word; end;
  end;

  -- cycle 6: tick sampled for now_units
  if operations[2].kind != NONE & operations[2].subscriber = TRACKED then
    operations[2].tick := tick;
  end;

  -- cycle 8: forward merge from the result history
  if operations[3].kind != NONE then
    if operations[3].source != 0 then
      assert !isundefined(history[operations[3].source - 1].subscriber)
        "forward source missing from the history";
      assert history[operations[3].source - 1].subscriber = operations[3].subscriber
        "result forwarded from another subscriber";
      operations[3].word := history[operations[3].source - 1].word;
    end;
  end;

  -- cycle 12 write, only in the variant with a stage between read and write
  if WRITE_CYCLE = 12 & operations[5].kind != NONE then
    assert !(reading & read_bank = operations[5].subscriber) "bank read and written in one cycle";
    write_back(5);
  end;

  end_cycle(step, false);
end;
end;

-- ==================================================================
-- Cycles in phases 1 and 3: issue, result and write stages
-- ==================================================================

ruleset step : boolean; choice : 0..CHOICES - 1 do
rule "issue cycle"
  (phase = 1 | phase = 3)
  & (!step | (tick < TICK_LIMIT & tick_wait = 0))
  & choice_allowed(choice)
==>
var
  op       : operation_t;
  outcome  : outcome_t;
  expected : outcome_t;
  entry    : entry_t;
begin

  -- issue register
  for j := 5 to 1 by -1 do
    operations[j] := operations[j - 1];
  end;
  clear_operation(op);
  op.kind := choice_kind(choice);
  if op.kind = RESTAMP then
    op.subscriber := restamped;
    restamped := restamped + 1;
  elsif choice = 4 then
    op.subscriber := 1 - TRACKED;
  else
    op.subscriber := TRACKED;
  end;
  switch op.kind
  case DESCRIPTOR:
    if choice = 5 then op.length := 2; else op.length := 1; end;
  case REFUND:
    op.length := 1;
    if choice = 5 then op.bucket := 1; else op.bucket := 0; end;
  case REG_WRITE:
    register_busy := true;
    if choice = 2 then
      op.data.committed := 5;
      op.data.excess := 0;
      op.data.profile := 1;
    else
      op.data.committed := 0;
      op.data.excess := 1;
      op.data.profile := 0;
    end;
    op.data.stamp := 0;
  else
  end;

  -- hazard compare against operations issued 2, 4, 6 and 8 cycles earlier
  op.source := 0;
  for j := HISTORY to 1 by -1 do
    if operations[j].kind != NONE then
      if operations[j].subscriber = op.subscriber then
        op.source := j;
        if PROFILE_FORWARD = 1 & operations[j].kind = REG_WRITE then
          op.new_profile := operations[j].data.profile;
        end;
      end;
    end;
  end;
  operations[0] := op;

  -- cycle 9: result, decision and history
  if operations[4].kind != NONE then
    op := operations[4];
    entry.subscriber := op.subscriber;
    if op.subscriber = TRACKED then
      outcome := datapath(op);
      expected := serial(op.kind, op.length, op.bucket, op.data, shadow[TRACKED], op.tick);
      if op.kind = DESCRIPTOR then
        assert outcome.colour = expected.colour "decision differs from serial application";
      end;
      assert outcome.word = expected.word "result differs from serial application";
      shadow[TRACKED] := expected.word;
      op.result := outcome.word;
      entry.word := outcome.word;
    else
      undefine entry.word;
    end;
    if op.kind = REG_WRITE then register_busy := false; end;
    undefine op.word;
    undefine op.profile;
    undefine op.tick;
    undefine op.length;
    undefine op.bucket;
    undefine op.data;
    op.source := 0;
    operations[4] := op;

    for i := HISTORY - 1 to 1 by -1 do
      history[i] := history[i - 1];
    end;
    history[0] := entry;
  end;

  -- cycle 11: write at the end of the cycle; reads only happen in phases 0 and 2
  if WRITE_CYCLE = 11 & operations[5].kind != NONE then
    write_back(5);
  end;

  end_cycle(step, true);
end;
end;

-- ==================================================================
-- Start: first cycle out of a core reset, meter words from before it
-- ==================================================================

ruleset stamp : unit_t; profile : profile_t do
startstate "after core reset"
begin
  phase := 0;
  for j : 0..5 do clear_operation(operations[j]); end;
  undefine history;
  undefine bank;
  bank[TRACKED].committed := 1;
  bank[TRACKED].excess := 1;
  bank[TRACKED].stamp := stamp;
  bank[TRACKED].profile := profile;
  shadow := bank;
  restamped := 0;
  tick := 0;
  tick_wait := 0;
  register_busy := false;
end;
end;
