Goshawk-PCE protocol models
===========================

The partial parity of an open stripe lives in a hot context, in its DRAM slot, or in both while a refill
is pending, and it moves between them through swaps, spills, refills, merges and drains. Two Murphi models
in ``formal/`` check that movement before the RTL is written. ``pce_protocol.m`` follows the parity of each
stripe as messages between the write path, the directory, the contexts, the AXI channels and the drain.
``pce_pipeline.m`` follows one parity bank and the directory decision stage cycle by cycle. Every fix
that the design review made to the plan is a constant in the model that carries it, so that switching
the constant off shows the failure that the fix prevents.

Both models are run by ``make -C formal`` (``make model`` at the top level), which generates each
verifier with rumur at four threads, compiles it with ``gcc -O2 -mcx16`` and fails when a verifier
reports an error. ``make -C formal mutant`` switches each fix off in turn and fails unless every one of
them gives a counterexample. Outputs go to ``build/formal/``.

Protocol model
--------------

One write stream has stripes with sequence numbers 0 to 3. The write path sends the chunks of its open
stripes in any order, may pause between beats, may end a burst early and may give up on one stripe. It
opens the stripes of the stream in sequence order, and a new one only when a directory entry is free.
Every step of the engine is one rule: a burst header, the decision, the bank access of each beat, each
B response, AR and R beat, the take of a drain refill, the start and each beat of a drain, a ring abort,
the drain of an aborted stripe, a core reset, and the reload of the next drain sequence that software
performs before it enables ingress again.

A row holds the set of chunks XORed into it, as one bit per chunk of every stripe. A drained or spilled
row therefore shows a lost, repeated or foreign chunk. A row of a free context holds a marker bit that no
chunk uses, so a read of stale data shows as well.

The decision takes a free context, or else any context that meets the victim rule (no accumulation,
refill, merge or drain in flight). Least-recently-written order is not modelled, so every eligible
context is tried. Each bank access follows the fill frontier, and a context that has a victim swaps only
while it holds the swap token, which passes in the order in which contexts were taken. A swap writes the
old row to W at once, and the model requires that W beats follow AW order and each burst's beat order.
ARs are issued in take order, each after the B of its slot. R beats return in AR order and are accepted
only when the frontier lets them merge, which models a full read staging buffer. A closed stripe that
is due and is in DRAM takes a context ahead of new stripes and is refilled through the frontier.

An abort waits until every accumulation, spill, refill and merge of its entry has landed, and then the
stripe drains out of turn and frees its entry. When the aborted stripe later becomes due, software
writes ``DRAIN_SEQ`` past it. A core reset drops every open stripe, finishes an open W burst with zero
strobes, discards the B responses and R beats still owed, and lets the write path finish a cut burst,
which the ingress discards. Software then loads ``DRAIN_SEQ`` with the first sequence number that was not
opened before the reset.

.. list-table:: Sizes
   :header-rows: 1

   * - parameter
     - ``pce_protocol``
     - ``pce_protocol_four_entries``
     - design
   * - write streams
     - 1
     - 1
     - 32
   * - stripes
     - 4
     - 4
     - unbounded
   * - directory entries and DRAM slots
     - 3
     - 4
     - 32
   * - hot contexts
     - 2
     - 2
     - 2B
   * - chunks per stripe
     - 2
     - 2
     - 31
   * - beats per chunk
     - 2
     - 2
     - 128
   * - abandoned stripes
     - at most 1
     - none
     -
   * - core resets
     - at most 1
     - none
     -
   * - early ``ing_last``
     - on any beat but the last
     - none
     -

These are the smallest sizes at which the requests meet. Two contexts with more than two open stripes
force evictions, three entries for four stripes let the directory fill, two chunks let a stripe receive
a chunk after it was spilled so that its refill meets an ingress burst, and two beats give the frontier
an order to keep. Two contexts that both swap out a victim while both need a refill require four open
stripes, which three entries forbid. The second configuration (``pce_protocol_four_entries``) therefore
gives every stripe an entry and leaves out the reset, the abort and early ``ing_last``, which the first
configuration covers. The Makefile derives it from the same file by setting four constants.

.. list-table:: Checks
   :header-rows: 1

   * - property
     - how it is checked
   * - one owner of each stripe's parity
     - invariants: at most one context holds a stripe and one context holds it as a victim, the
       context and stripe tables agree, a victim is spilling, open stripes hold different entries, an
       open stripe has its parity on chip or in DRAM, and a refill reads only a slot that holds a copy
   * - drained data
     - each drained row equals the XOR of the stripe's accepted chunks, except for a poisoned stripe
   * - spill data and order
     - each W beat belongs to the oldest open AW burst and has the next beat number
   * - unexpected messages
     - a B for an entry that is not spilling or is free, an R beat with no refill in progress, an ingress
       beat for a stripe that lost its context or whose context drains, and an eviction of a draining
       context are errors
   * - drain order
     - a drain that starts while a lower sequence number is open or unopened is an error
   * - deadlock
     - rumur's deadlock detection, with the model restarting once every stripe has drained or was lost
       to the reset

Every rule other than the restart moves a beat, chunk, response or drain forward, so the state graph has
no cycle except through the restart. A state with no way forward is therefore the only way for an open
stripe that has all its chunks to miss its drain, and the deadlock check finds it.

Pipeline model
--------------

``formal/pce_pipeline.m`` has one bank with one row per context (two rows), two contexts, three stripes,
one-bit data and a bank queue of two operations. One rule is one clock cycle, in which the ingress
decision (no beat, a hit, or a miss), the drain unit (nothing, a drain start, or the take of a drain
refill) and the bank scheduler (issue the queue head or hold it) each act once. The operations are
read-XOR-write, swap (old row to the spill path, beat written as it is), plain write and drain read.

.. list-table:: Bank pipeline
   :header-rows: 1

   * - when
     - action
   * - edge n
     - The queue head is issued and the macro samples its address. A plain write samples nothing. A read
       is held at an edge where the XOR stage writes, because the macro has one port.
   * - edge n+1
     - The read data is registered. The forward select is registered at the same edge, set when the
       operation leaving the XOR stage writes the same row, from the two registered row addresses.
   * - cycle n+1
     - The XOR input is the XOR output register when the select is set and the read data register
       otherwise. Swap and drain read data go out from the read data register and are never forwarded.
   * - edge n+2
     - The result is written to the macro and loaded into the XOR output register, and the context's
       count of accumulations in flight decrements.

The directory tables are the owner, count and draining state of each context, the last written context,
and the pre-chosen victim register. The victim register is computed every cycle from the registered
tables (least recently written context with nothing in flight and no drain) and is used the next cycle.
When a take uses it, it is rechecked against hits, drain starts and takes of the same and the previous
cycle, and a hit or drain start wins. A drain refill takes ahead of a miss in the same cycle, and the miss
waits.

The environment may hit any owned context that is not draining in every cycle and may hold the bank
queue in any cycle. This covers more timings than the real stream, in which a bank sees one beat every B
cycles and consecutive beats of a chunk go to different rows. Drain refills do not come in consecutive
cycles.

The model checks that the XOR input of every read-XOR-write equals the row's value in issue order (a
shadow updated at issue), that a swap reads the victim's parity, that a drain reads the stripe's parity,
that every row equals its shadow when no write to it is pending, that every bank access comes from the
row's owner, and that no context is taken while it drains or has an accumulation in flight.

Results
-------

Figures are from ``make -C formal`` with rumur v2025.02.02 at four threads, as printed at the end of
``build/formal/pce_protocol.log``, ``pce_protocol_four_entries.log`` and ``pce_pipeline.log``.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (s)
     - result
   * - ``pce_protocol``
     - 16,381,952
     - 69,758,769
     - 241
     - no error
   * - ``pce_protocol_four_entries``
     - 373,426
     - 1,922,005
     - 7
     - no error
   * - ``pce_pipeline``
     - 24,240
     - 1,850,512
     - 6
     - no error

The run of ``make -C formal`` takes about four and a half minutes including generation and compilation.
``make -C formal mutant`` gave the counterexamples below, each with the first error that the verifier
met and the states explored until then.

.. list-table::
   :header-rows: 1

   * - constant set false
     - fix that is removed
     - first error
     - states
   * - ``FIX_FRONTIER``
     - R1, R2: refill beats obey the fill frontier
     - victim candidate has rows past its frontier
     - MUTANT_FIX_FRONTIER
   * - ``FIX_CLOSE_COUNT``
     - R4: a stripe closes only when its count of accumulations is zero
     - ingress beat into a draining context
     - MUTANT_FIX_CLOSE_COUNT
   * - ``FIX_DRAIN_LEAVES_VICTIM``
     - R3: a draining context leaves the victim choice
     - context evicted while draining
     - MUTANT_FIX_DRAIN_LEAVES_VICTIM
   * - ``FIX_ZERO_FILL``
     - R10: an early ``ing_last`` is followed by zero data up to beat 127
     - victim candidate has rows past its frontier
     - MUTANT_FIX_ZERO_FILL
   * - ``FIX_ENTRY_WAIT``
     - R9: the write path opens a stripe only when an entry is free
     - deadlock
     - MUTANT_FIX_ENTRY_WAIT
   * - ``FIX_ABORT``
     - R9: a ring abort of a named entry
     - deadlock
     - MUTANT_FIX_ABORT
   * - ``FIX_ABORT_SKIP``
     - software writes ``DRAIN_SEQ`` past a stripe aborted before it was due
     - deadlock
     - MUTANT_FIX_ABORT_SKIP
   * - ``FIX_SWAP_TOKEN``
     - S1: one context with a victim swaps at a time
     - W beats out of order or interleaved
     - MUTANT_FIX_SWAP_TOKEN
   * - ``FIX_IN_BURST``
     - S4: the ingress discards the rest of a burst cut by a core reset
     - ingress takes a data beat as a header
     - MUTANT_FIX_IN_BURST
   * - ``FIX_SEQ_RELOAD``
     - S4: software loads ``DRAIN_SEQ`` before it enables ingress
     - deadlock
     - MUTANT_FIX_SEQ_RELOAD
   * - ``FIX_AR_ORDER`` (four entries)
     - S1: ARs are issued in take order
     - deadlock
     - MUTANT_FIX_AR_ORDER
   * - ``FIX_FORWARD`` (pipeline)
     - same-row forwarding
     - XOR input is not the row's latest value
     - MUTANT_FIX_FORWARD
   * - ``FIX_RECHECK`` (pipeline)
     - S2: recheck against hits and drain starts
     - context taken with an accumulation in flight
     - MUTANT_FIX_RECHECK
   * - ``FIX_RECHECK_TAKE`` (pipeline)
     - recheck against takes of the previous cycle
     - context taken with an accumulation in flight
     - MUTANT_FIX_RECHECK_TAKE

``FIX_DRAIN_PRIORITY`` (a due stripe in DRAM takes a context ahead of new stripes) is not in the list,
because switching it off gives no counterexample in either configuration. The write path of the model is
finite, so a drain refill can be delayed by new stripes but not starved. The rule is kept for the latency
bound of a due stripe in DRAM, which only the testbench measures.

Findings and decisions
----------------------

The models found the following, and the decisions taken on them belong in the interface specification.

* The victim recheck must also cover a take in the previous cycle. The pre-chosen victim register is
  computed from the tables of the cycle before, so after a drain refill takes the victim in cycle t, a
  miss in cycle t+1 sees the same victim and evicts a context whose first write is still in flight. A
  recheck against hits and drain starts alone misses this. In the model the recheck covers hits, drain
  starts and takes of both cycles.
* ARs must be issued in the order in which their contexts were taken. A miss whose context comes second
  in the swap order must not have its AR ahead of an earlier drain refill, because its R beats cannot
  merge without the swap token and they block the R channel in front of the refill that would pass the
  token on. This needs four open stripes and shows only in the second configuration.
* A stripe aborted before it is due drains out of turn and leaves a gap in its stream. When the stream
  reaches that sequence number, no entry holds it and the stream stops until software writes
  ``DRAIN_SEQ`` past it. The model's software does so, and the specification must state it as a duty of
  software together with the case of a due stripe that was never opened.
* The write path must open the stripes of one stream in sequence order when the stream can hold all the
  entries. Otherwise a full directory of later sequence numbers waits for an earlier one that cannot get
  an entry, and no abort can help because that stripe has none. The model assumes this rule.
* The swap token can hold a miss's ingress while an earlier drain refill waits for its R data, because
  the drain refill holds the token until its last swap. This is correct but costs up to one DRAM read
  latency of ingress per such meeting, which the spill run's figure includes.
* Under the in-flight rules a context that is eligible as a victim always has its frontier at the last
  beat, so the victim rule needs no term for the frontier. An assertion in the model holds this.
* In the protocol model an eviction of a draining context does not corrupt the drained data, because the
  evicted stripe is refilled and drained again from its first beat. The drain port would repeat beats,
  which the model does not see, so it treats the eviction itself as the error.

What the models leave out
-------------------------

The protocol model leaves out least-recently-written order, more than one stream, sequence number wrap,
rejected chunks, long bursts, AXI error responses, the hazard tracker's capacity of 16, the depth of both
staging buffers, the link reset and the timing of ring accesses. Each bank access is one step, so the
order in which swap reads of one victim leave different banks is not covered by either model. The
pipeline model has one bank, and it leaves out the alternation of merge and ingress operations, the
directory stages before the decision, drain back-pressure and more than two contexts in the victim
choice. The testbench covers these with the bench cases below and the DRAM model's check of every slot.

Bench cases
-----------

Each counterexample is a directed case of the testbench. The sequences are given at full size, with the
model's beat 1 standing for a beat in the middle of a chunk and with every chunk completed to 31 where
the model has two.

``refill_before_swap``
  Fill both contexts of a bank pair with stripes A and B. Stripe C misses and evicts A. A chunk of A then
  misses and takes B's context with B as victim. Pause ``ing_valid`` after beat 9 of that chunk and let
  A's refill data arrive. The refill beats from beat 10 must wait for the frontier. B's slot must receive
  B's parity unchanged, and A must drain the XOR of all its chunks.

``drain_refill_swaps_victim``
  Close sequence n+1 first and have it evicted, then close sequence n. When n has drained, n+1 is in DRAM
  and takes the pre-chosen victim with no ingress. Its refill beats must swap the victim out row by row.
  The victim's slot and the drained chunk of n+1 are checked.

``drain_start_meets_miss``
  With every context owned, make the next stripe to drain the pre-chosen victim and start its drain in the
  same cycle that a miss reaches the decision stage. Repeat with the drain start one cycle before the
  miss. The drain wins, the miss takes another context or waits, and the drained chunk is exact.

``hit_meets_take``
  With every context owned, send a chunk that hits the pre-chosen victim in the cycle before a miss, and
  again in the cycle in which a drain refill takes the victim. The hit wins and no context is evicted with
  an accumulation in flight.

``take_after_take``
  With every context owned and no other candidate, let a drain refill take the pre-chosen victim in cycle
  t and a miss reach the decision stage in cycle t+1. The miss must not take the same context.

``last_chunk_in_flight``
  Send the 31st chunk of a stripe whose refill is still pending, and pause ``ing_valid`` after beat 1 of
  that chunk until the refill has merged. The stripe must not close or drain before the chunk's last
  write has landed.

``short_burst_on_victim``
  Send a chunk with ``ing_last`` on beat 0 into a free context, then evict that context. Repeat with
  ``ing_last`` on beat 49 of a chunk that swaps out a victim. ``ing_ready`` stays low while the rest is
  swapped with zero data, the victim's slot is whole, and the short stripe drains with ``drn_err``.

``directory_full``
  With every entry in use, hold a burst that would open a new stripe while the oldest open stripe of its
  stream still needs its last chunk. A write path that follows ``STATUS`` sends that last chunk first, and
  the stream drains. The same sequence with the held burst sent first must show ``STATUS[8]`` and stop, as
  specified.

``abort_not_due``
  Leave stripe n of a stream with one chunk and close n+1 and n+2. Abort n+1 through ``ABORT`` while n is
  due. n+1 drains at once with ``drn_err``. Abort n, which drains with ``drn_err`` and moves ``DRAIN_SEQ``
  to n+1. Software then writes ``DRAIN_SEQ`` to n+2, and n+2 drains.

``two_victims``
  Close sequence n, have it evicted, and make it due while both contexts hold B and C. Hold the DRAM
  model's R data. The drain refill of n takes B's context with B as victim, and then a chunk of B misses
  and takes C's context with C as victim. B's ingress swaps must wait until the refill of n has swapped
  out all of B's rows. Every W burst must carry one slot in beat order, with bank back-pressure from
  merges in the other banks.

``refill_ar_order``
  With four stripes open and both contexts holding victims that were taken by a drain refill of n and then
  by a miss of m, return the B responses of both slots in the same cycle. The AR of n must be issued
  before the AR of m, and both stripes drain with exact data.

``core_reset_mid_burst``
  Reset the core alone at beat 60 of a chunk while a spill is open, and let the host carry on to
  ``ing_last``. Those beats are dropped, the owed B responses are discarded, software loads ``DRAIN_SEQ``
  with the next sequence number and enables ingress, and that stripe opens and drains.

``same_row_back_to_back``
  Issue two read-XOR-writes to one row of one bank in consecutive cycles, for example an ingress beat and
  the merge of the same beat, and a swap followed at once by the ingress beat of the same row. The second
  operation must take the first one's result through the forward path.
