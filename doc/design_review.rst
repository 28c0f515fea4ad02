Goshawk-PCE design review
=========================

Before design work the plan was checked against the block owner's requirements by engineers who had no
part in writing it. They worked concrete cases through it and recomputed its budgets, and each fault below
comes with the case that shows it. The plan was fixed at the cause in every case, and no requirement was
eased. A second reading of the fixed plan gave cases S1 to S6, which were settled in the same way.

Tests are named as bench runs of the self-checking testbench, by run and case, and as the models and
flow checks that cover them. Every bench run named below passes on the RTL of run 007 (commit 7ffc158) in
that run's sign-off, on the RTL and again on the synthesized and final netlists, and the protocol and
pipeline models pass with a counterexample for each fix switched off. The flow checks named below passed
on the run 007 databases, apart from the timing of the ready paths of R6, which closure took further
(C9 below).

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
       (run 007: ``drn_ready``, ``axi_awready`` and ``axi_wready`` meet setup at SS, ``axi_arready`` misses
       by 29.8 ps, see C9; run 008: every ready path meets setup at SS in the flow)
   * - R7
     - A gated register group stops its clock in reset, and the scan flop has no reset pin, so
       ``drn_valid`` stays high through reset.
     - high
     - The clock gate wrapper ORs the reset into its enable.
     - bench runs core_reset and link_reset: every output busy at the reset, and the four-state reset
       simulation (run 007: no unknown control output in 5,803 cycles)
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
     - static IR in the run 007 sign-off with feed points on M7: 1.90 % on VDD and 1.95 % on VSS, an
       estimate on the SRAM power figures; track usage M5 26.6 %, M6 29.6 %, M7 27.6 % (run 007)
   * - R12
     - The bank row with a central column needs 244 of 250 um at B = 4 and 297 of 268 um at B = 5.
     - high
     - No central column, 18 um channels, the feed-through over the macros, and a row width check.
     - floorplan check in CI, and in run 007 a row of 205.8 um in a core 247.7 um wide
   * - R13
     - Rounding rows per context up leaves fewer than 2B contexts at B = 3 and 5, so the hit run misses.
     - medium
     - Beats are numbered across contexts, which packs 2B contexts, and the hit run uses at most 2B - 2
       streams.
     - bench run workload: 1000 beats per kcycle at B = 4 (RTL 7ffc158)
   * - R14
     - A staging macro that holds data passes half a beat per cycle, so one stall drops the spill path below
       0.7.
     - medium
     - Banks alternate merge and ingress operations, and a two-beat skid at each AXI data port absorbs
       single-cycle stalls.
     - bench run spill: 977 beats per kcycle (RTL 7ffc158)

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
     - bench run link_reset: reads outstanding, then traffic; its phase link_reset_at_ar: a link reset at
       the edge after a read address is loaded, then a core reset that must end; and the four-state reset
       simulation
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

Closure
-------

Closing the layout found faults in the design that the plan did not show. Each was found in a run's
reports and fixed at its cause, and the record of that run in ``runs/`` gives the reports. The trial runs
001 to 003 also changed the RTL's timing structure (ready inputs off the bookkeeping, registered clock
gate enables), and their records give cause and fix.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 26 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The clock gates took the core reset from the reset tree of the whole ``clk`` domain, about 10,000
       loads, while their clock pins lead the registers by 150 to 260 ps, so the reset reached the line
       gate's enable at -126.7 ps (run 004).
     - high
     - The gates take their own copy of the core reset from a kept register with the same next state, so
       the two are equal in every cycle (RTL 7ffc158).
     - setup at SS in the run 007 sign-off, which fails only on the ``axi_arready`` paths of C9, and bench
       runs core_reset and link_reset
   * - C2
     - The hold selects of the ingress and refill head registers and of the ingress delay line carried the
       bank grant to about 2,000 flops, and repair left them at -101.2 to -133.8 ps (run 004).
     - high
     - Each 64-bit slice of those registers loads from its own kept copy of the head valid flag (RTL
       7ffc158).
     - setup at SS in the run 007 sign-off, as for C1
   * - C3
     - The AXI pins lay under the two staging macros, which stand flush with the south edge, and global
       routing left 73 overflowing gcells within 10 um of that edge (run 004).
     - high
     - The staging macros stand in the south corners with their pins toward the feed-through column, and
       the AXI pins lie between each macro and the column.
     - no overflow in global routing in runs 005 and 007, and the floorplan check
   * - C4
     - Synthesis merged the words of each unpacked array into one wide register before naming its flops,
       so the rtl check found no partner for 148 RTL registers and could not pair 3,346 next states (run
       005).
     - high
     - Synthesis maps the arrays to registers before the coarse memory passes, one wire a word, so every
       flop carries its RTL register bit's name (flow commit 8692556).
     - rtl check passes in run 007, with 5 of 36,366 compare points on 20,000 random cycles
   * - C5
     - With one feed point a bump the IR drop was 3.98 % on VDD and 4.33 % on VSS, most of it in the
       spreading from a single point into one 0.544 um M7 strap rather than in the mesh (run 005).
     - high
     - Each bump is taken to land on a pad of 10 um square that feeds every M7 strap of its net beneath it
       at three points 4 um apart. The chip must provide such a pad, as the Goshawk-PCE integration notes
       state (flow commit 011c3d6).
     - 1.98 % and 2.01 % on the run 005 layout, and 1.90 % and 1.95 % in the run 007 sign-off, both
       estimates on the SRAM power figures
   * - C6
     - The tree builder estimated clock wires on M5, but global routing put them on M2 to M7 and round the
       bank pairs, so the ``ft_clk`` skew grew from 70.1 to 248.8 ps, one leaf net took 273 ps and the
       feed-through outputs missed setup by 55.9 ps (run 005). Clock wires on M4 to M7 did not help (run
       006).
     - high
     - Clock nets are routed on M5 to M7 only. Those layers pass over the macros, so a clock net never
       detours round a bank pair (flow commit 63817ff).
     - run 007: ``ft_clk`` skew 29.2 ps after the tree and 40.0 ps after global routing, every ``ft_clk``
       path meets timing, and the port register skew of the clocks check passes
   * - C7
     - The SRAM clock pins hang on the register tree, which clocks the bank SRAMs 31 to 62 ps after the
       mean register. Their 50 ps of hold then cost 8,633 hold buffers (run 005). Hanging them higher in
       the tree saved 3,232 buffers in run 006 and about 1,000 in run 007, but lost more setup than it
       gained each time.
     - medium
     - None to the structure. Each SRAM keeps a buffer of its own on the net above the nearest leaf
       buffer, because the earlier hook-ups cost setup (flow commit ef191b7).
     - open: hold at FF misses by 4.0 ps on 9 endpoints in run 007, the worst into a bank SRAM's address,
       with the SRAMs clocked 55 to 64 ps after the mean
   * - C8
     - The ECO stage could not repair the routed block. Repair inside an incremental global route stopped
       with GRT-0703 and the swap-only repair crashed, so the routed figures stood unrepaired (run 005).
     - medium
     - The ECO stage swaps cells between LVT and SLVT in place and changes no wire (flow commit c25635f).
     - run 007: 259 cells swapped, setup at SS from -38.7 to -27.0 ps, SLVT 3.3 % of cells. Buffers and
       delay cells cannot yet be added to the routed block
   * - C9
     - ``axi_arready`` arrives at 500 ps and passes three OR4 levels of the read request arbitration (the
       spill conflict compare) before it selects the next read address, so setup at SS misses by 29.8 ps
       on 36 paths into the ``axi_araddr`` registers, already all SLVT (run 007).
     - high
     - The hazard tracker registers the next read request (valid, entry and burst half) a cycle ahead, so
       ``axi_arready`` only enables the address register. A take clears the registered valid for one
       cycle, which costs nothing because each request covers a 64-beat burst. This is an RTL change after
       freeze with the run 007 report as its reason, and it is first built in run 008.
     - bench, coverage and mutants on the changed RTL, and run 008, in which no ``axi_arready`` path fails
       at any stage (setup at SS +0.1 ps after the ECO)
   * - C10
     - Placement stitched the scan chains by position alone, before the tree, so neighbours sat on leaf
       nets up to 100 ps apart, and 2,493 of the 8,791 hold buffers after the tree served scan inputs
       alone (run 007).
     - medium
     - The clock tree stage stitches each chain again by leaf clock net once the tree is built, keeping
       its flops, clock and ports (flow commit fa2a595).
     - run 008: 9,848 of 11,154 links on one leaf net, 6,167 hold buffers after the tree (411 on scan
       inputs alone), the floorplan check and the scan shift simulation
   * - C11
     - The ``clk`` port drove 150 um of wire to a root buffer near the centre of its sinks, with 107 ps of
       delay and a 208 ps slew at the root (run 007).
     - low
     - A root buffer stands beside each of the ``clk`` and ``ft_clk`` pins (flow commit c90e424).
     - run 008: mean ``clk`` arrival at SS 323.0 ps after the tree, against 407.3 ps in run 007
   * - C12
     - The tree builder left the ``ft_clk`` branch of the ``ft_in`` registers 53 ps ahead of the branch
       of the ``ft_out`` registers, with port registers 44.6 ps from the mean against the limit of 50
       (run 008).
     - medium
     - Delay buffers go in ahead of the earlier branch before global routing, until the branch means lie
       within 10 ps (flow commit d87ba02).
     - open: 41.6 ps of skew and 25.4 ps of port register spread on the tree, but 45.3 ps of spread at SS
       in the routed block (run 008)
   * - C13
     - The ``clk`` tree spreads between the tree and the routed block: skew 77.1 to 127.5 ps and port
       registers 31.4 to 66.9 ps from the mean at SS, against the limit of 45.5 (run 008).
     - high
     - The two late port registers hang on bank 1's read clock, whose RVT clock gate sits 39 um from its
       driver with 69.4 ps of clock pin slew. The ECO stage moves a clock gate behind late port
       registers one flavor faster in place (flow commit 37fe27a): bank 1's read gate to SLVT, bank 2's
       to LVT.
     - closed at sign-off in run 010: the ECO stage also moves a port register still over its limit one
       buffer level up and routes the block again (flow commit 25b981a); worst ``clk`` port register
       38.9 ps at SS, 35.6 at TT, 34.1 at FF, and ``clk`` skew at SS 90.7 ps in the flow's final report.
       The spreading itself after the tree stage is not explained
   * - C14
     - The ECO stage cannot add cells to the routed block. A rerouting round stopped on scan enable pins
       without access (DRT-1231), and with the scan enable net torn up the router stalled at 7,842
       violations (run 008).
     - medium
     - The stage swaps cells in place between RVT, LVT and SLVT (flow commit 083634d), so slew misses that
       routing leaves stay (62 pins at SS in run 008). Run 009 tried twice more: a detailed route of every
       net from its guides ended clean but lost setup (-295.6 ps) to a drive-repair buffer timed without
       parasitics and left hold at FF at -8.4 ps; an incremental route of five clock nets
       stopped again on the same two scan enable pins and ended with 248 markers.
     - closed for resizing and hold cells in run 010 (flow commit 25b981a): the stage resizes drivers,
       adds hold delay cells at a 10 ps margin and routes every net from its guides (0 router
       violations, setup +10.5 ps and hold +6.7 ps at sign-off). Closed for buffers in run 012 (flow
       commit 20a61f8): the stage also resizes drivers at 85 % of the slew limit and splits long
       resistive nets with buffers clear of the SRAMs before the reroute, and keeps the untouched clock
       wires; slew and capacitance pass at every corner at sign-off. A second route of the already
       routed block, to add one delay cell after the reroute, failed three times (runs/013), so the
       hold round after it swaps flavors in place only
   * - C15
     - Stripes drain one at a time, and a 128-beat drain took 461 cycles on average with ``drn_ready``
       held high, so the spill rate fell to 427 beats per kcycle in the round of chunks that close the
       stripes of all 32 streams.
     - medium
     - None. The rate over two whole stripes a stream, closes and drains included, is 926 beats per
       kcycle against 700.
     - spill-rate check (run 008 sign-off); open as a weakness of short windows around a close

Built distribution review
-------------------------

The plan's built clock distribution (Clock trees, Built distribution) was read against the requirements by an
engineer who had no part in it, who worked a far corner register, a bank SRAM with its write and read
registers, port registers, scan shift through the gate copies and a register pair across a tap boundary
through it. The faults below carry the figures that runs 025 and 026 measured (``runs/025_built_tree.rst``)
and, for the routed block, run 027 (``runs/027_built_tree_signoff.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 26 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The SRAMs are set about 30 ps ahead of their registers, and the targets check counts them among every
       sink, so the lead and the register spread add up to more than the 45 ps skew target.
     - high
     - None in the structure. At global route the SRAMs stood 27.6 ps ahead to 5.4 ps behind the register
       mean and inside the register spread, so the all-sink skew (49.5 ps) is the registers' (49.4 ps).
     - run 026 global route; run 027 (81.4 ps over every sink, the registers' 58.0 ps plus both edges and
       the gates); the target stays open
   * - B2
     - The outer tap columns serve 72.4 x 46.4 um regions, not 51.5 x 46.4 um, and a corner register lies
       70 um from its tap, so far groups have up to 55 um of wire from the gate copy to their local root.
     - medium
     - The plan states the region sizes. The driver wire was measured group by group; the local tree delay
       followed the group's size rather than its distance.
     - run 025 tree stage (``scripts/tree_groups.tcl``)
   * - B3
     - Nothing holds the local trees to one depth, and one more level costs about 30 ps against 15 ps for all
       local trees.
     - medium
     - Every local tree came out with a root and a leaf level, but their delay spread over 19.5 ps (38.0 to
       57.5 ps) with the group's size. Groups of 16 to 40 registers (308 groups) left the local trees at 40.7 to
       59.6 ps, so the size is not the cause alone, and the taps' loads then spread from 3 to 38 groups (104 to
       1,302 registers), which put 17.3 ps between the tap delays. The flow keeps groups of 16 to 94.
     - run 025 tree stage; run 028 tree stage (worse, not taken); open
   * - B4
     - The gate copy's cell and the stand-in's match are not given, and the Test section's wrapper names
       ICGx1.
     - medium
     - The copies and the original gates are ICGx3 in SLVT after the tree stage's swap, the stand-ins BUFx8
       in SLVT. Measured delays: copies 19.1 to 25.0 ps, stand-ins 24.3 to 31.8 ps.
     - run 025 tree stage
   * - B5
     - The ``ft_clk`` block at y 94.5 lies on the ``clk`` centre buffer and the spine.
     - medium
     - The block stands in 28 rows from y 84.9 to 92.4 um, below the spine.
     - run 026
   * - B6
     - The insertion table leaves out the driver-to-root wire and does not say which sink it prices.
     - low
     - The table prices a register of an average group and says that the latest group's local tree is up to
       20 ps slower. Measured insertion over every sink: 276.5 ps after the tree, 302.2 ps at global route.
     - runs 025 and 026; the target stays open
   * - B7
     - The H loads count the second level at half its wire.
     - low
     - The table gives the estimated net capacitance (centre 17.7 fF, first level 33.6 and 37.8 fF).
     - run 026 tree stage
   * - B8
     - If the registers that the ready inputs load were gated, the ready paths would end at gate copies
       beside the taps, about 90 ps earlier than the registers.
     - medium
     - None needed: the ready inputs drive the load enables of their edge registers (Clocks and resets), and
       no timing path from the four ready inputs ends on a gate enable at run 026's tree stage. Setup passed
       at global route (+0.4 ps at SS).
     - run 026 global route, and run 027's sign-off (setup +10.1 ps at SS)
   * - B9
     - SRAM input hold at FF is not shown, and the macro's hold does not shrink at FF.
     - low
     - Hold repair keeps working on the SRAM inputs: 285 hold buffers reach them at global route, against
       4,642 in run 014. Hold at FF was +5.0 ps at global route.
     - run 026 global route, and run 027 (the five worst hold paths at FF in its final report end on ingress registers, none on an
       SRAM)
   * - B10
     - The opening of Clock trees still describes the tree builder's trees.
     - low
     - The opening names the built distribution from run 026 on and gives the older trees as those up to
       release 1.1.
     - plan
   * - B11
     - The ECO stage's clock edits move pins between tree levels, which breaks the equal stages, and the scan
       chains are stitched by leaf nets, which the groups change.
     - low
     - The chains are stitched again by the new leaf nets at the tree stage (9,440 of 11,154 links on one leaf
       net). In run 027 the ECO stage's far-sink move put one gate copy on the neighbouring tap, 25.6 ps later
       at FF, which left -3.9 ps of hold at sign-off. The ECO stage now makes no clock edit: the gate swaps,
       port register moves, far-sink moves and clock net splits are removed, and its report counts the clock
       nets whose pins changed (0 in run 029, with 10 registers upsized in place on their leaf nets).
     - run 025 tree stage; run 027 (fails); run 029 (signs off, hold +7.8 ps at FF)
   * - B12
     - The router may take the vertical branches on M5 as well as M7, which the skew budget does not hold.
     - low
     - None: the global router has no layer range for single nets, and drawing the top level by script was
       not tried. A rule of 0.16 um width on M6 and M7, the layers' next width, was tried to cut the resistance of the
       top-level wires there, but the global route stopped on it (GRT-0228, an edge used twenty times over). The top-level nets keep double spacing at default width.
     - run 028 (stopped at global route); open

ECO 1 review
------------

The change that adds ``DRAIN_COUNT`` and the ECO method (the plan, Flow, ECO 1, which defers the change)
were read against the requirements by an engineer who had no part in them, with the RTL patch, the stage
script, the cone extraction and the sign-off configuration. The patched ring node was
simulated alone in Icarus, the patched bench was run in Verilator on the ring, core_reset, ring_reset and
errors runs, and the cone extraction was run on the synthesized netlists. The OpenROAD stage itself was
read, not run. The ECO stage has since run to its global route and its route (run 030), but the ECO block
has not been through sign-off yet, so the rows that name its sign-off are covered only once that run is made.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 26 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - ``drn_ready`` arrives 410 ps into the cycle, and the first patch fed it through an inverter and two
       gates into the 32 counter registers in the ring node, on the net after the port buffer that already
       drives about 290 load enables. The ready paths are the block's tightest.
     - serious
     - The last beat is registered beside the drain port (``drain_taken`` and ``drain_taken_err`` in
       ``pce``) and counted in the ring node one cycle later. The specification says so.
     - the ECO stage's patch endpoint paths (``eco1_grt_paths.txt``); port budgets in the ECO block's
       sign-off
   * - E2
     - The first ``signoff/pce_eco1.toml`` had no ``[frozen]`` table, so sign-off never compared the ECO
       block with release 1.2.
     - serious
     - A ``[frozen]`` table against release 1.2's database, keeping ports, pins, pin order, outline,
       placement and clock tree, with the added registers, removed gates and moved cells listed apart.
     - ``frozen`` in the ECO block's sign-off
   * - E3
     - The change search hashed a register's inputs but not its type, which in the generic netlist holds
       the reset value and the enable polarity. A register whose reset value went from 0 to 1 and whose
       enable was inverted read as unchanged on a small case.
     - moderate
     - A register whose generic type differs, or which gains a pin, counts as changed.
     - ``equiv`` in the ECO block's sign-off; the small case in the reviewer's scratch run
   * - E4
     - Synthesis restructures the whole read multiplexer and the ring word logic, so the patch copies about
       600 gates for a 32-bit counter and removes about 400, and some frozen nets reused by the patch gain
       over 100 loads.
     - moderate
     - Not changed. A kept net in the patched RTL would tie its synthesis to the frozen structure, which
       the frozen flow never had. The repair buffers the reused nets, and the patch size is a goal of the
       ECO's configuration (``cells_added``).
     - ``eco1_patch.txt`` and ``eco1_edits.txt``; ``cells_added`` in the ECO block's sign-off
   * - E5
     - Each added register went on the leaf of its nearest ungated flop, so the 32 flops could land on one or
       two leaf nets of about ten sinks.
     - moderate
     - At most two added sinks a leaf, and the stage report lists each hook-up with the leaf's sinks before.
     - ``eco1_edits.txt``; ``clock_tree`` and the clock checks in the ECO block's sign-off
   * - E6
     - Repair ran with 10 ps margins over the whole block, whose own slack is smaller in places, and only
       start cells were held, so buffers could go on held cells' nets.
     - moderate
     - Nets away from the patch are held as well as cells.
     - ``eco1_edits.txt`` (cells added against the touched nets); ``placement`` in ``frozen``
   * - E7
     - The added scan flops took ``scan_en`` ahead of its port buffer and its tree, and the net was never
       routed again.
     - moderate
     - ``SE`` takes the scan enable net of the chain neighbour, which is routed again.
     - the scan shift check on the ECO block; shift-mode timing in its sign-off
   * - E8
     - The meeting cases were stated at internal edges that the ports do not show.
     - moderate
     - The specification also gives the outcome at the ports (before the request, after the response,
       either in between).
     - the ring run's clear and read sweeps against the model
   * - E9
     - A chunk that ends while the core is held in reset was not covered by the text.
     - minor
     - The specification says that it is not counted.
     - the core_reset run
   * - E10
     - The interface described the clock gating of the counter, an implementation detail.
     - minor
     - Moved to the plan's ECO 1 section.
     - reading
   * - E11
     - Saturation needs about 17 million cycles, which no bench run reaches, so a fault in either limit would
       pass the bench.
     - moderate
     - An own check (``checks/drain_saturation.sh``) runs the saturation on the patched RTL in
       ``make signoff``, and is seen to fail on a copy without the limit.
     - the drain-saturation check and its selftest
   * - E12
     - On a router stop (DRT-1231) the stage comment promised a second route but the code stopped, and the
       plan did not say that the router may move untouched wires.
     - minor
     - The stage routes every signal net again from its guides, untouched clock nets aside, and keeps a free
       site on each side of its new and resized cells, both as the release's ECO stage does. Run 030 showed the
       case: the route of the touched nets stopped on DRT-1231 at a pin beside an added flop, and routes of
       every net stalled (10,093 violations after eight passes in the stage, 6,704 with 156 on M1 after three
       in a session of its own). The padded stage has not been run yet.
     - run 030 (the stage's route and a route of every signal net from its global-route database in a session
       of its own)
   * - E13
     - Every resized start cell is free in the second legalization, so cells that still fit could move.
     - minor
     - Not changed. Every start cell that moves is listed in the stage report and under ``except`` in
       ``frozen``, and ``cells_moved`` is a goal of the ECO's configuration.
     - ``eco1_edits.txt``; ``placement`` in ``frozen``
