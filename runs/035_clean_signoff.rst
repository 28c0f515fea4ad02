Runs 035 and 036: the repaired RTL from an empty build folder (release 1.3)
===========================================================================

Run 034 (runs/033) was started again from its ECO stage and stopped there, since run 035 builds the same
flow from an empty build folder. Its full verdict was never reached.

Run 035
-------

Run 035 is one ``make signoff`` on a fresh clone of commit 0d3c918 with an empty build folder, on 8 threads,
beside run 036 for most of its length, in 232 minutes. Its synthesis and placement are run 033's
byte for byte (``4_place.odb`` has the same SHA-256), and its tree stage carries the scan fix of commit
19fec64. ``signoff run signoff/pce.toml --release`` then ran on the same databases in 38 minutes.

.. code-block:: text

   make signoff    SIGNOFF PASS pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   --release       SIGNOFF PASS pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Global route ended with 0 overflow, with setup +2.4 ps at SS and hold +3.8 ps at FF after the repair on
global-route parasitics, and the detailed route and the ECO stage's route with 0 violations. The ECO stage's
report (``8_eco_edits.txt``):

.. code-block:: text

   cells to SLVT 44
   cells to a slower flavor for hold 1
   clock edits (clock nets with pins moved, added or removed) 0
   cells on clock nets resized in place 18
   drivers resized for slew and capacitance 52
   long nets split by buffers halfway to clusters of far loads 12, buffers 17
   cells added by the hold repair 118
   router violations 0

                                   routed    swapped      sized       hold
   setup wns SS ps                     -6.5        4.0        4.0        4.0
   hold wns FF ps                      -1.7        2.0        2.0        2.3
   slew violations                       44         43          0          0
   port register dev SS ps             34.0       34.0       34.0       34.0

The hold round read +5.1 ps at FF and swapped no flop; the final report reads setup +7.4 ps at SS, no slew or
capacitance violation, 62,924 cells and 9,438.2 um2. The project's own checks pass but for the plan's ``clk``
targets:

.. code-block:: text

   clock clk      period    909 ps, insertion  388.7 ps (42.8 %), skew  101.9 ps (11.2 %)
   clock ft_clk   period   1000 ps, insertion  174.3 ps (17.4 %), skew   15.0 ps (1.5 %)
   clock ring_clk period   5000 ps, insertion  166.8 ps (3.3 %), skew   40.3 ps (0.8 %)
   four_state: PASS, 0 unknown samples in 5803 cycles
   latency: PASS, 8 cycles
   spill_rate: PASS, 940 beats per kcycle over 269974 cycles with 64 stripes drained
   floorplan: PASS
   scan_shift: PASS, 26 chains, longest 459 flops
   ir report: PASS, every rail drops at most 3.0 %

Sign-off read setup +5.8 ps at SS, from ``axi_wready`` to ``axi_wdata[187]_reg``, and hold +5.4 ps at FF,
from ``scan_in[0]`` to ``u_ingress.line3_data[109]_reg/SI`` (``runs/035_worst_paths.txt``). The IR report is
``runs/035_ir_report.txt`` and the layout picture ``runs/035_final.png``.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure (sign-off unless named)
     - run 029 (release 1.2)
     - run 035
   * - setup WNS at SS, hold WNS at FF
     - +16.1 ps, +7.8 ps
     - +5.8 ps, +5.4 ps
   * - ``clk`` insertion and skew, every sink (targets check)
     - 368.8 ps, 69.0 ps
     - 388.7 ps, 101.9 ps
   * - ``clk`` registers: mean, skew (final report, SS)
     - 308.4 ps, 46.4 ps
     - 308.5 ps, 75.1 ps
   * - ``clk`` port registers from the mean, SS and FF (limit 45.5 ps)
     - 24.8 ps, 20.2 ps
     - 35.4 ps, 33.6 ps
   * - ``ft_clk`` insertion and skew, every sink
     - 176.1 ps, 15.2 ps
     - 174.3 ps, 15.0 ps
   * - cells, cell area
     - 60,877, 9,156.7 um2
     - 62,924, 9,438.2 um2
   * - workload power at TT
     - 109.5 mW
     - 110.4 mW
   * - worst static IR drop, VDD and VSS
     - 1.83 %, 1.83 %
     - 1.82 %, 1.85 %
   * - wire length
     - 790,893 um
     - 813,031 um
   * - spill rate over two stripes a stream (own check)
     - 926 beats per kcycle
     - 940 beats per kcycle
   * - run time of ``make signoff``
     - 119 min
     - 232 min, beside run 036

The RTL repairs add 1,366 synthesized cells (55,253 against 53,887) and 2,047 routed cells. The mean ``clk``
register arrives at 308.5 ps at SS, the same as run 029's 308.4 ps, and the registers spread
over 75.1 ps (46.4 ps in run 029). The skew over every sink, both clock edges and the SRAMs included, is
101.9 ps.

The tree stage's group order
----------------------------

Runs 034 and 035 start their tree stages from the same ``4_place.odb`` with the same ``flow/cts.tcl``, yet
their tree logs part at the first legalization (HPWL 717,353.9 against 717,359.4 um) and the tree builder
received its leaf nets in another order. The tree stage keyed each clock gate's register groups by the
gate's object handle, and sorted the groups by that key. A handle carries the object's memory address, which
changes from one run to the next, so the order of the groups, the slot of each gate copy beside its tap, and
the names of the copies changed with it. The feed-through repeaters were sorted the same way before their
removal.

Commit 80b401b keys the groups by the gate's instance name and sorts the repeaters by name. Two tree stages
of that commit, run side by side on run 035's placement, wrote the same DEF (SHA-256 equal); their ``.odb``
files still differ in 79 bytes of internal tables, which the DEF does not carry. Run 016's finding that the
flow repeats from the tree stage on held for the tree builder's trees of release 1.1; the built distribution
of runs 025 to 035 does not repeat between runs, and release 1.2's run 029 is one draw of it.

Run 036
-------

Run 036 is one ``make signoff`` on a fresh clone of commit 80b401b with an empty build folder, on 8
threads, beside run 035. Its placement is run 035's byte for byte. With the groups in name order its tree
reaches the registers earlier: at global route the mean ``clk`` register arrives at 299.3 ps at SS with
74.1 ps of skew, against run 035's 339.4 ps and 82.2 ps at the same stage. Global route ended with 0
overflow, but setup at SS read -40.4 ps after the repair: the repair reached +0.7 ps, and the reroute of the
2,291 nets that legalization moved lengthened the fanout tree of one ``u_directory`` probe net (``place5699``,
138 ps), which the ECO stage's sizing serves. The detailed route ended with 0 violations.

The ECO stage closed setup (+6.1 ps at SS after its swaps on its own extraction), the hold round read +6.7
ps at FF, and the project's own checks pass but for the plan's ``clk`` targets, at 345.7 ps of insertion and
89.7 ps of skew over every sink, the lowest insertion of all runs. The mean register arrives at 276.4 ps at
SS in the final report, 32.1 ps earlier than in run 035. Its sign-off failed:

.. code-block:: text

   make signoff    SIGNOFF FAIL pce (not signed off): 26 passed; failed: clocks, electrical; not applicable:
                   frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   fail slew/func/FF: 26 pins over; worst _70062_/A 0.3403 ns (at most 0.32)
   FAIL  clocks       fail slew/func/TT: 64.779 ps (at most 60), u_ring_node.access_address[8]_reg/CLK;
                      5 of 11442 pins over

The 26 data pins are loads of ``net6801``, whose driver ``place6801`` the ECO stage resized from
``BUFx10_ASAP7_75t_L`` to ``BUFx24_ASAP7_75t_SL`` with its loads still over 80 % of the limit. In run 035 the
same net was also split by three buffers (31 of its 80 loads); in run 036 its loads read under the 85 % at
which the stage picks nets to split, so it was not, and after the reroute they read up to 0.340 ns at FF
(0.299 ns at SS). The stage's second session swaps the drivers of nets over a limit to SLVT, but this driver
is SLVT already, so nothing was done, and the flow's final report counted the 26 violations without stopping.
The clock slew is on the ``clk`` leaf net ``clknet_2_3_0_u_ring_node.access_clk`` below the ring node's
access gate, one ``BUFx16f_ASAP7_75t_SL`` driving 7 registers spread over 90 um from north to south (y 94.4
to 184.5 um) in both runs. It read 48.7 ps in run 035. Run 036 is not a release, its ``--release`` run was
stopped, and commit 80b401b has no signed-off layout. Runs 037 and 038 (runs/037) repair both slews in the
ECO stage, before its reroute.
