Goshawk-PCE integration
=======================

The parity cache engine is delivered as one hardened block, module ``pce``, on the seven-layer ASAP7 stack.
It sits between the host write data path to the west, the flash channel scheduler to the east, the DRAM
NoC port to the south and the register ring to the north, and it carries the host DMA bus from its north
edge to its south edge through one register stage. The ports and their behaviour are specified in the
Goshawk-PCE interface, and the floorplan, budgets and derivations in the Goshawk-PCE plan.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - pin
     - frequency
     - drives
   * - ``clk``
     - 1.1 GHz
     - the engine, its ingress, drain and AXI ports
   * - ``ft_clk``
     - 1.0 GHz
     - the feed-through register stage
   * - ``ring_clk``
     - 200 MHz
     - the register ring node

The three clocks are mutually asynchronous and the block needs no phase relation between them. Each has its
own clock tree inside the block, rooted at its pin on the north edge. The chip clocks the ingress, drain
and DRAM neighbours with ``clk``, the feed-through neighbours with ``ft_clk`` and the other ring nodes with
``ring_clk``. The clock latency inside the block is in its Liberty model.

Resets
------

Every reset pin is active low and may be asserted and released at any time, because the block synchronizes
each one in its own domain. Every flop is reset synchronously, so the clock of a domain must run while its
reset is low, for at least four cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - pin
     - domain
     - connect to
   * - ``link_rst_n``
     - ``clk``
     - low while the power-on reset, or the reset of any party on a ``clk`` port (the DRAM NoC, the host
       write data path or the flash channel scheduler), is asserted
   * - ``rst_n``
     - ``clk``
     - the engine's own reset, for recovery by firmware while its neighbours keep running
   * - ``ft_rst_n``
     - ``ft_clk``
     - the power-on reset, or the reset of the host DMA fabric
   * - ``ring_rst_n``
     - ``ring_clk``
     - the register ring's reset

``link_rst_n`` must be low whenever a neighbour on a ``clk`` port is reset, because it also clears the
block's record of AXI transfers owed to the NoC and of the host's and scheduler's position in a burst or
chunk. Without it the engine would wait for responses from a NoC that has forgotten them. ``rst_n`` alone
resets the engine and its registers but completes every transfer it owes across the ports first, so the
neighbours see only legal traffic. Its use and its effects are given in the Goshawk-PCE interface, Resets.

Ring node
---------

The parameter ``RING_NODE_ID`` (default ``6'h05``) sets the node's address and must be unique on the ring.
The node passes every word not addressed to it to ``ring_out`` one ``ring_clk`` cycle later, so each
instance adds one cycle to the ring's round trip. The ring pins are on the north edge east of the
feed-through column.

Boot sequence
-------------

After power-on, with all four resets released and the clocks running, software brings the engine up over
the ring:

1. Read ``ID`` (``0x000``) until the response has status 0 and returns ``0x5043_4501``. Status 3 means the
   core is still in reset.
2. Write ``DRAM_BASE_LO`` (``0x005``) and ``DRAM_BASE_HI`` (``0x006``) with the base of a 128 KB aligned
   region reserved for the engine.
3. Write ``DRAIN_SEQ[s]`` (``0x020`` + s) with the first sequence number of each write stream s that will be
   used.
4. Write 1 to ``CONTROL`` (``0x001``) to set ``ingress_enable``.

The write path then opens a new stripe only while ``STATUS`` (``0x002``) shows a free directory entry.
After a reset of ``rst_n`` or ``link_rst_n`` the same sequence is repeated, because the registers are
cleared. A ring reset alone leaves them.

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
at the same x positions, one ``ft_clk`` cycle later. The budgets
of the neighbours are 450 ps on each side. ``ft_out_data`` is zero while ``ft_rst_n`` is low. The 272 flops
belong to this block and are in its scan chain 24.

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
every gated clock runs in shift. The 26 chains are listed in the table, with their lengths in the scan
report of the flow.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chain
     - clock
     - contents
   * - 0 to 23
     - ``clk``
     - the engine, at most 600 flops each
   * - 24
     - ``ft_clk``
     - the feed-through stage
   * - 25
     - ``ring_clk``
     - the ring side of the ring node

The scan and test pins are on the north edge west of the feed-through column, with the clock and reset
pins.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its grid takes power only at feed points on M7 at a
40 um pitch, VDD and VSS alternating, over the whole block including the macros. The chip places a bump
or a connection of its own grid on every feed point and routes nothing over the block, since the product
has no M8 or M9. Each bump is taken to land on a pad of at least 10 um square that reaches, through vias,
every M7 strap of its rail beneath it (two straps at the 5.12 um pair pitch), and the IR analysis feeds each
of those straps at three points 4 um apart. A connection that reaches only one strap a bump raises the
block's own drop to about 4 % (run 005). The block's limit is a static IR drop of 3 % per rail measured from its feed points, and the
drop of the chip's supply up to those points adds to it, so the chip's share of the limit must be budgeted
separately. For IR analysis the macros draw 4 mW per ``fakeram_256x128``, 3 mW per ``fakeram7_64x256`` and
0.5 mW for the ``fakeram_32x46`` at full access rate. The logic power from the workload run is pending.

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
