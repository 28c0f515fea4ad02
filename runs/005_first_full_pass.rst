Run 005: first full pass to GDS and sign-off
============================================

Run 005 is the first ``make signoff`` from a clean checkout. It starts from commit 7ffc158, the frozen
RTL with two timing-structure changes that the clock tree report of run 004 called for, and it took the
flow fixes of commits 2e50a87 to 5bf7c82 (fillers of every flavor, the routed picture, the crossing and
port entries of ``signoff/pce.toml``) before its detailed route started. No stage before detailed routing
changed between those commits.

RTL changes after freeze
------------------------

Both changes have the clock tree report of run 004 as their reason.

The clock gates took the core reset from the reset tree of the whole ``clk`` domain, about 10,000 loads,
while their clock pins lead the registers by 150 to 260 ps, so ``core_reset_held_reg`` reached the line
gate's enable at -126.7 ps. The gates now take ``gate_reset``, driven by ``gate_reset_held``, a kept
register with the same next state as ``core_reset_held``, so the two are equal in every cycle.

The hold selects of the ingress and refill head registers and of the ingress delay line carried the bank
grant to about 2,000 flops (-101.2 to -133.8 ps). Each 64-bit slice of those registers now loads from its
own kept copy of the head valid flag, so the grant fans out to 20 gates in ingress and 12 in refill.

The bench passed all 12 runs at 1000 and 977 beats per kcycle, coverage stayed at 99.8 % of lines and
branches, the mutants left the same two survivors, the latency check gave 8 cycles and the four-state
check found no unknown control output. Synthesis grew from 54,310 to 54,479 cells.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - stage
     - setup WNS SS (ps)
     - setup TNS SS (ps)
     - hold WNS SS (ps)
     - hold WNS FF (ps)
     - cells
     - cell area (um2)
   * - placement
     - -0.3
     - -1.0
     - not timed
     - not timed
     - 56,108
     - 8,376
   * - clock tree, before repair
     - -59.2
     - -53,770
     - -46.7
     - -73.3
     - 57,561
     - 8,757
   * - clock tree, repaired
     - +2.7
     - 0
     - -27.7
     - -11.0
     - 67,211
     - 9,759
   * - global route, before repair
     - -169.9
     - -13,364
     - -131.0
     - -177.0
     - 67,211
     - 9,759
   * - global route, repaired
     - -63.3
     - -271
     - -9.1
     - -31.0
     - 69,571
     - 10,015

Slack up to global routing is from placement or global-route parasitics. The clock tree stage's hold repair
added 8,633 buffers, most of them on the SRAM data inputs, whose clocks arrive 31 to 62 ps after the mean
register arrival and which need 50 ps of hold.

The paths that placement parasitics do not show are clock paths. With global-route parasitics the gated
branch of ``clk``, which runs through the ring node's access gate, launched ``drain_seq_stream[0]_reg``
135 ps after the ungated register branch captured ``u_drain.next_seq``, and ``clkbuf_leaf_7_ft_clk``
took 273 ps on one long leaf net. Skew at global route grew accordingly.

.. code-block:: text

   clock     corner  flops    min ps    max ps   mean ps  skew ps    ports  port dev ps
   clk       SS      10761     364.0     442.8     393.1     78.8     1784         33.6   (clock tree)
   ft_clk    SS        274     211.4     281.5     250.2     70.1      273         38.8   (clock tree)
   clk       SS      10761     385.4     505.9     426.3    120.5     1784         50.3   (global route)
   ft_clk    SS        274     233.6     482.4     327.7    248.8      273        154.7   (global route)

Global routing ended with no overflow after 16 minutes, at 29 % of the routing resources.

Detailed routing took 79 minutes on 8 threads and ended with no violation (899,110 um of wire, 820,402
vias). Fillers of all three flavors went in after it, since the clock tree and repair had put SLVT and
RVT cells in the rows and ``filler_placement`` stops when a flavor has no filler.

The ECO stage could not repair the routed block. ``repair_timing`` inside an incremental global route
stopped with GRT-0703 (no routed segment reaches a pin), and ``repair_timing -sequence vt_swap`` alone, which
would keep every wire, crashed with a segmentation fault. The stage now writes the routed block unchanged
with its extracted timing, so the final figures are those of detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - stage
     - setup WNS SS (ps)
     - setup TNS SS (ps)
     - hold WNS SS (ps)
     - hold WNS FF (ps)
     - cells
     - cell area (um2)
   * - routed, extracted
     - -55.9
     - -880
     - +9.8
     - -12.0
     - 69,571
     - 10,015

.. code-block:: text

   -55.9  ft_out_data[124]_reg -> ft_out_data[124] (output port, ft_clk)
   -43.7  g_bank[3].u_bank.stage7_refill_reg -> g_bank[3].u_bank.u_low.u_macro
   -33.1  g_bank[2].u_bank.read_spill_reg -> u_drain.fifo_data[419]_reg
   -29.0  axi_rdata[237] (input port) -> u_refill.edge_head[237]_reg
   -12.0  ft_out_data[258]_reg -> ft_out_data[147]_reg/SI (hold at FF)

   clock     corner  flops    min ps    max ps   mean ps  skew ps    ports  port dev ps
   clk       SS      10761     335.5     429.2     371.6     93.7     1784         51.2
   ft_clk    SS        274     200.4     417.8     283.2    217.4      273        134.7
   ring_clk  SS        166     168.0     184.1     174.9     16.1      124          9.2

The worst path launches from an ``ft_clk`` register whose leaf buffer ``clkbuf_leaf_7_ft_clk`` takes
240.8 ps to drive 22 registers over 16.2 fF, so the register launches 124 ps after the register that the
output budget counts from. The hold miss at FF is a scan-shift path between two ``ft_clk`` registers of the
same tree. The bank SRAMs are clocked
46 to 71 ps after the mean register arrival, which costs their read paths (``read_spill_reg`` into the
drain FIFO) and the refill writes into them. 185 nets break the slew limit, and the ECO could not buffer
them.

.. image:: 005_final.png
   :width: 520

Sign-off
--------

``make signoff`` ran the own checks and then ``signoff run signoff/pce.toml -j 8 --record``. The first
sign-off run was stopped after an hour, before the timing audits had ended. The whole run was then repeated
on the same databases and took 93 minutes, most of them in the exhaustive path audits of the exceptions
and clocks checks. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL pce (not signed off): 22 passed; failed: clocks; open: rtl, ir, slack, electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   PASS  size, design, structure, bench, equiv, crossings, coverage, placement, grid, lvs, parasitics,
         corners, power, macros, gatesim, routing, drc, mutants, exceptions, constrained, sdc, goals
   OPEN  electrical  slew/func/SS: 185 pins over; worst clkbuf_leaf_6_ft_clk/A 0.5833 ns (at most 0.32)
   OPEN  slack       setup/func/SS: -0.056667 ns, 59 of 24129 endpoints miss
                     output_setup/func/SS: -0.048882 ns, ft_out_data[124]_reg/QN to ft_out_data[124]
                     hold/func/FF and hold/shift/FF: -0.012002 ns, ft_out_data[258]_reg/QN to ft_out_data[147]_reg/SI
                     output_hold/func/FF and output_hold/shift/FF: -0.001759 ns, ft_out_data[222]
   OPEN  ir          drop/VDD: 3.9751 % (at most 3), drop/VSS: 4.3297 % (at most 3)
   OPEN  rtl         31 of 1036 outputs and 3346 of 11119 registers' next states differ from the RTL
   FAIL  clocks      port_skew/func/SS/ft_clk: 0.13466 ns (at most 0.05), 158 of 273 port registers over
                     port_skew/func/SS/clk: 0.051231 ns (at most 0.04545), 8 of 1784 port registers over
                     slew/func/TT: 67.969 ps (at most 60), ft_out_data[0]_reg/CLK

The failures group into five classes. Timing, slew and the clocks check come from the ``ft_clk`` tree after
routing: the net of ``clkbuf_1_1_0_ft_clk`` reaches its far leaf buffers with a 0.58 ns slew, which the
tree builder's M5 estimate did not show, and the ECO stage could not add a buffer. The IR drop exceeds 3 %
with one feed point a bump on the 40 um grid. The own targets miss the clock skew and insertion of ``clk``
and ``ft_clk``. The rtl comparison found no partner for 148 RTL registers, all words of unpacked arrays
(``u_directory.count``, ``u_directory.burst_end_context`` and others). Synthesis had merged the words of
each array into one wide register before naming the flops, so 130 flops were named only by number and others
after the wrong word, and every next state that reads them could not be paired. DRC ran on 99 of the die's 494 windows, as the sign-off tool samples them, and LVS traced the
metal to the cells' pins, since the kit has no LVS deck. The SRAMs have no layout and stand as their LEF
pins in both.

Own checks in the same run: four-state, latency (8 cycles), floorplan and scan shift (26 chains, longest
449 flops, on the final database) passed. The targets check passed utilization (47.2 %), outline
(1.3334), SLVT share (2.4 %), strap usage (M5 26.6 %, M6 29.6 %, M7 27.6 %) and no GDS above M7, and
missed the clock targets (``clk`` skew 136.5 ps and insertion 481.9 ps, ``ft_clk`` 269.2 ps and 466.5 ps).

What to fix first
-----------------

The ``ft_clk`` tree comes first, because it alone holds every setup, hold and slew miss of the worst
class: split the net of ``clkbuf_1_1_0_ft_clk`` (100 fF over the whole feed-through column) and cluster
the leaves along the column, then check the tree on global-route parasitics before detailed routing.
Next come the bank SRAM clocks, 46 to 71 ps late, hung by measured rather than estimated arrival as run
006 suggests, where an early SRAM clock took 3,232 of the 8,633 hold buffers away. Then an in-place ECO that works on the
routed block (buffers by ``insert_buffer`` with the nets rerouted) and more feed points for IR.
