-- ------------------------------------------------------------------
-- plcr_messages.m  Message model of the port links and crossings
-- ------------------------------------------------------------------

-- ==================================================================
-- Configuration
-- ==================================================================

const
  -- 1 slot and refund links (core clock), 2 register crossing
  SUBJECT        : 2;

  -- 0 no flush handshake, 1 flush state as planned, 2 flush blocks forwarding only,
  -- 3 flush also holds register-domain reads while the core is seen out of reset
  FLUSH_RULE     : 3;

  -- 0 port outputs cleared by the synchronized reset, 1 also by its first stage
  EARLY_CLEAR    : 1;

  -- 0 bist_mode moves while rst_n is low, 1 only while the synchronized reset is also asserted
  BIST_RULE      : 1;

  -- 0 rfd_ready when at most depth - 2 refunds are held after the edge,
  -- 1 when the queue count and the ready itself make at most depth - 1
  READY_RULE     : 1;

  -- core edges between two register edges
  RATIO_MIN      : 2;
  RATIO_MAX      : 6;

  -- 0 the core leaves reset only at the start
  CORE_RESETS    : 1;

  -- 1 after its reset the core answers a high request with abort, 0 it waits for it low
  ABORT_ANSWER   : 1;

  -- 1 a request still high at the first edge after a port reset is aborted, not forwarded
  HELD_REQUEST   : 1;

  -- register edges an access may wait after it starts or after the last reset
  ACCESS_LIMIT   : 26;

  -- register edges of restamp pass and of a wait for a free slot
  RESTAMP_MAX    : 4;
  SLOT_WAIT_MAX  : 4;

  -- core-domain access identifiers in circulation
  ID_COUNT       : 3;

  -- restamp slots after a core reset
  RESTAMP_SLOTS  : 1;

  -- refund queue depth and the wait bound of an offered refund
  QUEUE_DEPTH    : 4;
  REFUND_LIMIT   : 3;
  SEQUENCE_COUNT : 8;

-- ==================================================================
-- Types
-- ==================================================================

type
  access_id_t   : 0..ID_COUNT;
  access_kind_t : enum { LOCAL_READ, CORE_SHORT, CORE_METER };
  reg_state_t   : enum { REG_IDLE, REG_LOCAL, REG_FORWARD, REG_ACK };
  flush_step_t  : enum { FLUSH_CLEAR, FLUSH_WAIT_CORE, FLUSH_REQUEST, FLUSH_RELEASE };
  core_state_t  : enum { CORE_WAIT_LOW, CORE_IDLE, CORE_BUSY, CORE_DONE };
  requester_t   : enum { REQUESTER_IDLE, REQUESTER_WAIT_ACK, REQUESTER_WAIT_RELEASE };

  request_sync_t : record
    level : boolean;
    owner : access_id_t;
  end;

  sequence_t : 0..SEQUENCE_COUNT - 1;
  queue_index_t : 0..QUEUE_DEPTH;

  refund_slot_t : record
    held     : boolean;
    in_range : boolean;
    sequence : sequence_t;
  end;

-- ==================================================================
-- State
-- ==================================================================

var
  -- register domain
  reg_reset        : boolean;
  reg_reset_edges  : 0..1;
  reg_state        : reg_state_t;
  reset_just_ended : boolean;
  flush_step       : flush_step_t;
  forward_request  : boolean;
  forward_id       : access_id_t;
  forward_kind     : access_kind_t;
  flush_request    : boolean;
  reg_ack          : boolean;
  ack_id           : access_id_t;
  ack_aborted      : boolean;
  done_stage1      : boolean;
  done_stage2      : boolean;
  flush_ack_stage1 : boolean;
  flush_ack_stage2 : boolean;
  in_reset_stage1  : boolean;
  in_reset_stage2  : boolean;

  -- requester
  requester        : requester_t;
  reg_req          : boolean;
  request_id       : access_id_t;
  request_kind     : access_kind_t;
  access_wait      : 0..ACCESS_LIMIT;

  -- core domain
  core_reset       : boolean;
  core_reset_edges : 0..1;
  core_state       : core_state_t;
  core_done        : boolean;
  done_id          : access_id_t;
  done_aborted     : boolean;
  flush_ack        : boolean;
  busy_id          : access_id_t;
  restamp_active   : boolean;
  restamp_age      : 0..RESTAMP_MAX;
  slot_wait_age    : 0..SLOT_WAIT_MAX;
  forward_stage1   : request_sync_t;
  forward_stage2   : request_sync_t;
  flush_stage1     : boolean;
  flush_stage2     : boolean;

  -- clocks and crossings
  core_edges       : 0..RATIO_MAX;
  fresh_forward    : boolean;
  fresh_flush      : boolean;
  fresh_done       : boolean;
  fresh_flush_ack  : boolean;
  fresh_in_reset   : boolean;

  -- execution record of each identifier
  executed         : array [0..ID_COUNT - 1] of boolean;

  -- slot and refund links (core clock)
  reset_stage1     : boolean;
  bist             : boolean;
  phase            : 0..3;
  restamp_slots    : 0..RESTAMP_SLOTS;
  slot_start       : boolean;
  descriptor_held  : boolean;
  follower_count   : 0..4;
  follower_reset   : boolean;
  refund_ready     : boolean;
  offer            : refund_slot_t;
  offer_wait       : 0..REFUND_LIMIT;
  accept_next      : sequence_t;
  admit_next       : sequence_t;
  input_slot       : refund_slot_t;
  queue            : array [0..QUEUE_DEPTH - 1] of sequence_t;
  queue_count      : queue_index_t;
  read_slot        : refund_slot_t;
  head_slot        : refund_slot_t;
  probe_sequence   : sequence_t;
  probe_age        : 0..8;
  probe_latency    : 4..7;

-- ==================================================================
-- Register crossing functions
-- ==================================================================

function id_in_use(id : access_id_t) : boolean;
begin
  if forward_stage1.level & forward_stage1.owner = id then return true; end;
  if forward_stage2.level & forward_stage2.owner = id then return true; end;
  if (forward_request | forward_stage1.level | forward_stage2.level) & forward_id = id then
    return true;
  end;
  if core_state = CORE_BUSY & busy_id = id then return true; end;
  if (core_done | done_stage1 | done_stage2) & done_id = id then return true; end;
  if requester != REQUESTER_IDLE & request_id = id then return true; end;
  return false;
end;

function free_id() : access_id_t;
begin
  for i : 0..ID_COUNT - 1 do
    if !id_in_use(i) then return i; end;
  end;
  return ID_COUNT;
end;

-- Values that no later step can read are dropped, so that states differing
-- only in dead registers are merged.
procedure tidy_crossing();
begin
  if !(forward_request | forward_stage1.level | forward_stage2.level) then
    undefine forward_id;
    undefine forward_kind;
  end;
  if !forward_stage1.level then undefine forward_stage1.owner; end;
  if !forward_stage2.level then undefine forward_stage2.owner; end;
  if !(core_done | done_stage1 | done_stage2) then
    undefine done_id;
    undefine done_aborted;
  end;
  if core_state != CORE_BUSY then undefine busy_id; end;
  if !restamp_active then undefine restamp_age; end;
  if core_state != CORE_BUSY then
    undefine slot_wait_age;
  elsif restamp_active then
    slot_wait_age := 0;
  end;
  if !reg_ack then
    undefine ack_id;
    undefine ack_aborted;
  end;
  if requester = REQUESTER_IDLE then
    undefine request_id;
    undefine request_kind;
  end;
  if requester != REQUESTER_WAIT_ACK then undefine access_wait; end;
  for i : 0..ID_COUNT - 1 do
    if !id_in_use(i) then executed[i] := false; end;
  end;
end;

-- ==================================================================
-- Register crossing: core clock edge
-- ==================================================================

ruleset settle_forward : boolean; settle_flush : boolean; finish : boolean do
rule "core edge"
  SUBJECT = 2 & core_edges < RATIO_MAX
  & (settle_forward | fresh_forward) & (settle_flush | fresh_flush)
  & (!finish | (!core_reset & (restamp_active | core_state = CORE_BUSY)))
==>
var
  forward_seen : request_sync_t;
  flush_seen   : boolean;
  old_done     : boolean;
  old_ack      : boolean;
  id           : access_id_t;
begin
  old_done := core_done;
  old_ack := flush_ack;

  -- Synchronizers run through reset. A level that changed since the last edge
  -- may be taken one edge late (metastable first stage).
  forward_seen := forward_stage2;
  flush_seen := flush_stage2;
  forward_stage2 := forward_stage1;
  flush_stage2 := flush_stage1;
  if settle_forward then
    forward_stage1.level := forward_request;
    if forward_request then
      forward_stage1.owner := forward_id;
    else
      undefine forward_stage1.owner;
    end;
  end;
  if settle_flush then
    flush_stage1 := flush_request;
  end;
  fresh_forward := false;
  fresh_flush := false;

  if core_reset then
    core_state := CORE_WAIT_LOW;
    core_done := false;
    flush_ack := false;
    restamp_active := true;
    restamp_age := 0;
    if core_reset_edges = 0 then core_reset_edges := 1; end;
  else
    -- restamp pass, ended at a nondeterministic edge within its bound
    if restamp_active & (finish | restamp_age = RESTAMP_MAX) then
      restamp_active := false;
    end;

    assert !(forward_seen.level & flush_seen) "forward and flush requests seen together";

    switch core_state
    case CORE_WAIT_LOW:
      if forward_seen.level & ABORT_ANSWER = 0 then
        -- request ignored until it is seen low
      elsif forward_seen.level then
        core_done := true;
        done_id := forward_seen.owner;
        done_aborted := true;
        core_state := CORE_DONE;
      else
        core_state := CORE_IDLE;
      end;

    case CORE_IDLE:
      if forward_seen.level then
        assert !flush_ack "request forwarded during a flush";
        id := forward_id;
        assert !executed[id] "access executed twice";
        executed[id] := true;
        if forward_kind = CORE_SHORT then
          core_done := true;
          done_id := id;
          done_aborted := false;
          core_state := CORE_DONE;
        else
          busy_id := id;
          slot_wait_age := 0;
          core_state := CORE_BUSY;
        end;
      elsif flush_seen then
        flush_ack := true;
      else
        flush_ack := false;
      end;

    case CORE_BUSY:
      if !restamp_active & (finish | slot_wait_age = SLOT_WAIT_MAX) then
        core_done := true;
        done_id := busy_id;
        done_aborted := false;
        core_state := CORE_DONE;
      end;

    case CORE_DONE:
      if !forward_seen.level then
        core_done := false;
        core_state := CORE_IDLE;
      end;
    end;
  end;

  if core_done != old_done then fresh_done := true; end;
  if flush_ack != old_ack then fresh_flush_ack := true; end;
  core_edges := core_edges + 1;
  tidy_crossing();
end;
end;

-- ==================================================================
-- Register crossing: register clock edge
-- ==================================================================

ruleset settle_done : boolean; settle_flush_ack : boolean; settle_in_reset : boolean;
        start : 0..3; hold : boolean do
rule "register edge"
  SUBJECT = 2 & core_edges >= RATIO_MIN
  & (settle_done | fresh_done) & (settle_flush_ack | fresh_flush_ack)
  & (settle_in_reset | fresh_in_reset)
  & (start = 0 | (requester = REQUESTER_IDLE & !reg_reset))
  & (!hold | (reg_reset & requester = REQUESTER_WAIT_ACK))
==>
var
  done_seen      : boolean;
  flush_ack_seen : boolean;
  in_reset_seen  : boolean;
  old_req        : boolean;
  old_ack        : boolean;
  old_forward    : boolean;
  old_flush      : boolean;
  old_step       : flush_step_t;
  id             : access_id_t;
begin
  done_seen := done_stage2;
  flush_ack_seen := flush_ack_stage2;
  in_reset_seen := in_reset_stage2;
  done_stage2 := done_stage1;
  flush_ack_stage2 := flush_ack_stage1;
  in_reset_stage2 := in_reset_stage1;
  if settle_done then done_stage1 := core_done; end;
  if settle_flush_ack then flush_ack_stage1 := flush_ack; end;
  if settle_in_reset then in_reset_stage1 := core_reset; end;
  fresh_done := false;
  fresh_flush_ack := false;
  fresh_in_reset := false;

  old_req := reg_req;
  old_ack := reg_ack;
  old_forward := forward_request;
  old_flush := flush_request;
  old_step := flush_step;

  -- wait bounds count register edges
  if restamp_active & restamp_age < RESTAMP_MAX then restamp_age := restamp_age + 1; end;
  if core_state = CORE_BUSY & !restamp_active & slot_wait_age < SLOT_WAIT_MAX then
    slot_wait_age := slot_wait_age + 1;
  end;

  if reg_reset then
    reg_state := REG_IDLE;
    forward_request := false;
    flush_request := false;
    reg_ack := false;
    if FLUSH_RULE = 0 then
      flush_step := FLUSH_CLEAR;
    else
      flush_step := FLUSH_WAIT_CORE;
    end;
    -- the requester drops its request, or holds it through the reset
    if !hold then
      requester := REQUESTER_IDLE;
      reg_req := false;
    end;
    reset_just_ended := true;
    if reg_reset_edges = 0 then reg_reset_edges := 1; end;
  else

    -- requester
    switch requester
    case REQUESTER_IDLE:
      assert !old_ack "acknowledge without a request";
      if start != 0 then
        if start != 1 then
          id := free_id();
          assert id != ID_COUNT "no free access identifier";
        end;
        reg_req := true;
        requester := REQUESTER_WAIT_ACK;
        access_wait := 0;
        if start = 1 then
          request_kind := LOCAL_READ;
          request_id := ID_COUNT;
        else
          if start = 2 then
            request_kind := CORE_SHORT;
          else
            request_kind := CORE_METER;
          end;
          request_id := id;
          executed[id] := false;
        end;
      end;
    case REQUESTER_WAIT_ACK:
      if old_ack then
        assert ack_id = request_id "acknowledge carries another access";
        reg_req := false;
        requester := REQUESTER_WAIT_RELEASE;
      else
        assert access_wait < ACCESS_LIMIT "access not answered within its bound";
        access_wait := access_wait + 1;
      end;
    case REQUESTER_WAIT_RELEASE:
      if !old_ack then
        requester := REQUESTER_IDLE;
      end;
    end;

    -- flush handshake
    if FLUSH_RULE != 0 & in_reset_seen then
      flush_step := FLUSH_WAIT_CORE;
      flush_request := false;
    else
      switch flush_step
      case FLUSH_CLEAR:
        -- a late acknowledge after a short core reset is expected and ignored
      case FLUSH_WAIT_CORE:
        flush_request := true;
        flush_step := FLUSH_REQUEST;
      case FLUSH_REQUEST:
        if flush_ack_seen then
          flush_request := false;
          flush_step := FLUSH_RELEASE;
        end;
      case FLUSH_RELEASE:
        if !flush_ack_seen then
          flush_step := FLUSH_CLEAR;
        end;
      end;
    end;

    -- access state
    switch reg_state
    case REG_IDLE:
      if old_req & !old_ack & reset_just_ended & HELD_REQUEST = 1 then
        -- held through the reset: the access that the reset interrupted
        reg_ack := true;
        ack_id := request_id;
        ack_aborted := true;
        reg_state := REG_ACK;
      elsif old_req & !old_ack & !(FLUSH_RULE = 1 & old_step != FLUSH_CLEAR)
            & !(FLUSH_RULE = 3 & old_step != FLUSH_CLEAR & !in_reset_seen) then
        if request_kind = LOCAL_READ then
          reg_state := REG_LOCAL;
        elsif in_reset_seen then
          reg_ack := true;
          ack_id := request_id;
          ack_aborted := true;
          reg_state := REG_ACK;
        elsif old_step = FLUSH_CLEAR & !done_seen then
          forward_request := true;
          forward_id := request_id;
          forward_kind := request_kind;
          reg_state := REG_FORWARD;
        end;
      end;
    case REG_LOCAL:
      reg_ack := true;
      ack_id := request_id;
      ack_aborted := false;
      reg_state := REG_ACK;
    case REG_FORWARD:
      assert old_step = FLUSH_CLEAR "forward pending during a flush";
      if done_seen then
        -- read data and status are qualified by the completion level
        assert done_id = forward_id "completion handed to another access";
        reg_ack := true;
        ack_id := done_id;
        ack_aborted := done_aborted;
        forward_request := false;
        reg_state := REG_ACK;
      elsif in_reset_seen then
        reg_ack := true;
        ack_id := forward_id;
        ack_aborted := true;
        forward_request := false;
        reg_state := REG_ACK;
      end;
    case REG_ACK:
      if !old_req then
        reg_ack := false;
        reg_state := REG_IDLE;
      end;
    end;
  end;

  if !reg_reset then reset_just_ended := false; end;
  if forward_request != old_forward then fresh_forward := true; end;
  if flush_request != old_flush then fresh_flush := true; end;
  core_edges := 0;
  tidy_crossing();
end;
end;

-- ==================================================================
-- Register crossing: resets of one domain at any moment
-- ==================================================================

rule "core reset asserts"
  SUBJECT = 2 & CORE_RESETS = 1 & !core_reset
==>
begin
  core_reset := true;
  core_reset_edges := 0;
  fresh_in_reset := true;
  if requester = REQUESTER_WAIT_ACK then access_wait := 0; end;
end;

rule "core reset releases"
  SUBJECT = 2 & core_reset & core_reset_edges = 1
==>
begin
  core_reset := false;
  fresh_in_reset := true;
end;

rule "register reset asserts"
  SUBJECT = 2 & !reg_reset
==>
begin
  reg_reset := true;
  reg_reset_edges := 0;
  if requester = REQUESTER_WAIT_ACK then access_wait := 0; end;
end;

rule "register reset releases"
  SUBJECT = 2 & reg_reset & reg_reset_edges = 1
==>
begin
  reg_reset := false;
end;

-- ==================================================================
-- Slot and refund links: functions
-- ==================================================================

function running_after(slots : 0..RESTAMP_SLOTS; in_bist : boolean) : boolean;
begin
  return !in_bist & slots = RESTAMP_SLOTS;
end;

function refund_latency(capture_phase : 0..3) : 4..7;
begin
  return 7 - capture_phase;
end;

procedure clear_slot(var slot : refund_slot_t);
begin
  slot.held := false;
  undefine slot.in_range;
  undefine slot.sequence;
end;

procedure advance(var value : sequence_t);
begin
  if value = SEQUENCE_COUNT - 1 then value := 0; else value := value + 1; end;
end;

-- ==================================================================
-- Slot and refund links: one core cycle
-- ==================================================================

ruleset reset_pin : boolean; valid : boolean; new_refund : 0..2; bist_pin : boolean do
rule "core cycle"
  SUBJECT = 1
  & (bist_pin = bist | (reset_pin & (BIST_RULE = 0 | core_reset)))
  & (new_refund = 0 | !offer.held)
==>
var
  running        : boolean;
  restamp        : boolean;
  held_before    : 0..QUEUE_DEPTH + 1;
  next_phase     : 0..3;
  next_slots     : 0..RESTAMP_SLOTS;
  next_running   : boolean;
  clear_outputs  : boolean;
  captured       : boolean;
  taken          : refund_slot_t;
begin
  running := !core_reset & running_after(restamp_slots, bist);
  restamp := !core_reset & !bist & restamp_slots < RESTAMP_SLOTS;

  -- queue manager offers a refund and holds it until it is taken
  if new_refund != 0 then
    offer.held := true;
    offer.in_range := (new_refund = 1);
    if new_refund = 1 then
      offer.sequence := accept_next;
      advance(accept_next);
    else
      undefine offer.sequence;
    end;
    offer_wait := 0;
  end;

  -- transfers seen by the ports in this cycle
  if valid & slot_start then
    assert phase = 0 "descriptor accepted outside phase 0";
    assert !core_reset "descriptor accepted while the core is in reset";
    assert !bist "descriptor accepted in BIST mode";
  end;
  captured := offer.held & refund_ready;
  if captured then
    assert !core_reset "refund accepted while the core is in reset";
    assert !bist "refund accepted in BIST mode";
  end;

  -- a classifier that sends four cycles after each slot_start
  if !isundefined(follower_count) then
    if follower_count = 4 & !slot_start then
      assert follower_reset "aligned descriptor dropped without a core reset";
    end;
  end;

  -- operation A takes the descriptor of this slot
  if phase = 1 & descriptor_held & !core_reset then
    assert !restamp "descriptor issued into the restamp pass";
    assert running "descriptor issued while the schedule is stopped";
  end;

  -- refund admission by operation B
  if phase = 3 & head_slot.held & !core_reset then
    assert running "refund admitted while the schedule is stopped";
    assert head_slot.sequence = admit_next "refund admitted out of order";
    if !isundefined(probe_age) then
      if probe_sequence = head_slot.sequence then
        assert probe_age = probe_latency "refund admission cycle differs from the schedule";
        undefine probe_age;
        undefine probe_sequence;
        undefine probe_latency;
      end;
    end;
    advance(admit_next);
  end;

  -- ----------------------------------------------------------------
  -- end of cycle: registers take their next values
  -- ----------------------------------------------------------------

  held_before := queue_count;
  if input_slot.held then held_before := held_before + 1; end;

  if core_reset then
    next_phase := 0;
    next_slots := 0;
  else
    next_phase := (phase + 1) % 4;
    next_slots := restamp_slots;
    if phase = 3 & !bist & restamp_slots < RESTAMP_SLOTS then
      next_slots := restamp_slots + 1;
    end;
  end;

  -- probe age and offer wait
  if !isundefined(probe_age) then
    assert probe_age < 8 "refund not admitted within two slots";
    probe_age := probe_age + 1;
  end;
  if offer.held & !captured then
    if running then
      assert offer_wait < REFUND_LIMIT "refund not accepted within its bound";
      offer_wait := offer_wait + 1;
    else
      offer_wait := 0;
    end;
  end;

  taken := offer;
  if captured then
    clear_slot(offer);
    undefine offer_wait;
  end;

  if core_reset then
    descriptor_held := false;
    clear_slot(input_slot);
    clear_slot(read_slot);
    clear_slot(head_slot);
    undefine queue;
    queue_count := 0;
    undefine probe_age;
    undefine probe_sequence;
    undefine probe_latency;
    if offer.held & offer.in_range then
      admit_next := offer.sequence;
    else
      admit_next := accept_next;
    end;
  else
    descriptor_held := valid & slot_start;

    -- head register loads the word read in the slot's phase 1
    if phase = 2 then
      head_slot := read_slot;
      clear_slot(read_slot);
    elsif phase = 3 then
      clear_slot(head_slot);
    end;

    -- one queue read per slot, of an entry written at an earlier edge
    if phase = 1 & queue_count > 0 then
      read_slot.held := true;
      read_slot.in_range := true;
      read_slot.sequence := queue[0];
      for i := 1 to QUEUE_DEPTH - 1 do
        if i < queue_count then queue[i - 1] := queue[i]; end;
      end;
      undefine queue[queue_count - 1];
      queue_count := queue_count - 1;
    end;

    -- range stage writes the queue
    if input_slot.held & input_slot.in_range then
      assert queue_count < QUEUE_DEPTH "refund queue overflow";
      queue[queue_count] := input_slot.sequence;
      queue_count := queue_count + 1;
    end;

    -- input register takes the accepted refund
    clear_slot(input_slot);
    if captured then
      input_slot := taken;
      if taken.in_range & held_before = 0 & isundefined(probe_age) then
        probe_sequence := taken.sequence;
        probe_latency := refund_latency(phase);
        probe_age := 1;
      end;
    end;
  end;

  -- follower classifier
  if slot_start & !core_reset then
    follower_count := 1;
    follower_reset := false;
  elsif !isundefined(follower_count) then
    if follower_count = 4 then
      undefine follower_count;
      undefine follower_reset;
    else
      follower_count := follower_count + 1;
    end;
  end;
  if !isundefined(follower_count) then
    if core_reset | reset_stage1 then follower_reset := true; end;
  end;

  -- reset synchronizer and BIST pin
  clear_outputs := core_reset;
  if EARLY_CLEAR = 1 then clear_outputs := reset_stage1; end;
  core_reset := reset_stage1;
  reset_stage1 := reset_pin;
  bist := bist_pin;

  phase := next_phase;
  restamp_slots := next_slots;
  next_running := running_after(next_slots, bist);

  -- registered outputs from next-state values
  held_before := queue_count;
  if input_slot.held then held_before := held_before + 1; end;
  slot_start := !clear_outputs & next_running & next_phase = 0;
  if READY_RULE = 0 then
    refund_ready := !clear_outputs & next_running & held_before <= QUEUE_DEPTH - 2;
  else
    held_before := queue_count;
    if refund_ready then held_before := held_before + 1; end;
    refund_ready := !clear_outputs & running & held_before <= QUEUE_DEPTH - 1;
  end;
end;
end;

-- ==================================================================
-- Start: both domains in reset
-- ==================================================================

startstate "both resets"
begin
  reg_reset := true;
  reg_reset_edges := 0;
  reg_state := REG_IDLE;
  reset_just_ended := false;
  flush_step := FLUSH_CLEAR;
  forward_request := false;
  undefine forward_id;
  undefine forward_kind;
  flush_request := false;
  reg_ack := false;
  undefine ack_id;
  undefine ack_aborted;
  done_stage1 := false;
  done_stage2 := false;
  flush_ack_stage1 := false;
  flush_ack_stage2 := false;
  in_reset_stage1 := true;
  in_reset_stage2 := true;

  requester := REQUESTER_IDLE;
  reg_req := false;
  undefine request_id;
  undefine request_kind;
  undefine access_wait;

  core_reset := true;
  core_reset_edges := 0;
  core_state := CORE_WAIT_LOW;
  core_done := false;
  undefine done_id;
  undefine done_aborted;
  flush_ack := false;
  undefine busy_id;
  restamp_active := true;
  restamp_age := 0;
  undefine slot_wait_age;
  forward_stage1.level := false;
  undefine forward_stage1.owner;
  forward_stage2.level := false;
  undefine forward_stage2.owner;
  flush_stage1 := false;
  flush_stage2 := false;

  core_edges := 0;
  fresh_forward := false;
  fresh_flush := false;
  fresh_done := false;
  fresh_flush_ack := false;
  fresh_in_reset := false;
  for i : 0..ID_COUNT - 1 do executed[i] := false; end;

  reset_stage1 := true;
  bist := false;
  phase := 0;
  restamp_slots := 0;
  slot_start := false;
  descriptor_held := false;
  undefine follower_count;
  undefine follower_reset;
  refund_ready := false;
  clear_slot(offer);
  undefine offer_wait;
  accept_next := 0;
  admit_next := 0;
  clear_slot(input_slot);
  undefine queue;
  queue_count := 0;
  clear_slot(read_slot);
  clear_slot(head_slot);
  undefine probe_sequence;
  undefine probe_age;
  undefine probe_latency;
end;
