Goshawk-PCE design review
=========================

Before design work the plan was checked against the block owner's requirements by engineers who had no
part in writing it. They worked concrete cases through it and recomputed its budgets, and each fault below
comes with the case that shows it. The plan was fixed at the cause in every case, and no requirement was
eased. A second reading of the fixed plan gave cases S1 to S6, which were settled in the same way.

Tests are named as bench runs of the self-checking testbench, by run and case, and as the models and
flow checks that cover them. Every bench run named below passes at commit feef986, the protocol and
pipeline models pass with a counterexample for each fix switched off, and the floorplan check of R12 passes
in CI on the placed design. The static IR run of R11 has not been made yet, because no routed database
exists. Its feed points and the track-usage report are in place.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 26 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A refilled stripe takes a victim's context and its ingress pauses at beat 9. Refill beats from beat
       10 are XORed into rows that still hold the victim's parity, so both stripes end up wrong.
     - high
     - A fill frontier per context makes the first access to each row a swap or plain write and holds
       accesses above it.
     - bench run victims: refill overtakes a paused burst on a victim context
   * - R2
     - Sequence n+1 closes first and is evicted. With no ingress there is no swap to refill it, and with
       every entry in use the stream deadlocks.
     - high
     - A refill with no ingress drives the swaps itself, and the stripe due to drain takes the victim
       ahead of new stripes.
     - bench run order: n+1 closes first and is evicted, then n closes, and the protocol model of stripe order
   * - R3
     - ``drn_ready`` drops during a drain, the draining context is chosen as victim, and a new stripe
       overwrites rows not yet read out.
     - high
     - A context leaves the victim choice when its drain starts.
     - bench run order: drain back-pressure during a miss burst
   * - R4
     - The bitmap bit is set at the decision stage, so the stripe closes and drains before the last chunk's
       beats have landed.
     - high
     - Accumulations in flight are counted per context, and a stripe closes only when the count is zero.
     - bench run order: last chunk paused mid-burst while its stripe is next to drain
   * - R5
     - A merge write delays the swap read of beat 0 behind beat 1, and the cut-through spill sends them out
       of order.
     - high
     - Swap reads issue in beat order through the frontier.
     - bench run spill: DRAM model checks every spilled beat
   * - R6
     - With ``axi_wready`` registered, a single low cycle loses one W beat and repeats another.
     - high
     - The four ready inputs drive their edge registers' load enables directly, on a budgeted path.
     - bench run random: single-cycle ready drops on every output channel, and timing of the ready paths
   * - R7
     - A gated register group stops its clock in reset, and the scan flop has no reset pin, so
       ``drn_valid`` stays high through reset.
     - high
     - The clock gate wrapper ORs the reset into its enable.
     - bench runs core_reset and link_reset: every output busy at the reset, and the four-state reset
       simulation
   * - R8
     - A core reset cuts a W burst after 20 beats. The next burst completes it, late R and B beats are
       taken for new requests and a slot is marked spilled early.
     - high
     - The AXI edge keeps its counts through a core reset, finishes the burst with zero strobes and drops
       the owed R and B, and the core stays in reset until nothing is owed.
     - bench run core_reset: W, R and B outstanding, access in the first cycle after reset
   * - R9
     - A burst opening a 33rd stripe is held, and the last chunk of the stripe that would free an entry
       sits behind it.
     - high
     - Entries count from the first chunk to the end of the drain, the free count is a ring register, and
       a ring command aborts an entry.
     - bench run directory: directory full with an out-of-order close, then abort
   * - R10
     - ``ing_last`` at beat 49 during a victim swap leaves rows 50 to 127 unspilled and the W burst short.
     - high
     - After an early ``ing_last`` the context is completed with zero data, and beats past 127 are dropped.
     - bench run errors: short and long bursts on a victim context
   * - R11
     - Bank macros fed by M5 alone drop about 44 mV against 21 mV.
     - high
     - M6 and M7 straps and feed points run over the macros, and M5 over each macro ties to every M6 strap.
     - static IR in sign-off with feed points on M7, and the track-usage report
   * - R12
     - The bank row with a central column needs 244 of 250 um at B = 4 and 297 of 268 um at B = 5.
     - high
     - No central column, 18 um channels, the feed-through over the macros, and a row width check.
     - floorplan check in CI
   * - R13
     - Rounding rows per context up leaves fewer than 2B contexts at B = 3 and 5, so the hit run misses.
     - medium
     - Beats are numbered across contexts, which packs 2B contexts, and the hit run uses at most 2B - 2
       streams.
     - bench run workload: hit throughput at the chosen bank count
   * - R14
     - A staging macro that holds data passes half a beat per cycle, so one stall drops the spill path below
       0.7.
     - medium
     - Banks alternate merge and ingress operations, and a two-beat skid at each AXI data port absorbs
       single-cycle stalls.
     - bench run spill: spill throughput figure

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 26 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Two contexts swap out victims at once, and the single spill path sends their rows interleaved, so
       each slot receives rows of the other stripe.
     - high
     - Contexts with victims advance their frontiers one at a time in the order they were taken, and a
       drain refill reads ahead of later contexts.
     - bench run victims: two victims spilling with a drain refill between them and merges competing
   * - S2
     - A waiting stripe starts its drain in the cycle that a new stripe takes it as the victim, and it
       drains another stripe's data without error.
     - high
     - The victim is rechecked when taken, against drain starts and hits in that cycle and the one before,
       and those win.
     - bench run order: drain start and eviction in one cycle, and the cycle model of the directory decision
   * - S3
     - No reset clears the AXI counts, so after a chip reset with reads outstanding, or at power-on, the
       core waits for beats that never come.
     - high
     - A link reset port, asserted at power-on and with the neighbours' resets, clears the link state and
       the core.
     - bench run link_reset: reads outstanding, then traffic, and the four-state reset simulation
   * - S4
     - After a core reset alone the host carries on at beat 60, its next beat is read as a header, and
       the next drain sequence is unknown.
     - high
     - An in-burst flag survives the core reset and the rest of the burst is dropped. Software loads
       each stream's next drain sequence before enabling ingress.
     - bench run core_reset: reset at beat 60, reload and continue at sequence 42
   * - S5
     - A core reset withdraws a waiting AWVALID or changes a waiting W beat's strobes, which AXI forbids.
     - high
     - The AXI output registers are on the link reset and hold a waiting transfer until it is taken.
     - bench run core_reset: AW and W stalled at the reset, with the DRAM model checking AXI rules
   * - S6
     - The spill figure counts the opening chunks that need no refill, and the hit window holds no stripe
       change, so both can pass below the target.
     - medium
     - Both windows start in steady state and are defined exactly in the interface specification. The
       hit window spans a whole stripe and its drain per stream. The spill window starts after two full
       rounds, so every chunk in it misses, but it spans no stripe close, since a stripe in each of 32
       streams is about 127,000 beats, too long for the gate-level repeats of the bench. A separate RTL
       simulation runs the spill workload over two whole stripes per stream, closes and drains included.
     - bench runs workload and spill, spill-rate check
