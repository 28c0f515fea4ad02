-- sizes: one bank, one row per context in this bank
const
  CONTEXTS: 2;
  STRIPES: 3;
  QUEUE_DEPTH: 2;
  MAX_COUNT: 4;

-- fixes, switched off one at a time by make mutant
  FIX_FORWARD: true;
  FIX_RECHECK_HIT: true;
  FIX_RECHECK_DRAIN: true;
  FIX_RECHECK_PREVIOUS_HIT: true;
  FIX_RECHECK_PREVIOUS_DRAIN: true;
  FIX_RECHECK_PREVIOUS_TAKE: true;

type
  context_t: 0..CONTEXTS-1;
  row_t: 0..CONTEXTS-1;
  stripe_t: scalarset(STRIPES);
  bit_t: 0..1;
  queue_count_t: 0..QUEUE_DEPTH;
  queue_index_t: 0..QUEUE_DEPTH-1;

  -- read-XOR-write, swap (old row to spill, new beat written as it is), plain write, drain read
  kind_t: enum { RXW, SWAP, WRITE, READOUT };
  ingress_t: enum { NO_BEAT, HIT, MISS };
  drain_t: enum { NO_DRAIN, DRAIN_START, DRAIN_REFILL };

  operation_t: record
    kind: kind_t;
    row: row_t;
    data: bit_t;
    stripe: stripe_t;
    expect: bit_t;
  end;

  stage_t: record
    valid: boolean;
    op: operation_t;
    read_value: bit_t;
    select: boolean;
  end;

var
  -- bank macro, pipeline and queue
  macro: array [row_t] of bit_t;
  queue: array [queue_index_t] of operation_t;
  queue_count: queue_count_t;
  read_stage: stage_t;
  xor_stage: stage_t;
  xor_out: bit_t;

  -- directory and contexts
  owner: array [context_t] of stripe_t;
  count: array [context_t] of 0..MAX_COUNT;
  draining: array [context_t] of boolean;
  last_written: context_t;
  victim: context_t;
  prev_hit: context_t;
  prev_drain: context_t;
  prev_take: context_t;
  prev_refill: boolean;

  -- reference values
  shadow: array [row_t] of bit_t;
  parity: array [stripe_t] of bit_t;

function writes(k: kind_t): boolean;
begin
  return k != READOUT;
end;

function reads(k: kind_t): boolean;
begin
  return k != WRITE;
end;

function eligible(c: context_t): boolean;
begin
  return !isundefined(owner[c]) & count[c] = 0 & !draining[c];
end;

function on_chip(s: stripe_t): boolean;
begin
  return exists c: context_t do !isundefined(owner[c]) & owner[c] = s end;
end;

procedure clear_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.op;
  undefine stage.read_value;
  undefine stage.select;
end;

procedure enqueue(k: kind_t; r: row_t; d: bit_t; s: stripe_t; e: bit_t);
begin
  assert queue_count < QUEUE_DEPTH "bank queue overflow";
  queue[queue_count].kind := k;
  queue[queue_count].row := r;
  queue[queue_count].data := d;
  queue[queue_count].stripe := s;
  queue[queue_count].expect := e;
  queue_count := queue_count + 1;
end;

-- take a context for stripe s, writing beat d as the first access to its row
procedure take(c: context_t; s: stripe_t; d: bit_t);
begin
  if draining[c] then
    error "context taken while draining";
  end;
  if isundefined(owner[c]) then
    enqueue(WRITE, c, d, s, 0);
  else
    if count[c] != 0 then
      error "context taken with an accumulation in flight";
    end;
    enqueue(SWAP, c, d, s, parity[owner[c]]);
  end;
  owner[c] := s;
  parity[s] := d;
  count[c] := count[c] + 1;
  last_written := c;
end;

-- free context first, otherwise the pre-chosen victim after the recheck
procedure take_choice(hit: context_t; drain: context_t; var choice: context_t);
begin
  undefine choice;
  for c: context_t do
    if isundefined(choice) & isundefined(owner[c]) & !draining[c] then
      choice := c;
    end;
  end;
  if !isundefined(choice) | isundefined(victim) then
    return;
  end;

  -- recheck, a hit or drain start wins and the take waits
  if FIX_RECHECK_HIT & !isundefined(hit) & hit = victim then
    return;
  end;
  if FIX_RECHECK_DRAIN & !isundefined(drain) & drain = victim then
    return;
  end;
  if FIX_RECHECK_PREVIOUS_HIT & !isundefined(prev_hit) & prev_hit = victim then
    return;
  end;
  if FIX_RECHECK_PREVIOUS_DRAIN & !isundefined(prev_drain) & prev_drain = victim then
    return;
  end;

  -- the victim register was computed before the previous cycle's take landed in the tables
  if FIX_RECHECK_PREVIOUS_TAKE & !isundefined(prev_take) & prev_take = victim then
    return;
  end;
  choice := victim;
end;

procedure register(var target: context_t; value: context_t);
begin
  if isundefined(value) then
    undefine target;
  else
    target := value;
  end;
end;

startstate
begin
  for r: row_t do
    macro[r] := 0;
    undefine shadow[r];
  end;
  undefine queue;
  queue_count := 0;
  clear_stage(read_stage);
  clear_stage(xor_stage);
  undefine xor_out;
  for c: context_t do
    undefine owner[c];
    count[c] := 0;
    draining[c] := false;
  end;
  undefine last_written;
  undefine victim;
  undefine prev_hit;
  undefine prev_drain;
  undefine prev_take;
  prev_refill := false;
  undefine parity;
end;

-- one clock cycle
-- the ingress decision, the drain unit and the bank scheduler each act once
ruleset ingress: ingress_t; hit_context: context_t; new_stripe: stripe_t; data: bit_t;
        drain: drain_t; drain_context: context_t; refill_stripe: stripe_t; issue: boolean do
  rule "cycle"
    (ingress = HIT -> (!isundefined(owner[hit_context]) & !draining[hit_context]))
    & (ingress = MISS -> !on_chip(new_stripe))
    & (drain = DRAIN_START
       -> (!isundefined(owner[drain_context]) & count[drain_context] = 0
           & !draining[drain_context] & !(ingress = HIT & hit_context = drain_context)
           & !exists c: context_t do draining[c] end))
    & (drain = DRAIN_REFILL
       -> (!on_chip(refill_stripe) & !(ingress = MISS & new_stripe = refill_stripe) & !prev_refill))
    & (ingress = NO_BEAT -> (hit_context = 0 & data = 0))
    & (ingress = MISS -> hit_context = 0)
    & (drain != DRAIN_START -> drain_context = 0)
    & (ingress != NO_BEAT -> queue_count < QUEUE_DEPTH)
    & (drain != NO_DRAIN -> queue_count < QUEUE_DEPTH)
    & ((ingress != NO_BEAT & drain != NO_DRAIN) -> queue_count = 0)
  ==>
  var now_hit: context_t;
      now_drain: context_t;
      now_take: context_t;
      chosen: context_t;
      next_victim: context_t;
      result: bit_t;
      xor_in: bit_t;
      landed: boolean;
      written_row: row_t;
  begin
    undefine now_hit;
    undefine now_drain;
    undefine now_take;
    undefine chosen;
    undefine next_victim;
    undefine written_row;

    -- victim for the next cycle, from this cycle's registered state
    for c: context_t do
      if eligible(c) & (isundefined(last_written) | c != last_written) then
        next_victim := c;
      end;
    end;
    if isundefined(next_victim) & !isundefined(last_written) & eligible(last_written) then
      next_victim := last_written;
    end;

    -- xor stage
    landed := false;
    if xor_stage.valid then
      switch xor_stage.op.kind
      case RXW:
        if xor_stage.select & FIX_FORWARD then
          xor_in := xor_out;
        else
          xor_in := xor_stage.read_value;
        end;
        if xor_in != xor_stage.op.expect then
          error "XOR input is not the row's latest value";
        end;
        result := xor_in ^ xor_stage.op.data;
      case SWAP:
        if xor_stage.read_value != xor_stage.op.expect then
          error "spilled row differs from the victim's parity";
        end;
        result := xor_stage.op.data;
      case WRITE:
        result := xor_stage.op.data;
      case READOUT:
        if xor_stage.read_value != xor_stage.op.expect then
          error "drained row differs from the stripe's parity";
        end;
      end;
    end;

    -- drain unit and ingress decision
    if drain = DRAIN_START then
      draining[drain_context] := true;
      now_drain := drain_context;
      enqueue(READOUT, drain_context, 0, owner[drain_context], parity[owner[drain_context]]);
    end;
    if ingress = HIT then
      now_hit := hit_context;
      parity[owner[hit_context]] := parity[owner[hit_context]] ^ data;
      enqueue(RXW, hit_context, data, owner[hit_context], 0);
      count[hit_context] := count[hit_context] + 1;
      last_written := hit_context;
    end;

    -- a drain refill takes its context ahead of a miss, which then waits
    if drain = DRAIN_REFILL then
      take_choice(now_hit, now_drain, chosen);
      if !isundefined(chosen) then
        take(chosen, refill_stripe, 0);
        now_take := chosen;
      end;
    elsif ingress = MISS then
      take_choice(now_hit, now_drain, chosen);
      if !isundefined(chosen) then
        take(chosen, new_stripe, data);
        now_take := chosen;
      end;
    end;

    -- write edge: the xor stage writes and loads the XOR output register
    if xor_stage.valid & writes(xor_stage.op.kind) then
      macro[xor_stage.op.row] := result;
      xor_out := result;
      written_row := xor_stage.op.row;
      count[xor_stage.op.row] := count[xor_stage.op.row] - 1;
      landed := true;
    end;
    if xor_stage.valid & xor_stage.op.kind = READOUT then
      undefine owner[xor_stage.op.row];
      undefine shadow[xor_stage.op.row];
      draining[xor_stage.op.row] := false;
    end;

    -- read stage moves on, with the forward select from the registered rows
    if read_stage.valid then
      xor_stage.valid := true;
      xor_stage.op := read_stage.op;
      if isundefined(read_stage.read_value) then
        undefine xor_stage.read_value;
      else
        xor_stage.read_value := read_stage.read_value;
      end;
      xor_stage.select := landed & read_stage.op.row = written_row;
    else
      clear_stage(xor_stage);
    end;
    clear_stage(read_stage);

    -- bank scheduler: one access per edge, so a read waits while the xor stage writes
    if issue & queue_count > 0 & !(reads(queue[0].kind) & landed) then
      read_stage.valid := true;
      read_stage.op := queue[0];
      if isundefined(owner[read_stage.op.row]) | owner[read_stage.op.row] != read_stage.op.stripe then
        error "bank access for a stripe that does not own the row";
      end;
      if read_stage.op.kind = RXW then
        read_stage.op.expect := shadow[read_stage.op.row];
      end;
      if reads(read_stage.op.kind) then
        read_stage.read_value := macro[read_stage.op.row];
      end;
      read_stage.select := false;
      switch read_stage.op.kind
      case RXW:
        shadow[read_stage.op.row] := shadow[read_stage.op.row] ^ read_stage.op.data;
      case SWAP, WRITE:
        shadow[read_stage.op.row] := read_stage.op.data;
      end;
      for i: queue_index_t do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    end;

    -- registered directory state
    register(victim, next_victim);
    register(prev_hit, now_hit);
    register(prev_drain, now_drain);
    register(prev_take, now_take);
    prev_refill := drain = DRAIN_REFILL & !isundefined(now_take);
    for s: stripe_t do
      if !on_chip(s) then
        undefine parity[s];
      end;
    end;
    if exists c: context_t do isundefined(owner[c]) end then
      undefine last_written;
    end;
    if !xor_stage.valid | !xor_stage.select then
      undefine xor_out;
    end;
  end;
end;

invariant "row matches its shadow when no write is pending"
  forall r: row_t do
    ((!read_stage.valid | read_stage.op.row != r | !writes(read_stage.op.kind))
     & (!xor_stage.valid | xor_stage.op.row != r | !writes(xor_stage.op.kind))
     & !exists i: queue_index_t do i < queue_count & queue[i].row = r end)
    -> (isundefined(owner[r]) | macro[r] = shadow[r])
  end;
