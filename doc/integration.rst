Goshawk-PCE integration
=======================

The parity cache engine is delivered as one hardened block, module ``pce``, on the seven-layer ASAP7 stack.
It sits between the host write data path to the west, the flash channel scheduler to the east, the DRAM
NoC port to the south and the register ring to the north, and it carries the host DMA bus from its north
edge to its south edge through one register stage. The ports and their behaviour are specified in the
Goshawk-PCE interface, and the floorplan, budgets and derivations in the Goshawk-PCE plan.

Every figure below names the run in ``runs/`` that made it. These notes describe release 1.4, commit
d6b27bc, built by run 037. Its RTL is still that of commit c59ea39, which repairs the faults found in run 033.
Its flow is that of release 1.3 (commit 0d3c918, run 035): the RTL built with a clock distribution of its own
(an H-tree to 16 taps, clock gates copied by tap, one ``ft_clk`` block), then an ECO stage that resizes
drivers, splits long data nets with buffers, adds hold delay cells and routes every signal net again, and a
hold round that swaps cell flavors in place. Release 1.4 adds two changes. The tree stage orders its clock
groups by instance name (commit 80b401b). The ECO stage also splits every net whose loads stay over 80 % of
the slew limit after sizing, and it moves the registers of a leaf whose clock pin slew reads over 54 ps at
SS or FF to a buffer halfway between their leaf driver and their centre. This is the stage's only clock
edit, and in run 037 it was made on one leaf, where five ring node access registers on ``clk`` were moved to
one buffer and became 18 ps later at SS. ``make views`` builds the views. The block is 252.018 x 189.000 um with 62,719 cells of
9,419.4 um2 in run 037, and its views carry the pin geometry to the nanometre.

Release 1.4 passes sign-off at ``pce`` (28 checks passed in run 037), with setup slack +6.2 ps at SS and hold
slack +7.4 ps at FF and +21.1 ps at SS. It misses the plan's own ``clk`` insertion and skew targets, which
are listed in ``signoff/pending``. Figures that name run 035 are release 1.3's, with the same RTL, and are
given where run 037 has none. Release 1.2 (commit 1fb76f6, run 029) had the earlier RTL, release 1.1 (commit
598da1e, runs 014 and 016) had the tree builder's trees, and release 1.0's views are built from run 008 (flow
commit 083634d), which is not signed off. Figures of earlier runs are named as such.

Pins
----

Signal pins are on M4 and M6 on the west and east edges and on M5 and M7 on the north and south edges.
Positions are in um from the block's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 9 29 8 12 20 22

   * - edge
     - ports
     - pins
     - layers
     - span (um)
     - notes
   * - west
     - ``ing_*``
     - 295
     - M4, M6
     - y 82.0 to 101.1
     - below the bank row, above the spill staging macro
   * - east
     - ``drn_*``
     - 291
     - M4, M6
     - y 80.4 to 101.1
     - below the bank row, above the refill staging macro
   * - south
     - ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - 358
     - M5, M7
     - x 42.4 to 99.0
     - between the spill macro and the feed-through column
   * - south
     - ``ft_out_data``
     - 272
     - M5
     - x 99.996 to 152.028
     - bit i at x = 99.996 + 0.192 i
   * - south
     - ``axi_ar*``, ``axi_r*``
     - 324
     - M5, M7
     - x 153.0 to 172.6
     - between the feed-through column and the refill macro
   * - north
     - ``scan_*``, ``test_mode``, ``clk``, ``ft_clk``, ``rst_n``, ``link_rst_n``, ``ft_rst_n``
     - 59
     - M5
     - x 93.4 to 99.0
     - west of the feed-through column
   * - north
     - ``ft_in_data``
     - 272
     - M5
     - x 99.996 to 152.028
     - bit i above ``ft_out_data[i]``
   * - north
     - ``ring_*``, including ``ring_clk`` and ``ring_rst_n``
     - 132
     - M5, M7
     - x 153.0 to 168.7
     - east of the feed-through column

The clock pins are ``clk`` at x 95.916 and ``ft_clk`` at x 96.012, both on M5 on the north edge, and
``ring_clk`` at x 153.804 on M5 on the north edge. The block has 2,003 signal pins. Nothing of the chip may
be routed over the block, since the block obstructs M1 to M7 and the product has no M8 or M9.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 40 16 18

   * - pin
     - frequency
     - drives
     - reset
     - scan chains
   * - ``clk``
     - 1.1 GHz
     - the engine, its ingress, drain and AXI ports
     - ``rst_n``, ``link_rst_n``
     - 0 to 23
   * - ``ft_clk``
     - 1.0 GHz
     - the feed-through register stage
     - ``ft_rst_n``
     - 24
   * - ``ring_clk``
     - 200 MHz
     - the register ring node
     - ``ring_rst_n``
     - 25

The three clocks are mutually asynchronous and the block needs no phase relation between them. The chip
clocks the ingress, drain and DRAM neighbours with ``clk``, the feed-through neighbours with ``ft_clk`` and
the other ring nodes with ``ring_clk``. Each clock has its own tree inside the block, rooted at its pin.

Every port budget counts from the mean clock arrival at the block's port registers, so the chip's clock tree
must treat each clock pin as a sink with that insertion delay and balance it against the neighbours'
registers. The figures are from the run 037 sign-off on the routed and extracted block (its clocks check). The
spread is the largest distance of a port register from the mean, which sign-off holds within 5 % of the period
at every corner. Run 037 meets that limit on every clock at every corner (``clk`` 39.2 ps at SS against 45.5,
``ft_clk`` 4.3 ps against 50). The farthest ``clk`` port register is ``u_ring_node.access_address[9]_reg``,
one of the five registers that the ECO stage moved to a buffer of their own. Release 1.3 (run 035) had
35.4 ps and 4.2 ps, release 1.2 (run 029) 24.8 ps and 3.5 ps, and release 1.1 (run 014) 38.9 ps and 42.8 ps.
Run 009 missed the limit on ``clk`` at SS by 1.2 ps, and run 008 at every corner, by up to 21.4 ps. The
``clk`` mean at SS is 31.9 ps earlier than the 308.5 ps of run 035, because the tree stage now orders its
clock groups by instance name.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 18 18

   * - clock
     - mean, SS (ps)
     - mean, TT (ps)
     - mean, FF (ps)
     - port registers
     - spread at SS (ps)
   * - ``clk``
     - 276.6
     - 225.3
     - 199.0
     - 1,786
     - 39.2
   * - ``ft_clk``
     - 162.9
     - 131.9
     - 115.5
     - 273
     - 4.3
   * - ``ring_clk``
     - 148.7
     - 111.7
     - 92.8
     - 124
     - 8.1

Over all registers at SS the ``clk`` tree arrives from 241.9 to 315.8 ps, ``ft_clk`` from 159.9 to 167.2 ps
and ``ring_clk`` from 133.9 to 156.8 ps, in the flow's final report of run 037. The SRAMs are clocked from
243.6 to 279.8 ps, from 33.0 ps ahead of the mean register to 3.2 ps after it. The Liberty models time
every port against the clock pin, so a top that reads them already sees these delays.

Port budgets
------------

The block was closed with the budgets below outside its ports, in ``constraints/pce_func.sdc``, and
sign-off checks them against the limits in ``signoff/pce.limits.toml`` and ``signoff/pce.toml``. Each
input is driven by a ``BUFx2_ASAP7_75t_R`` and each output drives 10 fF. Every minimum input and output
delay is 0, so the neighbour's data may change at the mean clock arrival. A neighbour that drives more
weakly, loads an output more, or takes more of the period than its budget must be retimed at the top.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ports
     - clock
     - outside, in (ps)
     - outside, out (ps)
   * - ``ing_*``
     - ``clk``
     - 364 (40 %)
     - 364 (40 %)
   * - ``drn_*``
     - ``clk``
     - 410 (45 %)
     - 410 (45 %)
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - ``clk``
     - 500 (55 %)
     - 500 (55 %)
   * - ``axi_ar*``, ``axi_r*``
     - ``clk``
     - 500 (55 %)
     - 500 (55 %)
   * - ``ft_in_data``, ``ft_out_data``
     - ``ft_clk``
     - 450
     - 450
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2500
     - 2500
   * - ``scan_in``, ``scan_out``
     - own chain's clock
     - 50 %
     - 50 %

The percentages are of the period of the port's clock, rounded up to a whole picosecond. The scan ports keep
half their chain's period in the functional mode, where they are idle. In the shift mode every port has half
of the 10 ns shift period outside.

The slacks of the port paths in the sign-off report of run 037 are below. The report lists the worst path of
each endpoint, so an input's figure is the worst over the endpoints whose worst path starts at that group, and
an input path into an endpoint whose worst path starts elsewhere is not among them. The output figures cover
every output.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - ports
     - setup slack at SS, in and out (ps)
     - worst hold slack, SS and FF (ps)
   * - ``ing_*``
     - +126.1, +258.4
     - +10.0
   * - ``drn_*``
     - +33.7, +222.7
     - +26.8
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - +10.1, +126.5
     - +13.7
   * - ``axi_ar*``, ``axi_r*``
     - +20.6, +204.1
     - +16.6
   * - ``ft_in_data``, ``ft_out_data``
     - +249.0, +183.7
     - +12.8
   * - ``ring_in_*``, ``ring_out_*``
     - +1718.9, +2172.7
     - +12.9
   * - ``scan_in``, ``scan_out``
     - +129.2, +41.9
     - +12.5
   * - every port, shift mode
     - +4068.9, +4315.2
     - +10.0

The reset pins are asynchronous. Each is bounded by one period of its clock from the pin to the first flop
of its synchronizer, and none has a hold check.

Resets
------

Every reset pin is active low and may be asserted and released at any time, because the block synchronizes
each one in its own domain with two flops. Every flop is reset synchronously, so the clock of a domain must
run while its reset is low, for at least four cycles. The effect of each reset at the ports is given in the
Goshawk-PCE interface, Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 38

   * - pin
     - domain
     - resets
     - connect to
   * - ``link_rst_n``
     - ``clk``
     - the whole ``clk`` domain, with the AXI edge's counts of owed transfers, the ingress in-burst flag and
       the drain edge's position in a chunk
     - low while the power-on reset, or the reset of any party on a ``clk`` port (the DRAM NoC, the host
       write data path or the flash channel scheduler), is asserted
   * - ``rst_n``
     - ``clk``
     - the engine and its registers, but not the link state above
     - the engine's own reset, for recovery by firmware while its neighbours keep running
   * - ``ft_rst_n``
     - ``ft_clk``
     - the 272 feed-through flops, whose outputs are then zero
     - the power-on reset, or the reset of the host DMA fabric
   * - ``ring_rst_n``
     - ``ring_clk``
     - the ring side of the ring node
     - the register ring's reset

``link_rst_n`` must be low whenever a neighbour on a ``clk`` port is reset. Without it the engine would
wait for responses from a NoC that has forgotten them. ``rst_n`` alone completes every transfer the engine
owes across the ports, and the core leaves reset only when nothing is owed, so the neighbours see only legal
traffic. ``ft_rst_n`` and ``ring_rst_n`` touch nothing outside their own domains. A ring reset leaves the engine's registers, which
live in the ``clk`` domain.

Power-on
~~~~~~~~

1. Hold ``test_mode`` and ``scan_en`` low, and all four reset pins low.
2. Start ``clk``, ``ft_clk`` and ``ring_clk`` and keep every reset low for at least four cycles of its own
   clock. The synchronizer flops have no reset, so they need these edges to flush their power-up state.
   Every output is unknown until the third edge of its clock, and then takes its reset value.
3. Release the resets in any order. Because ``link_rst_n`` has cleared the owed counts, the core leaves
   reset with the later of ``rst_n`` and ``link_rst_n``, at the edge that the Goshawk-PCE interface gives
   for a reset pin. The feed-through and ring domains leave reset in the same way on their own clocks.
4. Bring the engine up over the ring as below. Ring requests get status 3 until the core has left reset
   and for a short time after (Goshawk-PCE interface, Core reset alone).

Boot sequence
~~~~~~~~~~~~~

After power-on, with all four resets released and the clocks running, software brings the engine up over
the ring:

1. Read ``ID`` (``0x000``) until the response has status 0 and returns ``0x5043_4501``. Status 3 means the
   core is still in reset.
2. Write ``DRAM_BASE_LO`` (``0x005``) and ``DRAM_BASE_HI`` (``0x006``) with the base of a 128 KB aligned
   region reserved for the engine.
3. Write ``DRAIN_SEQ[s]`` (``0x020`` + s) with the first sequence number of each write stream s that will be
   used.
4. Write 1 to ``CONTROL`` (``0x001``) to set ``ingress_enable``.

The write path then opens new stripes by the rule of the Goshawk-PCE interface (Directory full), which
takes the free entries from ``STATUS`` (``0x002``) and ``ENTRY_VALID`` (``0x008``).
After a reset of ``rst_n`` or ``link_rst_n`` the same sequence is repeated, because the registers are
cleared. A ring reset alone leaves them.

Ring node
---------

The parameter ``RING_NODE_ID`` (default ``6'h05``) sets the node's address and must be unique on the ring.
The node passes every word not addressed to it to ``ring_out`` one ``ring_clk`` cycle later, so each
instance adds one cycle to the ring's round trip.

DRAM port
---------

The block drives AXI4 with a 4-bit ID, one ID per direction (``4'h0`` for writes, ``4'h1`` for reads), and
only 64-beat INCR bursts of 32 bytes inside its 128 KB region. It has no cache, protection, lock, QoS,
region or user ports. The chip ties them at the NoC side to the values its NoC uses for a private
non-coherent buffer, for example AxCACHE ``4'b0011``, AxPROT ``3'b000``, AxLOCK 0 and AxQOS 0. The block
never issues exclusive accesses, and it ignores ``axi_bid``, ``axi_rid`` and ``axi_rlast``, so the NoC must
return responses in order per ID as AXI4 requires.

Feed-through
------------

The host DMA bus enters on ``ft_in_data`` on the north edge and leaves on ``ft_out_data`` on the south edge
at the same x positions, one ``ft_clk`` cycle later. The register stage is 272 flops (``ft_out_data[i]_reg``
in the netlist), clocked by ``ft_clk`` and reset by ``ft_rst_n``. They belong to
this block. They are in its netlist, its timing models and its scan chain 24, and they meet no other clock.

The neighbours have 450 ps on each side. The stage's slacks are those of the feed-through row under Port
budgets.

Chain 24 holds the 272 flops and the two flops of the ``ft_clk`` reset synchronizer, 274 in all, from
``scan_in[24]`` to ``scan_out[24]``, and it shifts on ``ft_clk``. During shift ``ft_out_data`` shows the
chain's contents, and ``ft_in_data`` is taken only in a capture cycle of ``ft_clk``, so the host DMA bus
carries no traffic through the block in scan test.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - mode
     - ``scan_en``
     - ``test_mode``
     - use
   * - functional
     - 0
     - 0
     - normal operation
   * - shift
     - 1
     - 1
     - every clock at 100 MHz, chains shift from ``scan_in`` to ``scan_out``
   * - capture
     - 0
     - 1
     - one capture pulse on the clock of the chains under test

``test_mode`` hands each reset pin straight to its domain's reset, so the tester holds the resets high
during shift and controls them directly in capture. ``scan_en`` drives the SE pin of every clock gate, so
every gated clock runs in shift. Every flop of the block is on a chain, 11,180 in run 008, and no chain
mixes clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - chains
     - clock
     - flops
     - contents
   * - 0 to 22
     - ``clk``
     - 448 each
     - the engine
   * - 23
     - ``clk``
     - 429
     - the engine
   * - 24
     - ``ft_clk``
     - 274
     - the feed-through stage and its reset synchronizer
   * - 25
     - ``ring_clk``
     - 166
     - the ring side of the ring node and its synchronizers

The longest chain loads in 448 shift cycles, 4.48 us at 100 MHz. The lengths are those of the run 008
scan shift check on the final database, which shifted a pattern through every chain with no mismatch.
The chains are stitched after placement and stitched again by leaf clock once the clock tree is built, so
their order is given only by the final netlist.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V. Its grid takes power only at feed points on
M7, and the abstract shows the M7 straps as the supply pins (49 of ``VDD`` and 50 of ``VSS``, 0.544 um wide,
the full height of the core). The chip places a bump or a connection of its own grid at each of 30 sites
on a 40 um grid centred on the core, 6 columns by 5 rows, with VDD and VSS alternating in both directions.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - site x (um)
     - 26.01 + 40 k, k = 0 to 5
   * - site y (um)
     - 14.50 + 40 j, j = 0 to 4
   * - net
     - ``VDD`` where j + k is even, ``VSS`` where it is odd
   * - pad
     - at least 10 um square, reaching through vias every M7 strap of its net beneath it (two straps at the
       5.12 um pair pitch)

``scripts/feed_points.tcl`` writes the same sites as the IR analysis's feed points, three on each strap
under a pad, 4 um apart, 90 for each net. A connection that reaches only one strap a bump raised the block's
own drop to about 4 % on the run 005 layout.

The limit of 3 % static drop per rail holds from the chip's supply down to the cells, and the drops of
the two levels add. The block's own share, measured from its feed points with ideal supplies there, was
1.818 % on VDD (12.72 mV) and 1.827 % on VSS (12.79 mV) in the run 037 sign-off at TT
(``runs/037_ir_report.txt``). That leaves the chip 1.17 % (8.2 mV) per rail from its supply to the feed
points. The same analysis gave 1.818 % and 1.847 % in run 035, 1.834 % and 1.826 % in run 029, 1.852 % and
1.865 % in run 014, 1.868 % and 1.875 % in run 008, 1.90 % and 1.95 % in run 007 and 1.98 % and 2.01 % on the
run 005 layout. The block signs off its own drop against the whole 3 %, so this share is what the block as
built uses, not a reserved budget, and a later layout must be checked against the chip's share again.

The total power of the workload run at TT was 110.3 mW in the run 037 sign-off, with 72.7 mW in the macros,
12.7 mW in the clock network, 12.5 mW in registers and 12.4 mW in combinational cells (1.6 mW of leakage
included). Run 035 gave 110.4 mW, run 029 109.5 mW with 12.1 mW in the clock network, run 014 109.6 mW with
11.0 mW in the clock network, and run 008 109.7 mW. Sign-off takes the macros' power from their Liberty views
and from the figures for full access rate, which are 4 mW per ``fakeram_256x128``, 3 mW per
``fakeram7_64x256`` and 0.5 mW for the ``fakeram_32x46``.

Estimates
---------

The SRAMs have only a typical timing view and no layout, so some figures of this block are estimates:

* the timing of every path through an SRAM, which takes twice the cells' derate, and the arcs of the block's
  Liberty models that cross one;
* the power and the IR drop, which take the macros' power from those views and figures;
* DRC and LVS, in which each SRAM stands as its LEF abstract, and the GDS, in which the SRAM cells are
  empty and must be filled by the chip's merge;
* the IR share, which also rests on the pad model above.

The clock insertion delays and the worst port paths above end on registers, not on an SRAM.

Hand-off views
--------------

``make views`` builds every view from the final database in ``build/pce/views``, from a clean checkout and
the installed tools. Each timing model is written in an OpenROAD session that has only its own corner
loaded, because with several corners loaded the fast model takes the slow corner's clock to output and
hides hold misses at the top.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - file
     - content
   * - ``pce.gds``
     - the routed block with the cells' layouts merged in and no geometry above M7 (the SRAMs have no
       layout in the kit and stay empty)
   * - ``pce.lef``
     - abstract with signal pins on M4 to M7, obstructions on M1 to M7, and supply pins on M7 where the
       bumps land, one 10 um piece of each strap under each bump pad
   * - ``pce_SS.lib``, ``pce_TT.lib``, ``pce_FF.lib``
     - functional timing model at each corner, with ``scan_en`` free so that the scan paths have arcs too.
       It was written from the functional constraints without their port drivers, so no arc contains the
       delay of a driver at a port. The SRAMs have only a typical view, which the constraints derate by
       10 % at every corner, so the figures that pass through them are estimates.
   * - ``pce.v``
     - the final netlist with scan chains and clock trees, without supply connections
   * - ``pce_SS.spef``, ``pce_TT.spef``, ``pce_FF.spef``
     - parasitics of the routed block. The kit has one set of extraction rules, so the three files hold the
       same extraction.
   * - ``pce_func.sdc``, ``pce_shift.sdc``
     - the functional and shift constraints that the block was closed with, with the port budgets resolved
       against the final clock arrivals

The seven-layer technology LEF, RC set-up and layer map are derived from the installed kit by the flow's
kit set-up step and are not part of the hand-off.

Seven-layer set-up
------------------

The product has no M8 or M9, so the block is built on a seven-layer stack that is derived from the installed
ASAP7 kit and flow platform at build time. ``make kit`` runs ``flow/kit.tcl`` and writes the four files of
the set-up into ``build/kit``, and runs it again whenever the script or one of its sources changes in
content. The step can also be run alone, with ``FLOW_HOME`` and ``PDK_ROOT`` set, as
``tclsh flow/kit.tcl DIR``, which writes the same files into ``DIR``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - file
     - derived from
     - change
   * - ``asap7_tech_7m.lef``
     - the platform's ``asap7_tech_1x_201209.lef``
     - the layers V7, M8, V8, M9, V9 and Pad, the vias VIA78, VIA89 and VIA9Pad, and the via rules
       M8_M7, M9_M8 and Pad_M9 are removed
   * - ``setRC.tcl``
     - the platform's ``setRC.tcl``
     - the V7 and V8 resistances are removed
   * - ``asap7_7m.layermap``
     - the kit's ``asap7_fromAPR.layermap``
     - every entry of V7, M8, V8, M9, V9 and Pad is removed
   * - ``asap7_7m.lyt``
     - the platform's ``asap7.lyt``
     - the layers, connections and symbols above M7 are removed, the LEF is the derived one, paths are
       absolute and GDS timestamps are off

Every other line of the technology LEF is the platform's. The layers M1 to M7 and V0 to V6 keep all their
rules as the kit states them, among them the spacing tables and the end-of-line, end-of-line keep-out and
corner spacing (``LEF58_CORNERSPACING``) properties that the router and its checker read. The stack is cut,
not changed, so the kit's DRC and LVS decks apply as they are and the kept layers keep their GDS numbers.
The script stops with an error when a removed layer is still named in the derived LEF, and the finish
stage fails when the streamed GDS holds a layer above M7. GDS timestamps are turned off so that two streams
of the same layout are identical.

The chip top must be built on the same stack. It runs the same script against the same kit, reads
``asap7_tech_7m.lef`` ahead of the cell LEFs and the block's abstract, and sources ``setRC.tcl`` for its
estimated parasitics. It streams its own layout and merges the block's GDS with ``asap7_7m.layermap`` or
``asap7_7m.lyt``. A top built with the platform's nine-layer LEF would see routing tracks above M7 that the
product does not have.
