-- sizes
const
  STRIPES: 4;
  ENTRIES: 3;
  CONTEXTS: 2;
  CHUNKS: 2;
  BEATS: 2;
  MAX_ABANDON: 1;
  MAX_RESETS: 1;
  EARLY_LAST: true;

-- a row holds one bit per accepted chunk, so parity is the set of chunks XORed into it
  STALE: 256;
  VALUES: 512;
  FULL_BITMAP: 3;

-- fixes, switched off one at a time by make mutant
  FIX_FRONTIER: true;
  FIX_CLOSE_COUNT: true;
  FIX_DRAIN_LEAVES_VICTIM: true;
  FIX_VICTIM_REFILL: true;
  FIX_ZERO_FILL: true;
  FIX_ENTRY_WAIT: true;
  FIX_ABORT: true;
  FIX_ABORT_SKIP: true;
  FIX_SWAP_TOKEN: true;
  FIX_AR_ORDER: true;
  FIX_DRAIN_PRIORITY: true;
  FIX_IN_BURST: true;
  FIX_SEQ_RELOAD: true;

type
  stripe_t: 0..STRIPES-1;
  entry_t: scalarset(ENTRIES);
  context_t: scalarset(CONTEXTS);
  chunk_t: 0..CHUNKS-1;
  beat_t: 0..BEATS-1;
  frontier_t: 0..BEATS;
  value_t: 0..VALUES-1;
  bitmap_t: 0..FULL_BITMAP;
  queue_count_t: 0..CONTEXTS;
  queue_index_t: 0..CONTEXTS-1;

  phase_t: enum { UNOPENED, OPEN, DRAINED, LOST };
  dram_t: enum { NO_COPY, SPILLING, SPILLED };
  refill_t: enum { NO_REFILL, REFILL_WAIT, REFILL_READ };
  burst_phase_t: enum { IDLE, DECIDE, ACCESS };
  core_t: enum { RUNNING, RESETTING, RELOADING };

  stripe_state_t: record
    phase: phase_t;
    accepted: bitmap_t;
    abandoned: boolean;
    aborted: boolean;
    poisoned: boolean;
    closed: boolean;
    entry: entry_t;
    context: context_t;
    dram: dram_t;
    refill: refill_t;
  end;

  context_state_t: record
    owner: stripe_t;
    victim: stripe_t;
    frontier: frontier_t;
    inflight: 0..1;
    draining: boolean;
    drain_beat: beat_t;
    row: array [beat_t] of value_t;
  end;

  burst_t: record
    phase: burst_phase_t;
    stripe: stripe_t;
    chunk: chunk_t;
    beat: beat_t;
    zero_fill: boolean;
  end;

var
  stripe: array [stripe_t] of stripe_state_t;
  context: array [context_t] of context_state_t;
  slot: array [entry_t] of array [beat_t] of value_t;
  burst: burst_t;
  drain_next: 0..STRIPES;

  -- contexts with a victim, in the order they were taken; the head holds the swap token
  swap_queue: array [queue_index_t] of context_t;
  swap_count: queue_count_t;

  -- refills waiting for AR, in the order their contexts were taken
  ar_queue: array [queue_index_t] of stripe_t;
  ar_count: queue_count_t;

  -- one AXI ID per direction, so R returns in AR order and W follows AW order
  r_queue: array [queue_index_t] of stripe_t;
  r_count: queue_count_t;
  r_beat: beat_t;
  aw_queue: array [queue_index_t] of entry_t;
  aw_count: queue_count_t;
  w_beat: beat_t;
  b_owed: array [entry_t] of boolean;

  core: core_t;
  host_discard: boolean;
  abandon_count: 0..MAX_ABANDON;
  reset_count: 0..MAX_RESETS;

-- functions
function chunk_bit(s: stripe_t; k: chunk_t): value_t;
begin
  return 1 << (s * CHUNKS + k);
end;

function has_bit(map: bitmap_t; k: chunk_t): boolean;
begin
  return (map >> k) % 2 = 1;
end;

function expected(s: stripe_t): value_t;
begin
  return stripe[s].accepted << (s * CHUNKS);
end;

function open_count(): 0..STRIPES;
var n: 0..STRIPES;
begin
  n := 0;
  for s: stripe_t do
    if stripe[s].phase = OPEN then
      n := n + 1;
    end;
  end;
  return n;
end;

function entry_used(e: entry_t): boolean;
begin
  return exists s: stripe_t do
    stripe[s].phase = OPEN & stripe[s].entry = e
  end;
end;

function free_context_exists(): boolean;
begin
  return exists c: context_t do isundefined(context[c].owner) end;
end;

-- victim choice
-- lru order is left free here, any eligible context may be the pre-chosen victim
function eligible(c: context_t): boolean;
var s: stripe_t;
begin
  if isundefined(context[c].owner) then
    return false;
  end;
  s := context[c].owner;
  if context[c].inflight != 0 then
    return false;
  end;
  if stripe[s].refill != NO_REFILL & FIX_VICTIM_REFILL then
    return false;
  end;
  if context[c].draining & FIX_DRAIN_LEAVES_VICTIM then
    return false;
  end;
  assert context[c].frontier = BEATS "victim candidate has rows past its frontier";
  return true;
end;

function can_take(): boolean;
begin
  return free_context_exists() | exists c: context_t do eligible(c) end;
end;

function drain_refill_due(): boolean;
var s: stripe_t;
begin
  if drain_next = STRIPES then
    return false;
  end;
  s := drain_next;
  return stripe[s].phase = OPEN & stripe[s].closed
       & isundefined(stripe[s].context) & stripe[s].refill = NO_REFILL;
end;

-- queues
procedure swap_push(c: context_t);
begin
  swap_queue[swap_count] := c;
  swap_count := swap_count + 1;
end;

procedure swap_remove(c: context_t);
var j: queue_count_t;
begin
  j := 0;
  for i: queue_index_t do
    if i < swap_count & swap_queue[i] != c then
      swap_queue[j] := swap_queue[i];
      j := j + 1;
    end;
  end;
  for i: queue_index_t do
    if i >= j then
      undefine swap_queue[i];
    end;
  end;
  swap_count := j;
end;

procedure ar_remove(s: stripe_t);
var j: queue_count_t;
begin
  j := 0;
  for i: queue_index_t do
    if i < ar_count & ar_queue[i] != s then
      ar_queue[j] := ar_queue[i];
      j := j + 1;
    end;
  end;
  for i: queue_index_t do
    if i >= j then
      undefine ar_queue[i];
    end;
  end;
  ar_count := j;
end;

procedure r_pop();
begin
  for i: queue_index_t do
    if i + 1 < r_count then
      r_queue[i] := r_queue[i + 1];
    end;
  end;
  r_count := r_count - 1;
  undefine r_queue[r_count];
  r_beat := 0;
end;

procedure aw_pop();
begin
  for i: queue_index_t do
    if i + 1 < aw_count then
      aw_queue[i] := aw_queue[i + 1];
    end;
  end;
  aw_count := aw_count - 1;
  undefine aw_queue[aw_count];
  w_beat := 0;
end;

-- spill path
procedure push_w(v: stripe_t; b: beat_t; value: value_t);
var e: entry_t;
begin
  e := stripe[v].entry;
  if aw_count = 0 then
    error "W beat with no open AW burst";
  end;
  if aw_queue[0] != e | w_beat != b then
    error "W beats out of order or interleaved";
  end;
  for i: queue_index_t do
    if i < r_count & r_queue[i] = v then
      error "slot written while a read of it is owed";
    end;
  end;
  slot[e][b] := value;
  if b = BEATS - 1 then
    aw_pop();
    b_owed[e] := true;
  else
    w_beat := w_beat + 1;
  end;
end;

-- context take, on a miss or a drain refill
procedure take_context(s: stripe_t; c: context_t);
var v: stripe_t;
begin
  if context[c].draining then
    error "context evicted while draining";
  end;
  if !isundefined(context[c].owner) then
    v := context[c].owner;
    context[c].victim := v;
    undefine stripe[v].context;
    stripe[v].dram := SPILLING;
    aw_queue[aw_count] := stripe[v].entry;
    aw_count := aw_count + 1;
    swap_push(c);
  end;
  context[c].owner := s;
  context[c].frontier := 0;
  context[c].inflight := 0;
  context[c].draining := false;
  undefine context[c].drain_beat;
  stripe[s].context := c;
  if stripe[s].dram != NO_COPY then
    stripe[s].refill := REFILL_WAIT;
    ar_queue[ar_count] := s;
    ar_count := ar_count + 1;
  end;
end;

-- frontier rule
function may_access(c: context_t; b: beat_t; from_refill: boolean): boolean;
begin
  if from_refill & !FIX_FRONTIER then
    return true;
  end;
  if b < context[c].frontier then
    return true;
  end;
  if b > context[c].frontier then
    return false;
  end;
  if isundefined(context[c].victim) | !FIX_SWAP_TOKEN then
    return true;
  end;
  return swap_queue[0] = c;
end;

procedure access(c: context_t; b: beat_t; value: value_t; from_refill: boolean);
begin
  if b < context[c].frontier | (from_refill & !FIX_FRONTIER) then
    context[c].row[b] := context[c].row[b] ^ value;
    return;
  end;
  if !isundefined(context[c].victim) then
    push_w(context[c].victim, b, context[c].row[b]);
  end;
  context[c].row[b] := value;
  context[c].frontier := context[c].frontier + 1;
  if context[c].frontier = BEATS & !isundefined(context[c].victim) then
    undefine context[c].victim;
    swap_remove(c);
  end;
end;

-- close rule
procedure try_close(s: stripe_t);
var c: context_t;
begin
  if stripe[s].phase != OPEN | stripe[s].closed then
    return;
  end;
  if stripe[s].accepted != FULL_BITMAP then
    return;
  end;
  if stripe[s].refill != NO_REFILL then
    return;
  end;
  if !isundefined(stripe[s].context) & FIX_CLOSE_COUNT then
    c := stripe[s].context;
    if context[c].inflight != 0 then
      return;
    end;
  end;
  stripe[s].closed := true;
end;

procedure free_context(c: context_t);
begin
  undefine context[c].owner;
  undefine context[c].victim;
  undefine context[c].frontier;
  undefine context[c].inflight;
  context[c].draining := false;
  undefine context[c].drain_beat;
  for b: beat_t do
    context[c].row[b] := STALE;
  end;
end;

procedure release_stripe(s: stripe_t; final: phase_t);
begin
  if stripe[s].phase = OPEN then
    for b: beat_t do
      slot[stripe[s].entry][b] := STALE;
    end;
  end;
  stripe[s].phase := final;
  stripe[s].accepted := 0;
  stripe[s].closed := false;
  stripe[s].abandoned := false;
  stripe[s].aborted := false;
  stripe[s].poisoned := false;
  undefine stripe[s].entry;
  undefine stripe[s].context;
  stripe[s].dram := NO_COPY;
  stripe[s].refill := NO_REFILL;
end;

procedure burst_end();
begin
  burst.phase := IDLE;
  undefine burst.stripe;
  undefine burst.chunk;
  undefine burst.beat;
  undefine burst.zero_fill;
end;

procedure initialise();
begin
  for s: stripe_t do
    stripe[s].phase := UNOPENED;
    stripe[s].accepted := 0;
    stripe[s].abandoned := false;
    stripe[s].aborted := false;
    stripe[s].poisoned := false;
    stripe[s].closed := false;
    undefine stripe[s].entry;
    undefine stripe[s].context;
    stripe[s].dram := NO_COPY;
    stripe[s].refill := NO_REFILL;
  end;
  for c: context_t do
    free_context(c);
  end;
  for e: entry_t do
    for b: beat_t do
      slot[e][b] := STALE;
    end;
    b_owed[e] := false;
  end;
  undefine swap_queue;
  swap_count := 0;
  undefine ar_queue;
  ar_count := 0;
  undefine r_queue;
  r_count := 0;
  r_beat := 0;
  undefine aw_queue;
  aw_count := 0;
  w_beat := 0;
  burst_end();
  drain_next := 0;
  core := RUNNING;
  host_discard := false;
  abandon_count := 0;
  reset_count := 0;
end;

startstate
begin
  initialise();
end;

-- host: burst header
-- the write path opens the stripes of a stream in sequence order, and a new one only when an entry is free
ruleset s: stripe_t; k: chunk_t do
  rule "ingress header"
    core = RUNNING & burst.phase = IDLE & !host_discard
    & stripe[s].phase != DRAINED & stripe[s].phase != LOST
    & !stripe[s].abandoned & !has_bit(stripe[s].accepted, k)
    & (stripe[s].phase = OPEN
       | ((s = 0 | stripe[s - 1].phase != UNOPENED)
          & (open_count() < ENTRIES | !FIX_ENTRY_WAIT)))
  ==>
  begin
    burst.phase := DECIDE;
    burst.stripe := s;
    burst.chunk := k;
    burst.beat := 0;
    burst.zero_fill := false;
  end;
end;

-- decision stage: hit, or miss taking a free context or the pre-chosen victim
ruleset c: context_t; e: entry_t do
  rule "ingress decision"
    core = RUNNING & burst.phase = DECIDE
  ==>
  var s: stripe_t;
  begin
    s := burst.stripe;

    if stripe[s].phase = UNOPENED & (entry_used(e) | b_owed[e]) then
      return;
    end;

    if isundefined(stripe[s].context) then
      if FIX_DRAIN_PRIORITY & drain_refill_due() then
        return;
      end;
      if !isundefined(context[c].owner) & (free_context_exists() | !eligible(c)) then
        return;
      end;
      if stripe[s].phase = UNOPENED then
        stripe[s].phase := OPEN;
        stripe[s].entry := e;
      end;
      take_context(s, c);
    elsif stripe[s].context != c then
      return;
    end;

    stripe[s].accepted := stripe[s].accepted + (1 << burst.chunk);
    context[c].inflight := 1;
    burst.phase := ACCESS;
  end;
end;

-- ingress beats, with an optional early ing_last
ruleset early: boolean do
  rule "ingress beat"
    core = RUNNING & burst.phase = ACCESS
    & (!early | (EARLY_LAST & burst.beat < BEATS - 1 & !burst.zero_fill))
  ==>
  var s: stripe_t;
      c: context_t;
      b: beat_t;
      value: value_t;
  begin
    s := burst.stripe;
    b := burst.beat;
    if isundefined(stripe[s].context) then
      error "ingress beat for a stripe that lost its context";
    end;
    c := stripe[s].context;
    if context[c].draining then
      error "ingress beat into a draining context";
    end;
    if !may_access(c, b, false) then
      return;
    end;

    if burst.zero_fill then
      value := 0;
    else
      value := chunk_bit(s, burst.chunk);
    end;
    access(c, b, value, false);

    if early then
      stripe[s].poisoned := true;
      burst.zero_fill := true;
      if !FIX_ZERO_FILL then
        context[c].inflight := 0;
        burst_end();
        try_close(s);
        return;
      end;
    end;

    if b = BEATS - 1 then
      context[c].inflight := 0;
      burst_end();
      try_close(s);
    else
      burst.beat := b + 1;
    end;
  end;
end;

-- the write path gives up on a stripe between bursts, and software aborts its entry
ruleset s: stripe_t do
  rule "host abandons stripe"
    core = RUNNING & stripe[s].phase = OPEN & !stripe[s].abandoned
    & stripe[s].accepted != FULL_BITMAP & abandon_count < MAX_ABANDON
    & burst.phase = IDLE
  ==>
  begin
    stripe[s].abandoned := true;
    abandon_count := abandon_count + 1;
  end;

  rule "ring abort"
    FIX_ABORT & core = RUNNING & stripe[s].phase = OPEN
    & stripe[s].abandoned & !stripe[s].aborted
    & (isundefined(stripe[s].context) | !context[stripe[s].context].draining)
  ==>
  begin
    stripe[s].aborted := true;
    stripe[s].poisoned := true;
  end;

  -- the aborted stripe drains out of turn once everything of its entry has landed
  rule "abort drain"
    core = RUNNING & stripe[s].phase = OPEN & stripe[s].aborted
    & stripe[s].refill = NO_REFILL & stripe[s].dram != SPILLING
    & (isundefined(stripe[s].context) | context[stripe[s].context].inflight = 0)
  ==>
  begin
    if !isundefined(stripe[s].context) then
      assert context[stripe[s].context].frontier = BEATS "aborted context still swapping";
      free_context(stripe[s].context);
    end;
    release_stripe(s, DRAINED);
    if drain_next = s then
      drain_next := drain_next + 1;
    end;
  end;
end;

-- software moves the stream past a stripe that was aborted before it was due
rule "ring skips aborted sequence"
  FIX_ABORT_SKIP & core = RUNNING & drain_next < STRIPES
  & stripe[drain_next].phase = DRAINED
==>
begin
  drain_next := drain_next + 1;
end;

-- AXI B
ruleset e: entry_t do
  rule "axi b"
    b_owed[e]
  ==>
  var found: boolean;
  begin
    b_owed[e] := false;
    if core = RESETTING then
      return;
    end;
    found := false;
    for s: stripe_t do
      if stripe[s].phase = OPEN & stripe[s].entry = e then
        if stripe[s].dram != SPILLING then
          error "B response for an entry that is not spilling";
        end;
        stripe[s].dram := SPILLED;
        found := true;
      end;
    end;
    if !found then
      error "B response for a free entry";
    end;
  end;
end;

-- AXI AR, once the slot's spill has its B
-- a refill may pass earlier ones, but never a drain refill taken before it (a closed stripe in the queue)
ruleset i: queue_index_t do
  rule "axi ar"
    core = RUNNING & i < ar_count
    & (!FIX_AR_ORDER | forall j: queue_index_t do j < i -> !stripe[ar_queue[j]].closed end)
    & stripe[ar_queue[i]].dram = SPILLED
  ==>
  var s: stripe_t;
  begin
    s := ar_queue[i];
    ar_remove(s);
    r_queue[r_count] := s;
    r_count := r_count + 1;
    stripe[s].refill := REFILL_READ;
  end;
end;

-- AXI R, merged through the frontier
rule "axi r"
  r_count > 0
==>
var s: stripe_t;
    c: context_t;
    b: beat_t;
begin
  if core = RESETTING then
    if r_beat = BEATS - 1 then
      r_pop();
    else
      r_beat := r_beat + 1;
    end;
    return;
  end;

  s := r_queue[0];
  b := r_beat;
  if stripe[s].refill != REFILL_READ | isundefined(stripe[s].context) then
    error "R beat for a stripe with no refill in progress";
  end;
  c := stripe[s].context;
  if !may_access(c, b, true) then
    return;
  end;
  access(c, b, slot[stripe[s].entry][b], true);

  if b = BEATS - 1 then
    r_pop();
    stripe[s].refill := NO_REFILL;
    stripe[s].dram := NO_COPY;
    for k: beat_t do
      slot[stripe[s].entry][k] := STALE;
    end;
    try_close(s);
  else
    r_beat := b + 1;
  end;
end;

-- drain refill takes a context ahead of new stripes
ruleset c: context_t do
  rule "drain refill"
    core = RUNNING & drain_refill_due()
    & (isundefined(context[c].owner) | (!free_context_exists() & eligible(c)))
  ==>
  begin
    take_context(drain_next, c);
  end;
end;

-- drain in sequence order
rule "drain start"
  core = RUNNING & drain_next < STRIPES
  & stripe[drain_next].phase = OPEN & stripe[drain_next].closed
  & !isundefined(stripe[drain_next].context)
  & stripe[drain_next].refill = NO_REFILL
==>
var c: context_t;
begin
  c := stripe[drain_next].context;
  if context[c].draining then
    return;
  end;
  if FIX_CLOSE_COUNT & context[c].inflight != 0 then
    return;
  end;
  for t: stripe_t do
    if t < drain_next & (stripe[t].phase = OPEN | stripe[t].phase = UNOPENED) then
      error "drain overtakes an earlier sequence number";
    end;
  end;
  context[c].draining := true;
  context[c].drain_beat := 0;
end;

ruleset c: context_t do
  rule "drain beat"
    core = RUNNING & !isundefined(context[c].owner) & context[c].draining
  ==>
  var s: stripe_t;
      b: beat_t;
  begin
    s := context[c].owner;
    b := context[c].drain_beat;
    if !stripe[s].poisoned & context[c].row[b] != expected(s) then
      error "drained parity differs from the XOR of accepted chunks";
    end;
    if b = BEATS - 1 then
      if stripe[s].dram != NO_COPY then
        error "drain ends while the stripe has a DRAM copy";
      end;
      free_context(c);
      release_stripe(s, DRAINED);
      drain_next := drain_next + 1;
    else
      context[c].drain_beat := b + 1;
    end;
  end;
end;

-- core reset alone: open stripes are dropped, AXI owed transfers are finished and discarded
rule "core reset"
  core = RUNNING & reset_count < MAX_RESETS
==>
begin
  reset_count := reset_count + 1;
  if burst.phase = ACCESS | burst.phase = DECIDE then
    host_discard := true;
  end;
  burst_end();
  for s: stripe_t do
    if stripe[s].phase = OPEN then
      release_stripe(s, LOST);
    end;
  end;
  for c: context_t do
    free_context(c);
  end;

  -- an open W burst is finished with zero strobes, so every AW still owes a B
  for i: queue_index_t do
    if i < aw_count then
      b_owed[aw_queue[i]] := true;
    end;
  end;
  undefine aw_queue;
  aw_count := 0;
  w_beat := 0;
  undefine swap_queue;
  swap_count := 0;
  undefine ar_queue;
  ar_count := 0;
  drain_next := 0;
  core := RESETTING;
end;

rule "core reset ends"
  core = RESETTING & r_count = 0 & !exists e: entry_t do b_owed[e] end
==>
begin
  core := RELOADING;
end;

-- software loads the next drain sequence before it enables ingress
rule "ring reload and enable"
  core = RELOADING
==>
var first: 0..STRIPES;
begin
  if FIX_SEQ_RELOAD then
    first := STRIPES;
    for s: stripe_t do
      if stripe[s].phase = UNOPENED & first = STRIPES then
        first := s;
      end;
    end;
    drain_next := first;
  end;
  core := RUNNING;
end;

-- the host carries on with the burst that the reset cut
rule "host finishes cut burst"
  core = RUNNING & host_discard
==>
begin
  if !FIX_IN_BURST then
    error "ingress takes a data beat as a header";
  end;
  host_discard := false;
end;

-- the run restarts once every stripe has drained or was lost, so a stuck state is a deadlock
rule "all stripes done"
  core = RUNNING & !host_discard
  & forall s: stripe_t do stripe[s].phase = DRAINED | stripe[s].phase = LOST end
==>
begin
  initialise();
end;

-- ownership
invariant "one context per stripe"
  forall c1: context_t do forall c2: context_t do
    (c1 != c2 & !isundefined(context[c1].owner) & !isundefined(context[c2].owner))
    -> context[c1].owner != context[c2].owner
  end end;

invariant "context and stripe agree"
  forall c: context_t do
    !isundefined(context[c].owner)
    -> (!isundefined(stripe[context[c].owner].context)
        & stripe[context[c].owner].context = c)
  end;

invariant "victim is spilling"
  forall c: context_t do
    !isundefined(context[c].victim)
    -> (stripe[context[c].victim].phase = OPEN
        & stripe[context[c].victim].dram = SPILLING)
  end;

invariant "one victim per stripe"
  forall c1: context_t do forall c2: context_t do
    (c1 != c2 & !isundefined(context[c1].victim) & !isundefined(context[c2].victim))
    -> context[c1].victim != context[c2].victim
  end end;

invariant "one entry per stripe"
  forall s1: stripe_t do forall s2: stripe_t do
    (s1 != s2 & stripe[s1].phase = OPEN & stripe[s2].phase = OPEN)
    -> stripe[s1].entry != stripe[s2].entry
  end end;

invariant "open stripe has its parity somewhere"
  forall s: stripe_t do
    stripe[s].phase = OPEN
    -> (!isundefined(stripe[s].context) | stripe[s].dram != NO_COPY)
  end;

invariant "no refill of a slot that has no copy"
  forall s: stripe_t do
    stripe[s].refill != NO_REFILL -> stripe[s].dram != NO_COPY
  end;
