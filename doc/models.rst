Goshawk-PCE protocol models
===========================

The partial parity of an open stripe lives in a hot context, in its DRAM slot, or in both while a refill
is pending, and it moves between them through swaps, spills, refills, merges and drains. Two Murphi models
in ``formal/`` check that movement. ``pce_protocol.m`` follows the parity of each stripe as messages
between the write path, the directory, the contexts, the AXI channels and the drain. ``pce_pipeline.m``
follows one parity bank and the directory decision stage cycle by cycle. The fixes of the design review
that these models can show are constants in them, so that switching a constant off shows the failure
that the fix prevents.

Running the models
------------------

``make model`` at the top level runs ``make -C formal``. It installs the distribution package ``rumur``
when the command is not on the path, generates each verifier with four threads and stuttering deadlock
detection, compiles it with ``gcc -O2 -mcx16``, and runs it with a limit of 300 s. The target fails when a
verifier reports an error, crashes, runs past the limit or ends without ``No error found``. ``make -C
formal mutant`` switches each fix off in turn and fails unless every one of them gives a counterexample
within the same limit. Outputs go to ``build/formal/`` (``BUILD`` overrides it).

Fields that carry no information in a state are undefined or set to one fixed value, because the models
otherwise count the same situation many times. These are the context, entry, victim, frontier and drain
position of anything free or idle, the unused places of every queue, the burst fields between bursts, the
bitmap of a stripe that has drained or was lost, and the DRAM slot of an entry that holds no copy, which
reads as a stale marker. In the pipeline model they are the rows and parity of free contexts, the XOR
output register unless the next operation forwards from it, and the least recently written context
unless both contexts are owned.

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
row therefore shows a lost, repeated or foreign chunk. A row of a free context and a slot with no copy
hold a marker bit that no chunk uses, so a read of stale data shows as well.

The decision takes a free context, or else any context that meets the victim rule (no accumulation,
refill, merge or drain in flight). Each bank access follows the fill frontier, and a context that has a
victim swaps only while it holds the swap token, which passes in the order in which contexts were taken.
A swap writes the old row to W at once. An AR waits for the B of its slot, and it may pass the AR of an
earlier context unless that one is a drain refill. R beats return in AR order and are accepted only when
the frontier lets them merge, which models a full read staging buffer. A closed stripe that is due and is
in DRAM takes a context ahead of new stripes and is refilled through the frontier.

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
stripes, which three entries forbid. The second configuration therefore gives every stripe an entry. The
Makefile derives it from the same file by setting four constants. With four entries the verifier ran past
300 s both with everything in (16.5 million states when it was stopped) and with early ``ing_last`` alone
(15.5 million), so the second configuration leaves out the reset, the abort and early ``ing_last``, which
the first one covers.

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
     - each W beat belongs to the oldest open AW burst and has the next beat number, and no W beat goes
       to a slot while an R beat of that slot is owed
   * - unexpected messages
     - a W beat with no open AW burst, a B for an entry that is not spilling or is free, an R beat with
       no refill in progress, an ingress beat for a stripe that lost its context or whose context drains,
       and an eviction of a draining context are errors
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
When a take uses it, it is rechecked against hits and drain starts of the same and the previous cycle and
against a take in the previous cycle. A hit or drain start wins, and the take waits. A drain refill takes
ahead of a miss in the same cycle, and the miss waits.

The environment may hit any owned context that is not draining in every cycle and may hold the bank
queue in any cycle. This covers more timings than the real stream, in which a bank sees one beat every B
cycles and consecutive beats of a chunk go to different rows. A drain refill that has taken a context is
not followed by another one in the next cycle, because the next stripe of the stream can only be due after
that one has drained.

The model checks that the XOR input of every read-XOR-write equals the row's value in issue order (a
shadow updated at issue), that a swap reads the victim's parity, that a drain reads the stripe's parity,
that every row equals its shadow when no write to it is pending, that every bank access comes from the
row's owner, and that no context is taken while it drains or has an accumulation in flight.

Results
-------

The figures are from ``make -C formal check THREADS=4`` with rumur
v2025.02.02, as printed at the end of each verifier's log. The state counts are exact. Rules fired and
time vary a little from run to run with four threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (s)
     - result
   * - ``pce_protocol``
     - 5,773,973
     - 25,212,495
     - 82
     - no error
   * - ``pce_protocol_four_entries``
     - 222,940
     - 1,212,780
     - 4
     - no error
   * - ``pce_pipeline``
     - 16,132
     - 1,153,680
     - 4
     - no error

The whole target takes about two minutes including generation and compilation. ``make -C formal mutant``
takes about the same and gave the counterexamples below. Each row gives the first error that the verifier
met and the states explored until then. Both depend on the thread schedule, and a second run met the
assertion "victim candidate has rows past its frontier" first for ``FIX_FRONTIER``, ``FIX_VICTIM_REFILL``
and ``FIX_ZERO_FILL``. The bench column names the run of the testbench and the case within it that
repeats the sequence at full size.

.. list-table::
   :header-rows: 1

   * - constant set false
     - fix that is removed
     - first error
     - states
     - bench run and case
   * - ``FIX_FRONTIER``
     - R1: refill beats obey the fill frontier
     - drained parity differs from the XOR of accepted chunks
     - 51,466
     - victims: the refill of stream 2 swaps in while its burst pauses after beat 9
   * - ``FIX_CLOSE_COUNT``
     - R4: a stripe closes only when its count of accumulations is zero
     - ingress beat into a draining context
     - 54,138
     - order: seq 501 is evicted, then seq 500 closes with its last chunk paused
   * - ``FIX_DRAIN_LEAVES_VICTIM``
     - R3: a draining context leaves the victim choice
     - context evicted while draining
     - 2,669
     - order: ``drn_ready`` held low mid-drain while new stripes look for victims
   * - ``FIX_VICTIM_REFILL``
     - a context whose stripe has a refill pending is not a victim
     - invariant "victim is spilling"
     - 21,501
     - victims: an evicted stripe with its B response held 3000 cycles, so a new stripe must not take the context that waits on its refill
   * - ``FIX_ZERO_FILL``
     - R10: an early ``ing_last`` is followed by zero data up to beat 127
     - assertion "aborted context still swapping"
     - 163
     - errors: a short burst opens a stripe on a victim context
   * - ``FIX_ENTRY_WAIT``
     - R9: the write path opens a stripe only when an entry is free
     - deadlock
     - 245,905
     - directory: the 33rd stripe holds the ingress with the last chunk of seq 7 behind it
   * - ``FIX_ABORT``
     - R9: a ring abort of a named entry
     - deadlock
     - 68,750
     - directory: abort seq 7 by its entry
   * - ``FIX_ABORT_SKIP``
     - software writes ``DRAIN_SEQ`` past a stripe aborted before it was due
     - deadlock
     - 99,436
     - directory: seq 2 of stream 0 aborted before it is due, then a ``DRAIN_SEQ`` write past it
   * - ``FIX_SWAP_TOKEN``
     - S1: one context with a victim swaps at a time
     - W beats out of order or interleaved
     - 58,836
     - victims: misses go on while seq 301 is refilled for its drain
   * - ``FIX_IN_BURST``
     - S4: the ingress discards the rest of a burst cut by a core reset
     - ingress takes a data beat as a header
     - 33
     - core_reset: reset at beat 60 of the chunk, then the discard
   * - ``FIX_SEQ_RELOAD``
     - S4: software loads ``DRAIN_SEQ`` before it enables ingress
     - deadlock
     - 91,315
     - core_reset: software reloads the streams and seq 42 and 43 drain
   * - ``FIX_AR_ORDER`` (four entries)
     - S1: a drain refill's AR goes ahead of those of contexts taken after it
     - deadlock
     - 23,690
     - victims: misses go on while seq 301 is refilled for its drain
   * - ``FIX_FORWARD`` (pipeline)
     - same-row forwarding
     - XOR input is not the row's latest value
     - 1,224
     - victims: a chunk of a stripe in DRAM with ``axi_wready`` high 10 % and 30 % of cycles, 65 same-row forwards
   * - ``FIX_RECHECK_HIT`` (pipeline)
     - S2: a hit in the cycle of the take wins
     - context taken with an accumulation in flight
     - 568
     - victims: hit meeting at offset 6, in the cycle of the take
   * - ``FIX_RECHECK_DRAIN`` (pipeline)
     - S2: a drain start in the cycle of the take wins
     - context taken while draining
     - 573
     - order: each release starts the next drain as a new stripe arrives a few cycles apart
   * - ``FIX_RECHECK_PREVIOUS_HIT`` (pipeline)
     - S2: a hit in the cycle before the take wins
     - context taken with an accumulation in flight
     - 525
     - victims: hit meeting at offset 5, a cycle before the take
   * - ``FIX_RECHECK_PREVIOUS_DRAIN`` (pipeline)
     - S2: a drain start in the cycle before the take wins
     - context taken while draining
     - 514
     - order: each release starts the next drain as a new stripe arrives a few cycles apart
   * - ``FIX_RECHECK_PREVIOUS_TAKE`` (pipeline)
     - a take in the cycle before makes the victim register stale
     - context taken with an accumulation in flight
     - 1,017
     - victims: miss meeting at offset 7, a drain refill takes in cycle t and a miss follows in t+1

``FIX_DRAIN_PRIORITY`` (a due stripe in DRAM takes a context ahead of new stripes) is not in the list,
because switching it off gives no counterexample in either configuration. The write path of the model is
finite, so a drain refill can be delayed by new stripes but not starved. The rule is kept for the latency
bound of a due stripe in DRAM, which only the testbench measures. ``FIX_IN_BURST`` is declared rather than
derived, because the model has no header decode of a data beat. Its counterexample shows only that the
write path does carry on with a cut burst after a core reset.

The meeting cases sweep the offset between the two events from 3 to 9 cycles and fail if the winner never
changes, so the cycle of each counterexample is inside the sweep. Removing each fix from a scratch copy of
the RTL made its case fail, except for ``FIX_RECHECK_DRAIN`` and ``FIX_RECHECK_PREVIOUS_DRAIN``, whose
cases (order: drain meetings at offsets 6 and 7) were not tried that way.

Findings and decisions
----------------------

* The victim recheck must also cover a take in the previous cycle. The pre-chosen victim register is
  computed from the tables of the cycle before, so after a drain refill takes the victim in cycle t, a
  miss in cycle t+1 sees the same victim and evicts a context whose first write is still in flight. The
  Goshawk-PCE plan (Directory and victim choice) and the Goshawk-PCE interface (Requests that meet) name
  only hits and drain starts. Checking the whole victim rule again against the registered tables at the
  take covers the three events of the previous cycle, and a hit or drain start in the same cycle still
  needs its own term.
* A drain refill's AR must go ahead of the ARs of contexts taken after it, as the Goshawk-PCE plan (Fill
  frontier) states. Otherwise the R beats of a later miss, which cannot merge before the drain refill has
  passed the swap token on, block the R channel in front of the drain refill's own data. The model lets
  every other AR pass an earlier one and finds no error, so that rule is enough. This needs four open
  stripes and shows only in the second configuration.
* The refill term of the victim rule also keeps two spills of one slot apart. A stripe that misses while
  its spill still waits for B gets a context with a refill pending. If that context were evicted, a second
  spill of the slot would start, and the first B would mark the slot spilled while the second one is still
  being written.
* A stripe aborted before it is due drains out of turn and leaves a gap in its stream. When the stream
  reaches that sequence number, no entry holds it and the stream stops until software writes
  ``DRAIN_SEQ`` past it, as the Goshawk-PCE interface (Abort) states for an aborted stripe and for a due
  stripe that was never opened.
* The write path must open the stripes of one stream in sequence order when the stream can hold all the
  entries. Otherwise a full directory of later sequence numbers waits for an earlier one that cannot get
  an entry, and an abort can free an entry only by losing a later stripe. The model assumes this rule,
  which the Goshawk-PCE interface (Directory full) states.
* The swap token can hold a miss's ingress while an earlier drain refill waits for its R data, because
  the drain refill holds the token until its last swap. This is correct, but each such meeting costs up
  to one DRAM read latency of ingress.
* Under the in-flight rules a context that is eligible as a victim always has its frontier at the last
  beat, so the victim rule needs no term for the frontier. An assertion in the model holds this.
* In the protocol model an eviction of a draining context does not corrupt the drained data, because the
  evicted stripe is refilled and drained again from its first beat. The drain port would repeat beats,
  which the model does not see, so it treats the eviction itself as the error.

The models also rest on choices that the Goshawk-PCE plan leaves open. Least-recently-written order is
not modelled in the protocol model, so every eligible context is tried as the victim. A miss whose victim
fails the recheck waits, and the pipeline model does not try a second candidate. A drain refill writes
zero as its first beat, and its refill data arrives as later accesses. R beats that cannot merge stay at
the head of the R channel, which is the behaviour with a full read staging buffer. After a core reset the
write path resumes with the first sequence number that it had not opened.

What the models leave out
-------------------------

The protocol model leaves out least-recently-written order, more than one stream, sequence number wrap,
rejected chunks, long bursts, AXI error responses, the capacity of the hazard tracker, the depth of both
staging buffers, the link reset and the timing of ring accesses. Its second configuration also leaves out
the core reset, the abort and early ``ing_last``. Each bank access is one step, so the order in which swap
reads of one victim leave different banks is not covered by either model. The pipeline model has one
bank, and it leaves out the alternation of merge and ingress operations, the directory stages before the
decision, the fill frontier and swap token, drain back-pressure, more than two contexts in the victim
choice and a second candidate after a failed recheck. The testbench covers these with its runs and the
DRAM model's check of every slot.
