Goshawk-PCE plan
================

Goshawk-PCE is the RAID parity cache engine of the SSD controller. It XORs host write data into the partial
parity of open flash stripes (31 data chunks of 4 KB and one parity chunk each), keeps two hot contexts per
parity bank on chip, spills the partial parity of colder stripes to DRAM and merges it back on refill. What
is seen at the ports and registers is specified in the Goshawk-PCE interface. This document describes how
the engine is built, laid out and clocked.

The block is implemented flat as one level, module ``pce``, on the ASAP7 kit cut down to seven metal
layers. Its parameter ``NUM_BANKS`` (B) is planned at 4 and may be set from 3 to 5 once trial synthesis
gives the area.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - value
   * - clocks
     - ``clk`` 909 ps (1.1 GHz), ``ft_clk`` 1000 ps, ``ring_clk`` 5000 ps, mutually asynchronous
   * - corners
     - setup at SS (0.63 V, 100 C) with OCV, hold at SS and FF, power and IR at TT
   * - uncertainty
     - setup 3 % of the period, hold 8 ps
   * - modes
     - ``func``, and ``shift`` with every clock at 10 ns and ``scan_en`` high
   * - size
     - 55,626 placed cells as measured in run 007 (first estimated at about 48,000), and 11 SRAM macros at
       B = 4
   * - layers
     - signals on M2 to M7, nothing above M7, grid straps at most 30 % of any layer's tracks
   * - static IR drop
     - at most 3 % per rail
   * - threshold voltage mix
     - SLVT at most 35 % of cells, LVT free
   * - throughput
     - one beat per cycle on hits, at least 0.7 beats per cycle at B = 4 with every chunk missing

Architecture
------------

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - unit
     - contents
     - placement
   * - ``pce_ingress``
     - edge register and skid buffer, burst length check, in-burst flag, three-stage lookup delay line
     - west
   * - ``pce_directory``
     - 32 tags of 16 bits and entry state in flops, 32-way compare, directory macro (31-bit bitmap and
       15-bit sequence number per entry), LRU order of the hot contexts, pre-chosen victim, swap order
     - west of centre
   * - ``pce_hazard``
     - tracker of spills, refills and merges in flight, keyed by directory entry: eight spill records and a
       refill record per context, rounded up to a power of two (8 at B = 3 and 4, 16 at B = 5)
     - centre
   * - ``pce_bank`` (B copies)
     - bank scheduler, read-XOR-write pipeline with same-row forwarding, two 256x128 macros
     - bank row
   * - ``pce_spill``
     - AW and W generation, 64x256 write staging buffer used only on a stall, B tracking, AXI write edge
     - south, west of centre
   * - ``pce_refill``
     - AR generation, 64x256 read staging buffer used only on a stall, merge issue to the banks, AXI read
       edge
     - south, east of centre
   * - ``pce_drain``
     - per-stream next drain sequence, read-out order, read-out buffer of five beats, drain edge register
     - east
   * - ``pce_ring_node``
     - ring protocol on ``ring_clk``, handshake crossing, register file on ``clk``
     - spine, below the ring pins
   * - ``pce_feedthrough``
     - 272-bit register stage on ``ft_clk`` with its own reset
     - spine, between its north and south pins

SRAMs, clock gates and synchronizers are used only through the wrappers ``pce_sram_256x128``,
``pce_sram_64x256``, ``pce_sram_32x46``, ``pce_clock_gate``, ``pce_sync`` and ``pce_reset_sync``.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 12 16 16

   * - use
     - macro
     - count at B = 4
     - size (um)
     - area (um2)
   * - parity banks, a pair per bank
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - 1404.5
   * - spill and refill staging
     - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.8
     - 1556.1
   * - directory bitmap and sequence
     - ``fakeram_32x46``
     - 1
     - 6.08 x 11.2
     - 68.1

Every macro is single-port, with one read or one write per cycle, and has only a typical timing view
(218 ps clock to output, 50 ps setup and hold). Timing adds a 10 % derate to these views, and every figure
that rests on them is an estimate. The macros obstruct M1 to M4 and have their pins and supply stripes on
M4, with the signal pins along the west edge in R0.

Parity layout
~~~~~~~~~~~~~

Each bank holds 256 rows of 256 bits. Beat i (0 to 127) of context c is numbered a = 128 c + i and is
stored in bank a mod B at row a div B. This packs exactly 2B contexts into the banks at B = 3, 4 and 5. At
B = 4 it reduces to bank i mod 4 and row 32 c + i div 4. A hit stream therefore visits the banks in turn,
one beat per bank every B cycles. Each directory entry e owns the DRAM slot at ``DRAM_BASE`` + 4096 e.

Fill frontier
~~~~~~~~~~~~~

A context that is taken for a new stripe keeps a frontier, starting at beat 0. The ingress and the refill
of the stripe both walk the beats in order. The access at the frontier is the first to its row. It is a
swap when the context had a victim (the old row is read out to the spill path and the beat is written as
it is), or a plain write when the context was free, and it advances the frontier. A beat below the frontier
is a read-XOR-write, and a beat above it waits. After an early ``ing_last`` the engine completes the
frontier with zero data, so that a victim always leaves whole and no stale row survives in a free context.

Swap reads issue in beat order within a context. Contexts that have a victim advance their frontiers one
at a time, by a swap token passed in the order in which the contexts were taken, so that the single spill
path never mixes two victims. Each victim's rows reach the AXI write data in beat order, and a drain
refill's reads are issued ahead of the refill reads of contexts taken after it.

Directory and victim choice
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tags are compared in flops in cycle 1, and the bitmap and sequence number are read from the directory
macro in cycle 2. The decision in cycle 3 accepts or rejects the chunk and chooses the context. A miss
takes a free context, or else the pre-chosen victim. The victim is the least recently written hot context
with no accumulation, refill, merge or drain in flight. It is chosen a cycle ahead and rechecked when it is
taken, against drain starts, hits and takes in the same and the previous cycle. A drain start or a hit
wins, and the miss then takes the next candidate or waits. The take in the previous cycle matters because a
drain refill that takes the victim in cycle t leaves the same pre-chosen victim visible to a miss in t + 1. A drain refill takes the victim ahead of new stripes.

Each context counts its accumulations in flight, from the decision until the burst's last write has landed
or the burst is dropped. A stripe closes when its bitmap is full, no refill or merge is pending and the
count is zero. A context leaves the victim choice when its drain starts.

Bank pipeline
~~~~~~~~~~~~~

The macro samples the address at edge n, the read data is registered at edge n+1, and the XOR result is
written at edge n+2. A read-XOR-write therefore takes two of the bank's slots. When an operation reads a
row whose write has not landed, the XOR output register of the earlier operation is forwarded to the XOR
input of the later one. This loop is fixed at one cycle, and its select is computed a cycle early from
registered row addresses. Each bank's schedule alternates merge and ingress operations when both wait.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - cycle
     - stage
     - what limits it
   * - 0
     - ingress register
     - input budget, 518 ps inside the block
   * - 1
     - tag compare and entry index
     - 32 compares of 16 bits and a 32-to-5 encoder
   * - 2
     - directory macro read
     - 240 ps clock to output with derate
   * - 3
     - decision and context choice
     - victim recheck, frontier and swap token
   * - 4
     - spine to the bank queue
     - about 200 um of wire from the west edge to the east bank
   * - 5
     - bank read
     - 55 ps macro setup with derate
   * - 6
     - read data register and XOR
     - 240 ps clock to output with derate, forwarding select
   * - 7
     - parity write
     - 55 ps write data setup with derate

A beat that meets no bank conflict is in cycle 7 when the macro samples its write, at the eighth edge after
the edge that loaded it into the ingress register. That is exactly the limit of eight cycles, with no
stage to spare, and the latency check measures it on every build.

A header is held at the tag compare while the header ahead of it is in the lookup line and for one cycle
after it has left. The directory writes a new stripe's tag and valid bit in the cycle after its decision,
and the compare of the next header must see them, or a short burst that opens a stripe would let the next
chunk of that stripe open a second entry.

Throughput
~~~~~~~~~~

On hits each bank receives one beat every B cycles and spends two accesses on it, so 1 - 2/B of its slots
remain for drain reads (half at B = 4, a third at B = 3). A drain at one beat per cycle needs 1/B of each
bank, so the slots suffice at every count. The hit workload interleaves at most 2B - 2 streams, so that the
next stripe of a stream always finds a free context while the previous one drains. At B = 3 the hit rate
still falls short of one beat per cycle. A chunk in context 0 that follows one in context 3 starts on the
bank that beat 126 of the earlier chunk writes two cycles before, so it waits one cycle in each round of
the four streams.

With 32 streams interleaved at 4 KB every chunk misses and costs 128 swaps and 128 merges, 512 bank
accesses in all. The banks then bound the rate at B/4 beats per cycle, and the target of 0.7 at B = 4
leaves 30 % for scheduling losses. DRAM carries 128 beats each way per chunk, 0.7 beats per cycle on each
channel at the target against one beat per cycle (35.2 GB/s) available.

At B = 5 the scheduling losses are larger, and the design falls short of 0.7 B/4 (the Goshawk-PCE
interface, Throughput, gives the figures), because a swap waits for its bank behind a merge one cycle in six.

A single-port staging macro that holds data costs a write and a read per beat and passes at most half a
beat per cycle. Three rules keep the staging macros out of the steady flow. A beat is written to a staging
macro only when its consumer stalls, and the bypass resumes only after the macro has emptied. The
alternation of merge and ingress operations in each bank lets refill data at the target rate pass without
waiting. A two-beat flop skid at each AXI data port absorbs a single-cycle stall. Refill reads are issued
ahead of need up to the hazard tracker's refill records, with ``axi_rready`` low when the read staging
macro is full. A record is freed once the last R beat of its refill has come and its merge has started.
Every record holds a context whose refill is pending, so with one record per context the records never
run out. At 0.7 beats per cycle a DRAM latency of 100 cycles needs only 70 beats in flight, so one refill
issued ahead covers it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 40 18 18

   * - clock
     - period
     - logic
     - resets
     - scan chains
   * - ``clk``
     - 909 ps
     - ingress, directory, hazard tracker, banks, spill, refill, drain, register file
     - ``rst_n``, ``link_rst_n``
     - 0 to 23
   * - ``ft_clk``
     - 1000 ps
     - feed-through register stage
     - ``ft_rst_n``
     - 24
   * - ``ring_clk``
     - 5000 ps
     - ring side of the ring node
     - ``ring_rst_n``
     - 25

The only data crossing is the register access between the ring node and the register file. It uses a
four-phase request and acknowledge with two-flop synchronizers, and the address and data are held stable
while the request is high. The feed-through never meets the other clocks.

Each reset is synchronized by ``pce_reset_sync`` in its own domain, and every flop has a synchronous reset
because the ASAP7 scan flop has no asynchronous reset pin. The clock gate wrapper ORs the synchronized
reset into its enable, so a gated register group still receives clocks and clears in reset. In the ``clk``
domain the gates take a copy of the core reset from a register of their own, equal to the core reset in
every cycle, because a gate is clocked well ahead of its registers and cannot wait for the reset's buffer
tree across the whole domain. The ``clk``
domain has two synchronized resets. The link reset clears the AXI edge with its owed counts, the ingress
in-burst flag and the drain edge's chunk position. The core reset, for everything else, is the OR of the
synchronized ``rst_n``, the link reset, and the condition that the AXI edge still owes transfers or a cut
drain chunk is unfinished. In ``test_mode`` each synchronizer passes its reset pin straight through.

Reset inputs and the crossing are constrained with ``set_max_delay`` of one destination period and
``set_false_path -hold``. The ready inputs ``drn_ready``, ``axi_awready``, ``axi_wready`` and
``axi_arready`` drive the load enables of their edge output registers directly, because a registered ready
would lose or repeat a beat. These paths are timed like any other input path, with their own budget below.

Clock trees
~~~~~~~~~~~

Each clock has its own tree from its pin on the north edge. From release 1.2 on, the flow builds ``clk`` and
``ft_clk`` as the built distribution below: a scripted H-tree to 16 taps with the clock gates copied by tap, the
SRAM clock pins on branches of their own, and one ``ft_clk`` block. ``ring_clk`` keeps the tree builder's tree.
Release 1.1 had the tree builder's trees for every clock, with the SRAM clock pins on the register tree at the
depth of the registers around them. In both, the edge registers of the west, east and south ports sit near the
mean arrival, since every port budget counts from the mean clock arrival at the registers and sign-off holds
port registers within 5 % of the period or 30 ps of that mean. Each tree is held to a skew of at most 5 % and an insertion delay of at most 30 % of
its period (``clk`` 45 ps and 273 ps, ``ft_clk`` 50 ps and 300 ps, ``ring_clk`` 250 ps and 1500 ps). With 5 %
OCV on a fully unshared tree of 30 % of the period, the derate costs at most 3 % of the period, so skew and
derate together stay within 8 %. The constraints are read again after the tree is built, so the port budgets
follow it. Clock nets are routed on M5 to M7 only. Those layers pass over the macros, so a clock net never
detours round a bank pair below M5, which in run 005 had tripled the ``ft_clk`` skew between the tree and
global routing.

The trees of run 029 (release 1.2), routed and extracted at SS, are given below (the finish stage's summary
over registers, and the targets check over every clock sink, the SRAMs and both clock edges included). The port
registers stay well within the sign-off limit of their mean (24.8 ps for ``clk`` against 45.5 ps, 3.5 ps for
``ft_clk`` against 50 ps), and ``ft_clk`` meets both of its targets, but the ``clk`` tree misses both of its own,
as ``signoff/pending`` records. With a ``clk`` register skew of 46.4 ps and the OCV derate on up to 329 ps of
unshared tree, skew and derate take up to 9 % of the period instead of the 8 % planned (14 % in release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - clock
     - registers, min to max (ps)
     - mean (ps)
     - insertion, all sinks (ps)
     - skew, all sinks (ps)
   * - ``clk``
     - 282.6 to 329.0
     - 308.4
     - 368.8 (target 273)
     - 69.0 (target 45)
   * - ``ft_clk``
     - 153.3 to 159.9
     - 156.4
     - 176.1 (target 300)
     - 15.2 (target 50)
   * - ``ring_clk``
     - 136.1 to 158.1
     - 151.1
     - 169.6 (target 1500)
     - 40.0 (target 250)

The SRAMs are clocked 26.5 ps ahead of the mean register to 0.3 ps after it (run 029). In release 1.1 (run 014)
the ``clk`` tree reached 456.7 ps of insertion and 176.9 ps of skew, ``ft_clk`` 92.0 ps of skew, and the bank
SRAMs were clocked 36 to 93 ps after the mean register.

The targets check's figures over the routed runs, with the change that each run made to the trees:

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 16 16

   * - run
     - change to the trees
     - ``clk`` insertion (ps)
     - ``clk`` skew (ps)
     - ``ft_clk`` skew (ps)
   * - 005
     - the stock tree, clock nets on any layer
     - 481.9
     - 136.5
     - 269.2
   * - 007
     - clock nets on M5 to M7 only in global routing, the wire that the tree is built for; SRAM clock pins
       kept above their nearest leaf buffer, after a variant that hung them one or two levels up was taken
       through global routing and lost more setup than it saved hold
     - 475.3
     - 148.7
     - 63.4
   * - 008
     - a root buffer beside each clock pin, the two ``ft_clk`` branches balanced before global routing, scan
       chains stitched again by leaf clock
     - 454.4
     - 173.8
     - 96.5
   * - 010
     - the ECO stage moves late port registers one tree level up and far clock sinks to a nearer buffer
     - 446
     - 166
     - 95
   * - 013
     - as 010, with the untouched clock wires kept through the ECO stage's reroute (from run 012)
     - 451.1
     - 171.5
     - 70.5
   * - 014, 016
     - as 013, from an empty build folder
     - 456.7
     - 176.9
     - 92.0
   * - 022
     - SLVT clock gates, far gates onto a near buffer of their level, SRAM clock branches by measured arrival
       (not signed off, not in the flow)
     - 415.3
     - 154.2
     - 129.6
   * - 027
     - the built distribution below (not signed off)
     - 347.2
     - 81.4
     - 16.2
   * - 029
     - as 027, with no clock edit in the ECO stage and the feed-through port buffers kept (release 1.2)
     - 368.8
     - 69.0
     - 15.2

Where the skew grows was traced sink by sink on run 014's databases (``runs/014_clock_growth.rst``). The
``clk`` register skew is 77.1 ps after the tree stage, 119.3 ps at global route and 127.5 ps on the routed block
before the ECO stage, whose clock edits bring it back to 92.0 ps. Of the variance of the growth, 0.95 lies in the
tree above the leaf buffers and 0.01 in the leaf wires, which are routed within 1 % of their estimate. Most of it
comes from two nets into the bank 1 and bank 2 clock gates, which the tree builder drew across a macro pair and
which were routed at 1.8 and 2.1 times their estimated length, and the growth is already there after global
routing. The bank SRAMs were late for a like reason: each SRAM buffer sat at the macro's north edge on a net one
level above the leaves, up to 60 um from it, and that wire grew by up to 48.6 ps.

Four tree-stage attempts on run 014's placement answered those causes (``runs/017_clock_attempts.rst``): SRAM
clock branches of their own from the ungated tree, chosen by measured arrival so that each SRAM is clocked about
30 ps ahead of the registers that it exchanges data with (run 017); SLVT clock gates (run 018); far gates moved
to a near buffer of their level and a tree hold margin of 6 ps, which covers the drift of 99 % of the
near-critical endpoints (run 019, ``runs/014_hold_drift.rst``); and branches fed from within 70 um with
repeaters (run 020). With the SRAMs clocked ahead, their inputs no longer need delay cells for the macro's
50 ps of hold, and the hold buffers at global route fell from 6,984 to between 1,764 and 3,193. Every attempt
made ``ft_clk`` worse at global route, although none changed its tree. Run 019's tree stage was built to GDS as
run 022. It is compared with run 014 below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (SS unless named)
     - run 014
     - run 022
   * - ``clk`` insertion and skew, every sink
     - 456.7 ps, 176.9 ps
     - 415.3 ps, 154.2 ps
   * - ``clk`` register skew
     - 92.0 ps
     - 116.8 ps
   * - ``ft_clk`` skew, every sink and registers alone
     - 92.0 ps, 68.4 ps
     - 129.6 ps, 108.7 ps
   * - port registers from the mean, ``clk`` (limit 45.5 ps) and ``ft_clk`` (limit 50 ps)
     - 38.9 ps, 42.8 ps
     - 39.0 ps, 81.6 ps
   * - tree buffers, dummy loads, delay buffers of the tree builder
     - 825, 611, 17
     - 825, 611, 16
   * - hold buffers after the tree, at global route, routed
     - 6,167, 6,984, 7,215
     - 1,802, 1,951, 2,362
   * - cells, cell area
     - 65,789, 9,603.7 um2
     - 60,941, 9,108.0 um2
   * - clock network power and total power at TT
     - 11.0 mW of 109.6 mW
     - 11.0 mW of 108.6 mW
   * - setup WNS at SS, hold WNS at FF (flow)
     - +8.7 ps, +1.3 ps
     - +11.7 ps, -9.0 ps

Run 022 fails sign-off on hold, on ``ft_clk``'s port register spread and on clock pin slew
(``runs/022_sram_branch_flow.rst``). ``ft_clk``'s north branch came out late at one ``ft_out`` register, the ECO
stage moved it one level up and left a hold miss of 9.0 ps at FF on its scan link, and the registers behind the
ring node's access gate, which the tree stage had moved onto the long net into the bank 1 parity gate, reached
66.6 ps of clock pin slew at TT against 60. The flow therefore keeps run 014's trees.

The best figures are ``clk`` insertion 347.2 ps (run 027, not signed off), ``clk`` skew 69.0 ps and ``ft_clk``
skew 15.2 ps (run 029, release 1.2); in signed-off trees the best ``clk`` insertion is also run 029's, 368.8 ps.
Only the ``ft_clk`` skew is within its target. The
``clk`` insertion target was not reached by one tree from one pin on the north edge to 10,740 flops and 11
SRAM clock pins over a 248 x 186 um core with a clock gate level on every gated branch: the mean register
arrival alone is 302.8 ps in run 022, 315.4 ps in run 014 and 286.5 ps with the built distribution (run 027),
above the 273 ps target. In release 1.1's trees the ``clk`` skew is set by the gate feeds that cross the bank
row and by the late bank SRAMs, and the ``ft_clk`` skew by the spread between its branch to the registers on the
south edge and its branch to those in the bank row. The built distribution below answers both and signed off in
run 029. Its ``clk`` skew over every sink comes from the local trees and the taps' unequal loads, as read at the
tree stage of runs 025 and 028, with both clock edges and the SRAMs added to the registers' 46.4 ps. The ``clk``
targets stay open in ``signoff/pending``.

Built distribution
^^^^^^^^^^^^^^^^^^

This is the structure of the ``clk`` and ``ft_clk`` trees from release 1.2 on, built in runs 025 to 029. It replaces the tree builder's own
top level and its balancing with a top level that the tree stage builds by script, and leaves the tree builder
only the local trees below the clock gates. ``ring_clk`` keeps its tree. The figures come from run 014's placed
database, read by ``scripts/clock_sinks.tcl`` and laid out by ``scripts/clock_plan.py``
(``runs/025_clock_plan.txt``).

The ``clk`` sinks are 10,740 registers and 11 SRAM clock pins. 8,172 registers sit behind 33 clock gates: 29
gates of 256 to 798 registers, each mostly one 256-bit bus, and the four ring node gates of 16 to 43. The other
2,568 registers are ungated. The core is 247.7 x 185.8 um, and the bank row covers its north 84 um apart from
the four bank channels and the 21 um at each end.

Taps. The 16 taps stand on a grid of four columns and four rows. The columns are the centres of the four
bank channels (x 48.833, 100.295, 151.757 and 203.219 um, one bank pitch apart), because only the channels
have rows for cells in the bank row. The rows are at the quarters of the core height (y 24.84, 71.28, 117.72
and 164.16 um). Each tap serves the registers nearest to it: 51.5 x 46.4 um for the inner columns and 72.4 x
46.4 um for the outer ones, which reach the core's east and west edges, so a corner register lies up to 70 um
from its tap. Sink density is not even: the taps hold 111 to 1,299 registers
(north row first).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - tap row
     - column 1
     - column 2
     - column 3
     - column 4
   * - y 164.16
     - 183
     - 127
     - 111
     - 169
   * - y 117.72
     - 1,299
     - 581
     - 461
     - 1,194
   * - y 71.28
     - 1,196
     - 1,101
     - 663
     - 955
   * - y 24.84
     - 761
     - 716
     - 470
     - 753

Density is met by the number of group drivers at a tap, not by moving the taps, since equal wire needs the
taps on a symmetric grid: a tap drives 2 to 22 group drivers of at most 96 registers each.

Top level. A root buffer beside the ``clk`` pin (x 95.9 um on the north edge) drives a 122 um trunk down the
bank 1 channel and along the spine to the centre buffer at (126.026, 94.500). Below it the top level is an
H-tree: horizontal branches of 51.5 um on M6 to x 74.564 and 177.488 on the spine, vertical branches of 46.4 um
on M7 to y 48.06 and 140.94, horizontal branches of 25.7 um to the four channel columns, and vertical branches
of 23.2 um to the taps. Every tap is 146.9 um of wire from the centre. Buffers stand at the nodes that fall on
cell rows: the centre, the two first-level nodes on the spine, the eight third-level nodes in the channels and
the south region, and the taps. The second-level nodes in the bank row lie on the macros' shared edges, which
have no rows, so the first-level buffers drive an H of their own (195.7 um of wire to four loads, each at 72.1
um). Every other buffer drives a straight branch with equal wire both ways: 1 root, 1 centre, 2 first-level, 8
third-level and 16 tap buffers, all SLVT (BUFx16f at the third level, BUFx24 elsewhere). The top-level and tap
nets carry a non-default rule of double spacing. Double width as well left 507 rectangle-only violations on M4
and M5 along them at the tenth iteration of run 026's detailed route, so the wires keep the layer's width. The global router has no layer range for single
nets, so they share the clock nets' M5 to M7 with the local trees.

Clock gates. Every gate is copied so that each copy drives one compact group at one tap. A gate's registers are
split by tap; a tap's share of fewer than 16 registers joins the same gate's nearest share, and a share of more
than 96 is halved across its longer side until each part holds 96 or fewer. The ungated registers are grouped
the same way. This gives 179 groups of 16 to 94 registers (median 57, longer side 18.6 um at the median): 133
gate copies of the 33 gates (1 to 12 copies a gate, the original counted among them) and 46 ungated groups. Each
copy is an ICGx3 in SLVT with the original's enable and scan enable nets and stands next to its tap (the
original gate is swapped to the same cell); each ungated group has a BUFx8 in SLVT there in its place. The tree builder then builds one local
tree on each group's net (``clock_tree_synthesis -clk_nets``), with no dummy loads, so that every register is
clocked through the same stages: root, centre, first level, third level, tap, gate or its stand-in, and the
local tree. No sink
is left to the tree builder's own top level, and the gated and ungated registers meet no balancing cells.

Copies share the gate's enable, so the enable net fans out to up to 12 gates, and its setup is timed to each
copy's clock pin, one group driver and a local tree ahead of the registers. In scan shift at 100 MHz every copy
is held open by its scan enable pin, and the copies are clocked at the same depth, so a chain that crosses
groups sees the tree's skew as in functional mode.

SRAMs. Each SRAM clock pin gets a branch of its own from its nearest tap: a buffer next to the tap drives the wire
to a buffer beside the pin (31.6 um for the bank SRAMs, from the north tap of their channel; 11.4 um for the
directory SRAM and about 34 um for the staging SRAMs). That is two stages after the tap against three for the
registers, and the missing stage and the gate's extra delay set the SRAM about 30 ps ahead of its registers, the
lead that run 019 measured to take away most delay cells at the SRAM inputs. The lead adds to the read paths,
which start with the macros' 218 ps clock-to-output, and takes from the write paths, while the macros' 50 ps
input hold is covered by the lead together with the registers' clock-to-output.

``ft_clk``. The 272 feed-through registers and the two flops of their reset synchronizer are moved by script into
one compact block in the spine column: x 100 to 152 um under the feed-through pins, in 28 rows from y 84.9 to
92.4 um, each bit under its own pin column, just below the ``clk`` spine so that the centre and first-level
buffers keep their sites. The gate ahead of each register and the inverter behind it move with it, and the
repeaters that placement left on those paths are removed for the drive repair to place again. Both budgets outside the block are 450 ps, so the block stands at the half
height, about 94 um of wire from the ``ft_in`` pins on the north edge and from the ``ft_out`` pins on the south
edge, each within the 520 ps inside. The registers are found by query as the sinks of the ``ft_clk`` pin. A root
buffer beside the ``ft_clk`` pin drives a trunk down the bank 1 channel to a buffer at the block, and the tree
builder builds one tree from there to all 274 sinks.

Insertion budget at SS, from the cells' tables at the loads above and 12 to 19 ohm/um of wire, for a register
of an average group (the latest group's local tree is up to 20 ps slower):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - ``clk`` register
     - ``clk`` SRAM
     - ``ft_clk``
   * - pin buffer and trunk (122 um, 94 um for ``ft_clk``)
     - 40 ps
     - 40 ps
     - 35 ps
   * - centre buffer and its branch (103 um, 17.7 fF in run 026)
     - 36 ps
     - 36 ps
     -
   * - first-level buffer and its H (196 um, 33.6 to 37.8 fF in run 026)
     - 45 ps
     - 45 ps
     -
   * - third-level buffer and its branch (46 um)
     - 25 ps
     - 25 ps
     -
   * - tap buffer
     - 28 ps
     - 28 ps
     - 30 ps (block buffer)
   * - group driver (gate copy or stand-in)
     - 30 ps
     - 30 ps (branch buffer)
     -
   * - local tree, root and leaf level
     - 60 ps
     - 30 ps (pin buffer)
     - 90 ps (three levels)
   * - insertion
     - 264 ps
     - 234 ps
     - 155 ps
   * - target
     - 273 ps
     -
     - 300 ps

Skew budget for ``clk`` over every sink, against 45 ps: the top level adds 5 ps (taps with 2 to 22 loads),
group drivers 5 ps (gate against stand-in), the wire from the group driver to the local tree's root 5 ps (up
to 30 um), local trees 15 ps and routing 10 ps, which leaves the SRAM lead to be held within the 45 ps around
the registers. ``ft_clk``'s skew target of 50 ps is for one tree over a block of 52 x 7.6 um.

At the tree stage of run 025 (``scripts/tree_groups.tcl``, placement parasitics) the tap outputs spread over 16.4
ps (190.2 to 206.6 ps), about 10 ps of it between the two halves of the H, whose first-level nets were
estimated at 33.6 and 37.8 fF. The gate copies took 19.1 to 25.0 ps and the stand-ins 24.3 to 31.8 ps, and the
local trees 38.0 to 57.5 ps, growing with the group's size, although every one came out with a root and a leaf
level. The local trees are therefore the largest term. Groups of 16 to 40 registers did not narrow them (40.7
to 59.6 ps in run 028, ``runs/028_tree_attempt.rst``): with the copies fixed beside their taps, the taps' loads,
3 to 38 groups, spread the tap delays over 17.3 ps. The flow keeps groups of 16 to 94. Run 026's rule of double
width, before it was cut to double spacing, gave a tree stage 31 ps earlier and 10 ps narrower than the flow's,
so wider top-level wires on M6 and M7 are the next step; a width of 0.16 um there stopped the global route
(GRT-0228).

Run 027 took the distribution to sign-off (``runs/027_built_tree_signoff.rst``). Against run 014 it took the
routed cells from 65,789 to 60,831 and the hold buffers from 7,215 to 2,149, the ``clk`` insertion and skew over
every sink from 456.7 and 176.9 ps to 347.2 and 81.4 ps, and the ``ft_clk`` skew from 92.0 to 16.2 ps, within
its target. The clock network's power rose from 11.0 to 12.0 mW and the total fell from 109.6 to 109.2 mW. It
failed sign-off on hold at FF (-3.9 ps on 10 register pairs) and on 81 feed-through inputs without a port
buffer. The hold miss came from the ECO stage, which moved one gate copy to the neighbouring tap as a far clock
sink, where the routed H arrives 25.6 ps later at FF, and the port buffers were removed with the feed-through
repeaters. Both are fixed at their causes: the ECO stage makes no clock edit on the built trees (it removed the
gate swaps, the port register moves, the far-sink moves and the splits of clock nets, since each move across a
tap or a level breaks the equal stages), and the feed-through move keeps the buffer on each port's net. Run 029
(``runs/029_release.rst``), one ``make signoff`` of that flow, signed off with 60,877 cells, 2,194 hold buffers,
setup +16.1 ps at SS and hold +7.8 ps at FF, and is release 1.2. Its ECO report shows no clock edit, and ten
registers upsized in place on their leaf nets. From commit d6b27bc on, the ECO stage makes one clock edit
inside a leaf: registers whose clock pin reads over 54 ps at SS or FF move to a buffer halfway between their
leaf driver and their centre. In run 037 that moved the five far registers of one ring node leaf, 18 ps later
at SS.

The tree stage numbers each tap's group drivers in the order of the groups, and each number sets a driver's
slot beside its tap. Until commit 80b401b that order came from sorting object handles, which carry memory
addresses, so each run drew another arrangement from the same placement. Release 1.3 (run 035) is one such
draw, with ``clk`` insertion 388.7 ps and skew 101.9 ps over every sink, and a mean register at 308.5 ps. The
name order of commit 80b401b gave run 036 345.7 ps and 89.7 ps, with the mean register at 276.4 ps in the
final report, but that run failed sign-off on slew (``runs/035_clean_signoff.rst``). The two runs share their
placement and differ only in the order of the same groups, so the slots of the group drivers beside their taps
moved the insertion by about 40 ps. Release 1.4 (run 037) keeps the name order and signs off with 348.6 ps and
93.4 ps, and its mean register arrives at 276.6 ps. The slots are not yet chosen by distance to their groups.

Test
~~~~

Every flop is scanned, and clock gates are the wrapper's ICGx1 on every register group with an enable, with
SE on ``scan_en``. No chain mixes clocks, so no lockup latches are needed.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - chains
     - clock
     - length
   * - 0 to 23
     - ``clk``
     - at most 600 flops each, so up to 14,400 core flops, balanced by the flow
   * - 24
     - ``ft_clk``
     - 272 register flops and the reset synchronizer
   * - 25
     - ``ring_clk``
     - the ring side of the ring node and its synchronizers

At the 100 MHz shift clock a 600-flop chain loads in 6 us. If synthesis gives more than 14,400 core flops,
the chain count is revised here. As built in run 007 the block has 11,173 flops. The core chains hold
10,733 of them, 448 in each of chains 0 to 22 and 429 in chain 23, chain 24 holds 274 and chain 25 holds
166, so the longest chain loads in 4.48 us and the chain count stands.

Floorplan
---------

Outline
~~~~~~~

The outline is a 4:3 rectangle sized for 47 % utilization, macros included. With W the width, the core area
is W x 0.75 W = A / 0.47, where A is the cell area plus the macro area.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - first estimate
     - from trial synthesis
   * - macro area at B = 4
     - 14,416 um2
     - 14,416 um2
   * - cell area
     - 7,584 um2
     - 6,815 um2
   * - A
     - 22,000 um2
     - 21,231 um2
   * - core area A / 0.47
     - 46,809 um2
     - 45,172 um2
   * - core W x H
     - 249.8 x 187.4 um
     - 245.5 x 184.1 um

The first estimate rounds to 250 x 188 um. The floorplan script applies the same formula to the
synthesized area, rounds the height to whole rows of 0.27 um, and adds a margin of 40 sites (2.16 um) at
each side and 6 rows (1.62 um) at top and bottom, which keeps the die at 4:3. The outline is fixed at RTL
freeze from the trial's cell area.

The outline was frozen at RTL freeze from the synthesized area of run 003 (21,643 um2 with macros): a core
of 688 rows of 4,587 sites, 247.698 x 185.760 um, and a die of 252.018 x 189.000 um. The floorplan script
now takes these numbers from the flow settings instead of the formula.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - run 007
     - area (um2)
     - share of the core
   * - synthesized cells and macros, at the floorplan
     - 21,619
     - 47.0 %
   * - placed cells and macros
     - 22,732
     - 49.4 %
   * - routed cells and macros
     - 24,254
     - 52.7 %
   * - routed cells in the core outside the macros
     - 9,838 of 31,596
     - 31.1 %

The core is 46,012 um2 and the die 47,631 um2, with the 4:3 ratio kept (1.3334).

Macro placement
~~~~~~~~~~~~~~~

The bank row stands along the north edge, banks 0 to B-1 from west to east. Each bank is a pair of
256x128 macros, the west one mirrored (MY) and the east one in R0, so both have their pins toward a
channel of about 18 um between them that holds the bank pipeline. A bank is then 2 x 16.72 + 18 = 51.44 um
wide and 84 um tall, and the row is 205.8 um at B = 4 and 257.2 um at B = 5. The row is centred, and the
floorplan script stops if the row and a 2 um halo at each end are wider than the core. The macro clock
pins lie at the north end of each channel.

Below the banks a horizontal spine about 40 um tall carries the shared buses. The south region, 63 um tall
at B = 4, holds the two staging macros flush with the south edge in its corners, spill to the west (MY)
and refill to the east (R0), so that both have their pins toward the feed-through column. The AXI pins lie
between each macro and the column. A first placement had the macros beside the column with the AXI pins
under them, and global routing then overflowed in the 1.6 um strip between the macros and the die edge,
where the pin nets had to jog sideways. The directory macro stands 15 um east of the spill macro with the
lookup logic around it, the hazard tracker is in the centre and the drain logic is to the east. The height adds up as 84 um of banks,
40 um of spine and 46.8 um of staging macro, 170.8 um against 187.4 um.

As built (run 007), the bank pitch is 51.462 um and the channel 18.002 um, because both round up to whole
sites. The row spans x 23.112 to 228.940 um, 205.8 um of the 247.7 um core, with 20.9 um to spare at each
end, and stands at y 103.152 to 187.152 um under the core's top at 187.380 um. The staging macros stand at
y 1.632 um, the spill macro at x 4.158 um and the refill macro ending at x 247.846 um, 2 um inside the core.
The directory macro stands at x 52.434 um and y 21.600 um, 15.0 um east of the spill macro. The band
between the staging macros and the bank row is 54.7 um tall, against the 40 um of spine planned.

Spine
~~~~~

The spine carries the ingress bus, the refill bus and the read-out bus, 768 wires, and about 100 control
wires to the bank queues, on the horizontal layers M4 and M6.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - layer
     - pitch
     - tracks in 40 um
     - for signals
   * - M4
     - 48 nm
     - 833
     - 833, the grid has no M4 straps
   * - M6
     - 64 nm
     - 625
     - 437 with straps at the 30 % cap
   * - total
     -
     - 1458
     - 1270

The buses take about 870 of 1270 tracks, 69 %, which leaves room for local routing of the ring node and the
feed-through stage in the spine. The feed-through crosses the bank row, the spine and the south region on
the vertical layers over the macros, which obstruct only M1 to M4. Its input and output pins share x positions
at a pitch of 0.192 um (four M5 tracks), so the 272 bits form a straight column 52.0 um wide in the middle of
the block (x 99.996 to 152.028 um in run 007), and the register stage sits on that column in the spine. With
the straps on 26.6 % of the M5 tracks, each bit has about three free M5 tracks. Global routing of run 007
ended with no overflow.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 48

   * - edge
     - ports
     - pins
     - placement
   * - west
     - ingress
     - 295
     - on M4 and M6, along the spine
   * - east
     - drain
     - 291
     - on M4 and M6, along the spine
   * - south
     - AXI (682), feed-through out (272)
     - 954
     - feed-through in the middle on M5, AW, W and B to the west, AR and R to the east, on M5 and M7
   * - north
     - ring (130), feed-through in (272), scan and test (54), clocks and resets (7)
     - 463
     - over the bank row, feed-through in the middle on M5, ring with ``ring_clk`` and ``ring_rst_n`` to
       the east, the rest to the west

The ingress and drain pins stay below the bank row and above the staging macros. On the south edge the 358
write channel pins have the 57 um between the spill macro and the feed-through column, and the 324 read
channel pins the 57 um between the column and the refill macro, where two layers at a spacing of two tracks
need about 40 um.

Port budgets
~~~~~~~~~~~~

The budgets outside the block are the specification's. What remains inside is the period less the outside
budget and the setup uncertainty, and it must hold the pin buffer, the wire to the edge register and its
setup, or the clock to output and the wire to the pin.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - interface
     - period
     - outside
     - inside
     - notes
   * - ingress
     - 909 ps
     - 364 ps (40 %)
     - 518 ps
     -
   * - drain
     - 909 ps
     - 409 ps (45 %)
     - 473 ps
     - ``drn_ready`` to about 290 load enables
   * - AXI
     - 909 ps
     - 500 ps (55 %)
     - 382 ps
     - ``axi_wready`` to about 290 load enables
   * - feed-through
     - 1000 ps
     - 450 ps in, 450 ps out
     - 520 ps
     -
   * - ring
     - 5000 ps
     - 2500 ps
     - 2350 ps
     -
   * - scan
     - 10 ns
     - 50 %
     - 4.7 ns
     -

The constraints round each percentage up to a whole picosecond, so the drain budget is applied as 410 ps.
Port drivers are ``BUFx2_ASAP7_75t_R`` with 10 fF loads. The ready-to-enable paths are the tightest, so
their edge registers are placed next to their pins.

Layers and power
----------------

Layer stack
~~~~~~~~~~~

The kit set-up step derives the seven-layer technology LEF, RC set-up and GDS layer map from the installed
kit into the build directory, removing M8, M9 and the vias above M7. The kit's DRC and LVS decks apply
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - layer
     - direction
     - pitch
     - use
   * - M1
     - vertical
     - 36 nm
     - cell pins and rails
   * - M2
     - horizontal
     - 36 nm
     - rails and signals
   * - M3
     - vertical
     - 36 nm
     - signals
   * - M4
     - horizontal
     - 48 nm
     - signals, spine, macro pins and supply stripes
   * - M5
     - vertical
     - 48 nm
     - signals, feed-through, straps over macros
   * - M6
     - horizontal
     - 64 nm
     - signals, spine, straps
   * - M7
     - vertical
     - 64 nm
     - signals, feed-through, straps, feed points

Power grid
~~~~~~~~~~

Power arrives at bump feed points on M7 at a 40 um pitch, VDD and VSS alternating, over the whole block
including the macros, which gives about 30 points at B = 4. The grid uses M1 and M2 rails along the cell
rows and M5, M6 and M7 straps everywhere. Over each macro the M5 straps reach its M4 supply stripes and are
tied to every M6 strap that they cross. The straps are sized to about 28 % of each layer's tracks (14 % per
rail), close to the 30 % cap, and the M7 straps are pitched so that a pair lies under every column of feed
points.

A 256x128 macro at full access rate draws 4 mW, about 5.7 mA at 0.7 V. Fed by M5 alone from one end over its
84 um height it would drop about 44 mV against a budget of 21 mV (3 % of 0.7 V). A mesh at about 15 % of
tracks per rail drops about 2 % by hand estimate, which is why the straps stay near the cap. The static
IR figure of record is the sign-off run with the feed points on M7, and the track-usage report gives the
strap share. A bump's pad, taken as 10 um square, covers two M7 straps of its rail, and each is fed at three
points along the pad. With one point a bump, the run 005 layout dropped 3.98 % on VDD and 4.33 % on VSS.
With the pad, the same layout dropped 1.98 % and 2.01 %, so most of the drop lies in the spreading from a
single point into one 0.544 um strap rather than in the mesh.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - layer
     - strap width (um)
     - spacing (um)
     - pair pitch (um)
     - share of tracks, run 007
   * - M5
     - 0.216
     - 1.224
     - 2.88
     - 26.6 %
   * - M6
     - 0.288
     - 1.44
     - 3.456
     - 29.6 %
   * - M7
     - 0.544
     - 2.016
     - 5.12
     - 27.6 %

The track shares are those of the track-usage report. The 40 um bump grid gives 6 columns by 5 rows on
the frozen core, 30 bumps with 90 feed points for each rail. In the run 007 sign-off the static drop at TT
was 1.90 % on VDD (13.3 mV) and 1.95 % on VSS (13.6 mV), and the chip's share of the limit that this leaves
is given in the Goshawk-PCE integration notes. Both figures are estimates, because the SRAM power is taken
from the figures below rather than from a model of the macros.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - macro
     - count
     - each
     - total
   * - ``fakeram_256x128``
     - 8
     - 4 mW
     - 32 mW
   * - ``fakeram7_64x256``
     - 2
     - 3 mW
     - 6 mW
   * - ``fakeram_32x46``
     - 1
     - 0.5 mW
     - 0.5 mW

The workload run of the run 007 sign-off gave 111.1 mW at TT, 72.7 mW of it in the macros, an estimate on
the same grounds.

Bank count
----------

The bank count sets the size more than anything else. The table gives the trial synthesis at each bank
count (``make synth NUM_BANKS=B``, cells counted by Yosys after mapping, before scan and placement
buffering). The macro area and the bank row follow from the macro sizes, and the outline from the formula
above.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 14 14 18 18

   * - B
     - macros
     - macro area (um2)
     - cells
     - cell area (um2)
     - core W x H (um)
     - bank row (um)
   * - 3
     - 9
     - 11,607
     - 47,727
     - 6,344
     - 225.7 x 169.3
     - 154.3
   * - 4
     - 11
     - 14,416
     - 51,197
     - 6,815
     - 245.5 x 184.1
     - 205.8
   * - 5
     - 13
     - 17,225
     - 54,754
     - 7,310
     - 263.9 x 197.9
     - 257.2

At B = 5 the row leaves about 7 um of the 264 um core width, and at B = 3 the south region below the
row is 85 um tall against the 46.8 um staging macros, so every count fits an outline sized for it. B = 4
is chosen. It gives exactly the 11 macros of the estimate, and its 51,197 synthesized cells are the nearest
to 48,000 of the counts with that macro number, 7 % above it before scan and placement buffering. B = 3
would come nearer in cells (47,727) but with 9 macros and three quarters of the spill bandwidth. The banks
bound the spill rate at B/4 beats per cycle (0.75, 1.0 and 1.25, capped at one by the ingress), and B = 3
and 4 reach 0.7 of their bound, B = 5 not (Throughput).

The outline was frozen for B = 4, so only B = 4 is built to GDS. At B = 5 the bank row, 257.3 um at the
built pitch, does not fit the 247.7 um core and the floorplan stops. At B = 3 the tree stage stops,
because it needs eight bank macros. The RTL and the testbench run at all three counts.

Size
~~~~

The planned size of about 48,000 placed cells was an estimate, and it is corrected here to the measured
figure of run 007: 55,626 placed cells, 16 % above the estimate. The same run has 53,997 cells after
synthesis, 66,903 after the clock tree and its repair, and 67,911 after global routing and its repair,
which is also the routed count. The correction rests on the trial counts of runs 001 to 007 at B = 4, as
the table of runs in ``runs/`` gives them.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 16 22 22

   * - run
     - RTL
     - synthesized
     - placed
     - after the clock tree
     - after global route
   * - 001
     - be4f57d
     - 51,197
     - 53,433
     - not built
     - not routed
   * - 002
     - 2c23146
     - 50,683
     - 51,528
     - not built
     - not routed
   * - 003
     - 61a321c
     - 54,310
     - 55,145
     - 67,626
     - did not converge
   * - 004
     - 61a321c
     - 54,310
     - 55,795
     - not saved
     - not routed
   * - 005
     - 7ffc158
     - 54,479
     - 56,108
     - 67,211
     - 69,571
   * - 006
     - 7ffc158
     - as 005
     - as 005
     - 63,982
     - 67,382
   * - 007
     - 7ffc158
     - 53,997
     - 55,626
     - 66,903
     - 67,911
   * - 008
     - c57636c
     - 53,898
     - 55,449
     - 64,109
     - 65,533
   * - 009
     - c57636c
     - as 008
     - as 008
     - as 008
     - 65,533
   * - 010
     - c57636c
     - as 008
     - as 008
     - as 008
     - 65,756
   * - 011
     - c57636c
     - 53,898
     - 55,449
     - 64,109
     - 65,876
   * - 012
     - c57636c
     - as 011
     - as 011
     - as 011
     - 65,772
   * - 013
     - c57636c
     - as 011
     - as 011
     - as 011
     - 65,772 (swaps only)
   * - 014
     - c57636c
     - 53,898
     - 55,449
     - 64,109
     - 65,789

Run 004 reused the synthesis inputs of run 003, and run 006 the placement of run 005. The hold selects
that came with the registered clock gate enables of run 003 added about 3,600 cells. From placement to the
repaired tree, run 007 adds 1,465 cells with the tree and 9,812 in its timing and drive repair, which in
run 005 went mostly to hold buffers on the SRAM data inputs. Run 008 stitches the scan chains again by
leaf clock once the tree is built, which takes the hold buffers after the tree from 8,791 to 6,167 and the
repaired tree from 66,903 to 64,109 cells, and its routed block has 65,533 cells against 67,911. This
recovered area (9,572 um2 of cells routed against 9,838) is counted as such and is not a change of the
planned size. Run 009 reused run 008's routed block and changed only cell flavors in place. Run 010 reused
it too, and its ECO stage added 223 hold delay cells and resized 25 drivers before routing every net again.
Runs 011 and 014 rebuilt every stage from an empty build folder and came to run 008's counts up to the global
route; the last column of runs 010 to 014 is the count after the ECO stage.

The repaired RTL of commit c59ea39 places 57,066 cells, 18.9 % above the estimate, and its sign-off counts
55,253 synthesized cells, against 53,887 for the RTL of commit c57636c in run 029. Release 1.3 (run 035) has
61,428 cells after the clock tree and its repair and 62,924 routed, and release 1.4 (run 037) 62,719 routed.

``NUM_BANKS`` stays at 4, with its 11 macros. Nothing was padded or cut to approach the estimate, and
the outline, frozen from the synthesized area at 47 % utilization, is unchanged by the correction.

Flow
----

A make-driven Yosys and OpenROAD flow runs one Tcl script per stage, each reading the previous stage's
checkpoint and writing its own: kit set-up, synthesis, floorplan, power grid, placement with scan insertion
and stitching, clock tree, global route, detailed route, ECO, a hold round of flavor swaps in place, finish
(fill, extraction and GDS), and the
hand-off views (LEF abstract, Liberty, netlist, SPEF and SDC). Synthesis maps for delay with LVT cells and uses SLVT only where needed. The
floorplan script finds macros by master name and places them from the rules above.

ECO 1
~~~~~

ECO 1 adds a ``DRAIN_COUNT`` register of drained stripes at ``0x009``. It is deferred, and no build of the
block has it. Its patches in ``eco/``, its stage scripts (``flow/eco1*``), its sign-off configuration
(``signoff/pce_eco1.toml``) and its saturation check (``checks/drain_saturation.sh``) stay in the tree,
outside ``make signoff`` and CI, and run at commit 3787405.

The change is a functional ECO on the routed block of release 1.2, without a new floorplan, placement or
tree. The Makefile applies the RTL and testbench patches to a copy, which the release's own script
synthesizes. The changed registers are found by hashing their input cones by structure on generic
netlists of both RTLs, and their cones are copied from the patched netlist into the routed database. The
new cells are spread next to the cells they connect to and legalized with every other cell locked, the
added flops go on nearby leaf nets and into the existing chains, and timing repair holds every cell away
from the patch. Every signal net is then routed again and the release's closing rounds follow. The
sign-off configuration holds the result to release 1.2 with a ``[frozen]`` table.

Verification
------------

The interface specification and a transaction-level reference model come first. Two Murphi models cover
the stripe protocol (ownership, spill, refill, merge and drain order at two stripes and two contexts) and
the directory decision and one bank pipeline, cycle by cycle. The self-checking testbench is written from
the interface specification by an engineer other than the RTL's author. It drives every interface with
DRAM and drain back-pressure, checks every drained chunk and every DRAM slot against the reference model,
and measures the throughput figures as the interface specification defines them. Separate scripts run a
scan shift simulation through every chain, a four-state reset simulation in which no control output is
unknown after reset, and a spill-rate simulation over two whole stripes in each of 32 streams.

The ``link_reset`` run ends with the phase ``link_reset_at_ar``, in which the link reset reaches the flops at
the edge after the refill loads a read address. The core reset after it must end by the fourth edge, since a
link reset drops every AXI transfer and leaves nothing owed. The phase loads that address with ``axi_arvalid``
low. A load at the edge of an ``axi_arready`` handshake is not tested, because the DRAM model resets at the
pin, two edges before the design, and so withdraws ``axi_arready`` first.

Two mutants of the sign-off draw survive, and no test that keeps to the interface specification can catch
them:

* With the settle count condition of the ring node inverted, the settle after the acknowledge falls lasts
  one ``ring_clk`` cycle instead of two, so each response is due one cycle earlier. The interface
  specification bounds the response time only from above. Ready is still checked in every ring cycle from
  the accepted request until the response is due, so an access that meets a core reset is done or answered
  with status 3 as before. The second settle cycle covers the acknowledge and ready synchronizers resolving
  one cycle apart after metastability, which a zero-delay simulation never produces.
* With the ``DRAIN_SEQ`` write port of the drain enabled in reset, the first reset edge writes the last
  register access into its stream's next sequence number. The ring node's captured access clears at that
  edge, so at the second edge the port writes zero to stream 0 while the reset clears the others. A core
  reset lasts at least three cycles, because the pin must stay low for four, so the mutant differs only
  after a single-cycle reset.

The reference model keeps two simplifications that the interface specification does not share, and each
can report an error where the design is right. Neither shows in the runs of the sign-off bench, the fault
runs or the spill-rate check:

* It gives a new stripe its directory entry when beat 0 is taken, with a margin of 16 cycles for an entry
  freed just before, whereas the engine takes the entry when the first chunk is accepted, which can be
  hundreds of cycles later. With 2B + 1 streams over a stripe boundary at an R latency of 2,500 cycles, or
  with 32 streams and ``drn_ready`` toggling, the model then maps a later stripe to another entry and
  reports a DRAM slot that holds no partial parity of its stripe.
* It frees an entry when beat 127 of the drain is taken, whereas the engine frees it at the drain end, up to
  six beats earlier, so a stripe that waited for a free entry can be reported as taken while none was free.
