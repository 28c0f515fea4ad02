Run 007: register names, clock wires on M5 to M7, and an in-place ECO
=====================================================================

Run 007 takes the fixes that run 005 called for. The RTL is unchanged from commit 7ffc158. Synthesis maps
the unpacked arrays to registers before the coarse memory passes (commit 8692556), the bump feed points
cover each bump's pad (011c3d6), global routing keeps clock nets on M5 to M7 (63817ff), and the ECO stage
swaps cells between LVT and SLVT in place (c25635f). Detailed routing runs on 14 threads (f3cbebb).

Synthesis and placement ran by ``make place`` at commit 8692556, whose inputs to those stages are the same
as at f3cbebb. The kept clock tree variant and every later stage ran in a second working tree on a copy of
that placement, by the same commands as the make recipes, since the stage stamps of that time held the
first tree's paths and would have redone the placement. Each stage's script is that of commit f3cbebb.
The own checks and ``signoff run signoff/pce.toml -j 8 --record`` followed, with the pending list of
that commit, which still held the rows of run 005.

Register names
--------------

Run 005's rtl check found no partner for 148 RTL registers and could not pair 3,346 next states. Every
unmatched register was a word of an unpacked array (``u_directory.count``, ``u_directory.burst_end_context``
and others). Yosys's coarse memory passes had merged the words of each array into one wide register before
the flops were named, so ``u_directory.count[0][7]`` held a bit of ``count[3]`` and 130 flops had only a
number. Synthesis now maps the arrays at once, one wire a word. All 11,173 flops of the new netlist carry an
RTL register bit's name, apart from five recoded state bits, and the synthesis has 53,997 cells against
54,479.

``signoff run --only rtl`` on the placed netlist of this run passed in 524 s. Five of 36,366 compare
points (``free_entries[0]`` to ``[4]``) rest on 20,000 random cycles, as the check's note says.

Clock tree and the SRAM hook-up
-------------------------------

The tree was built twice from the same placement. Variant A moved each SRAM clock buffer one or two
levels up the register tree, to the net whose estimated arrival came nearest to 10 ps ahead of the mean
register. Variant B kept the committed hook-up above the nearest leaf buffer. Both went through global
routing before one was kept.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - A, SRAMs by measured arrival
     - B, nearest leaf (kept)
   * - setup at SS after the tree, before repair
     - -98.8 ps, TNS -136,653 ps
     - -67.4 ps, TNS -64,282 ps
   * - hold at FF after the tree, before repair
     - -78.2 ps, TNS -70,300 ps
     - -71.5 ps, TNS -92,557 ps
   * - cells after the tree and repair
     - 65,910
     - 66,903
   * - ``clk`` skew at SS after the tree
     - 102.7 ps
     - 73.0 ps
   * - setup at SS after global route, before repair
     - -119.3 ps, TNS -42,960 ps
     - -104.4 ps, TNS -15,181 ps
   * - hold at FF after global route, before repair
     - -69.6 ps, TNS -8,937 ps
     - -17.3 ps, TNS -411 ps

Variant A's moves hung wires of up to 160 um on nets one or two levels below the root, which slowed the
whole register tree (its skew rose by 30 ps), and the SRAMs of banks 0 and 3 found no nearer net and
ended later than before. It saved about 1,000 hold buffers but lost more setup than it gained. Variant B
is the committed flow (ef191b7), and the rest of this record is variant B.

With clock nets on M5 to M7 in global routing, the trees kept their shape through routing. The
``ft_clk`` skew was 29.2 ps after the tree and 40.0 ps after global routing, against 70.1 ps and 248.8 ps
in run 005.

.. code-block:: text

   clock     corner  flops    min ps    max ps   mean ps  skew ps    ports  port dev ps
   clk       SS      10733     357.9     430.9     407.3     73.0     1784         45.4   (clock tree)
   ft_clk    SS        274     172.9     202.1     187.8     29.2      273         14.9   (clock tree)
   clk       SS      10733     358.9     438.5     412.1     79.7     1784         48.4   (global route)
   ft_clk    SS        274     173.3     213.3     193.5     40.0      273         20.2   (global route)

The bank SRAMs still arrive 52 to 71 ps after the mean register at global route, and the directory,
spill and refill SRAMs 13 to 17 ps after it.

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
     - -0.8
     - -0.8
     - not timed
     - not timed
     - 55,626
     - 8,316
   * - clock tree, before repair
     - -67.4
     - -64,282
     - -43.7
     - -71.5
     - 57,091
     - 8,700
   * - clock tree, repaired
     - -48.4
     - -1,176
     - +4.6
     - -3.8
     - 66,903
     - 9,722
   * - global route, before repair
     - -104.4
     - -15,181
     - -6.6
     - -17.3
     - 66,903
     - 9,722
   * - global route, repaired
     - -59.3
     - -1,459
     - +4.6
     - +1.7
     - 67,911
     - 9,838

Global routing ended with no overflow after 11 minutes (1,036,155 um). The setup repair after the tree
stopped at -48.4 ps on the AXI read address registers. Their path runs from the ``axi_arready`` input,
which arrives 500 ps (55 % of the period) after a reference register, through three OR4 gates of the
request arbitration into ``axi_araddr[13]_reg`` and 36 other address bits, already all in SLVT:

.. code-block:: text

   -59.3  axi_arready (input port) -> axi_araddr[13]_reg       (global route, repaired)
          reference register u_directory.entry_turn[24]_reg/CLK at 444.2 ps, capture clock at 382.2 ps
          data path 359.6 ps: NOR2, BUFx6f, OR4x2, OR4x1, OR4x2, NOR2, BUFx6f, BUFx6f, NOR2, AO21

The capture register's clock arrives 62 ps before the register that the input budget counts from, so
the path loses that much to the tree as well as to its logic depth.

Detailed routing took 49 minutes on 14 threads and ended with no violation (803,106 vias). The ECO stage
then moved 259 cells on failing setup paths to SLVT in two rounds, with no wire changed, and found no SLVT
cell on a failing hold path.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - stage
     - setup WNS SS (ps)
     - setup TNS SS (ps)
     - hold WNS SS (ps)
     - hold WNS FF (ps)
     - slew misses
     - SLVT cells
   * - routed, extracted
     - -38.7
     - -1,202
     - +4.0
     - -4.0
     - 326
     - 1,971 (2.9 %)
   * - after the ECO swaps
     - -27.0
     - -587
     - +4.0
     - -4.0
     - 322
     - 2,230 (3.3 %)

.. code-block:: text

   -27.0  axi_arready (input port) -> axi_araddr[*]_reg, the only failing setup group at SS
    -4.0  g_bank[0].u_bank.stage5_row[1]_reg -> g_bank[0].u_bank.u_low.u_macro (hold at FF)
    -3.0  u_refill.bus6_data[170]_reg -> g_bank[0].u_bank.refill_data[170]_reg (hold at FF)

   clock     corner  flops    min ps    max ps   mean ps  skew ps    ports  port dev ps
   clk       SS      10733     332.6     409.2     380.5     76.6     1784         40.5
   ft_clk    SS        274     157.1     203.4     180.1     46.3      273         23.3
   ring_clk  SS        166     169.9     180.9     175.6     11.0      125          5.2

Every ``ft_clk`` path now meets timing, with 30.1 ps left on the worst feed-through output. The bank SRAMs
are clocked 55 to 64 ps after the mean register in the routed block, and the directory, spill and refill
SRAMs 4 to 14 ps after it.

Sign-off
--------

Own checks: four-state (no unknown control output in 5,803 cycles), latency (8 cycles), floorplan and scan
shift (26 chains, longest 448 flops, on the final database) passed. The targets check passed utilization
(47.0 % at floorplan), outline (1.3334), SLVT share (3.3 %), strap usage (M5 26.6 %, M6 29.6 %, M7 27.6 %)
and no GDS above M7. It met the ``ft_clk`` insertion (215.8 ps against 300) and missed ``clk`` insertion
(475.3 ps against 273), ``clk`` skew (148.7 ps against 45) and ``ft_clk`` skew (63.4 ps against 50).

``signoff run signoff/pce.toml -j 8 --record`` read the pending list of run 005, so rows whose item now
passes are reported as failures of their own ("nothing fails under the pending row").

.. code-block:: text

   SIGNOFF FAIL pce (not signed off): 22 passed; failed: rtl, routing, slack, clocks; open: electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   FAIL  rtl       only its pending row: nothing fails under pce:rtl
   FAIL  clocks    only its pending rows: nothing fails under port_skew/* and slew/*
   FAIL  routing   rules/Corner_Spacing/M4: 1 marker, _10888_ and net11526 at 68.388 9.636 um
   FAIL  slack     setup/func/SS: -0.029819 ns, axi_arready to axi_araddr[29]_reg/D, 36 of 24073 endpoints
                   hold/func/FF and hold/shift/FF: -0.004017 ns, g_bank[0].u_bank.stage5_row[1]_reg/QN
                   to g_bank[0].u_bank.u_low.u_macro/addr_in[1], 9 endpoints
                   three stale rows of run 005 (output setup and output hold now pass)
   OPEN  electrical  slew/func/SS: 300 pins over; worst _61443_/A 0.9063 ns (at most 0.32)
   PASS  size, design, structure, bench, coverage, crossings, equiv, placement, lvs, parasitics, corners,
         power, grid, gatesim, ir, macros, drc, mutants, exceptions, constrained, sdc, goals

The rtl check, which failed on run 005, passes on the final netlist; five of 36,366 compare points rest
on random cycles. IR drop passes with the pad feed points. The feed-through outputs and every ``ft_clk``
path now meet timing. What is left:

- setup at SS: -29.8 ps on 36 endpoints, all ``axi_arready`` into the read address registers;
- hold at FF: -4.0 ps on 9 endpoints, SRAM inputs and a few register pairs of the refill and ingress buses;
- slew: 300 pins at SS, worst on the buffered ``test_mode`` net (0.91 ns), which the flow holds at 0 by case
  analysis and so never repairs, then the ``rst_n`` net, scan inputs at the end of long chain wires and long
  register outputs;
- routing: one corner spacing marker on M4 that the router did not report.

The clocks check passes every item of its own: the port registers' skew and the clock slew that failed in
run 005 are met. The sign-off run took 108 minutes, most of it in the exhaustive path audits. Its figures
are in ``runs/signoff.csv``. The pending list now holds this run's misses, and the verdict with it would be
OPEN on these databases. That was not run again before these records were written.

What to fix next
----------------

The ``axi_arready`` path needs a change in the RTL or its budget: the ready input passes three OR4 levels of
the request arbitration before it selects the next address, so registering the selection or moving the ready
to the last mux level, with a report of this run as its reason, would remove the only setup class left. The
read address registers' clocks should also move to the mean. The slew misses need the ``test_mode`` and
reset nets repaired with their case analysis lifted, as ``scan_en`` already is, and a larger slew margin at
global route, since 64 misses there became 300 after routing. The SRAM hold misses of 4 ps and the corner
spacing marker need an ECO that inserts delay cells and reroutes the touched nets, which the stage cannot
do yet.
