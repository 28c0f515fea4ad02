Runs 037 and 038: slew repair before the ECO reroute (release 1.4)
==================================================================

Commit b96f23c failed sign-off on two slews that its ECO stage left (runs/035, run 036):

.. code-block:: text

   fail slew/func/FF: 26 pins over; worst _70062_/A 0.3403 ns (at most 0.32)
   fail slew/func/TT: 64.779 ps (at most 60), u_ring_node.access_address[8]_reg/CLK; 5 of 11442 pins over

Cause
-----

The ECO stage sizes the driver of each net over 85 % of its slew limit until its loads meet 80 %, and then
splits the nets that are over 85 %. ``net6801`` (80 loads) read between 80 and 85 % with its largest driver,
``BUFx24_ASAP7_75t_SL``, so it was neither sized enough nor split, and after the reroute its loads read up to
0.340 ns at FF. The stage's second session has only flavor swaps, and this driver was SLVT already.

The clock pins are registers of the ring node's access gate, which is clocked by ``clk``. One
``BUFx16f_ASAP7_75t_SL`` drives seven registers, five of them 90 um away. The flow reads SS and FF only, and
its clock pin figure mixes the registers with the clock gates' inputs (99 ps on the tap nets, which sign-off
does not hold to 60 ps), so nothing in the flow compared these registers with the limit. Their slew is the
same after the ECO stage, which keeps the untouched clock wires: on the detailed route of run 037 they read
65.8 ps at the worse of SS and FF, against 64.8 ps at TT in sign-off, since FF loads the wire more.

Fix
---

Commit d6b27bc changes the ECO stage before its reroute:

* a net is split when a load is still over 80 % of its limit after sizing, the sizing's own aim;
* a register whose clock pin reads over 54 ps (90 % of the limit) at SS or FF moves, with the others of its
  leaf over that figure, to a ``BUFx8_ASAP7_75t_SL`` halfway between the leaf driver and their centre, and
  the new net is a clock net. It is the only clock edit that the stage makes.

On the detailed route of commit b96f23c the stage then split 73 nets with 77 buffers (12 nets and 17 buffers
in run 035), ``net6801`` among them with 13 of its 80 loads, and moved the five access registers to one
buffer. ``8_eco_edits.txt`` and ``8_eco.txt`` of run 037:

.. code-block:: text

   clock edits (clock nets with pins moved, added or removed) 2
     clknet_2_3_0_u_ring_node.access_clk pins changed
     eco_clock_net_15976 added
   drivers resized for slew and capacitance 78
   long nets split by buffers halfway to clusters of far loads 73, buffers 77
   clock leaves split at their register clock pin slew 1, buffers 1
     clknet_2_3_0_u_ring_node.access_clk, 65.8 ps: 5 to eco_clock_15979 at 147.1 145.2
   cells added by the hold repair 135
   router violations 0

   after the reroute, on its own extraction:
                                 rerouted    swapped        eco
   setup wns SS ps                      -2.2        4.9        4.9
   hold wns FF ps                        7.4        7.4        7.4
   slew violations                         0          0          0
   port register dev SS ps              39.2       39.2       39.2
   port register dev FF ps              30.6       30.6       30.6

The buffer makes the five registers 18 ps later at SS. One of them, ``u_ring_node.access_address[9]_reg``,
is a port register, and it became the farthest from the mean: 39.2 ps at SS against 21.1 ps before, with a
limit of 45.5 ps. No register clock pin reads over 45 ps after the reroute.

Run 037
-------

Run 037 began as ``make eco`` on a fresh clone of commit b96f23c with an empty build folder, on 8 threads.
Its ``4_place.odb`` is run 036's byte for byte, and its global route read run 036's -40.4 ps at SS after the
repair. It was stopped early in its ECO stage, once the detailed route had ended (0 violations, 60 minutes
from the start). The clone was then moved to commit d6b27bc, and ``make signoff`` ran there in the same
build folder. Commit d6b27bc changes no input of the stages up to the detailed route, so their content stamps
held and the flow went on from the ECO stage, in 91 minutes beside run 038. ``signoff run signoff/pce.toml
--release`` then ran on the same databases in 33 minutes.

.. code-block:: text

   make signoff    SIGNOFF PASS pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   --release       SIGNOFF PASS pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off read setup +6.2 ps at SS, from ``u_directory.offer_entry[3]_reg`` to
``u_drain.advance_allowed_reg``, and hold +7.4 ps at FF on a scan link (+21.1 ps at SS), in
``runs/037_worst_paths.txt``. The worst data slew is 0.284 ns at SS and 0.269 ns at FF, at the input of one
of the buffers that split ``net6801``, and the worst register clock pin reads 42.7 ps at TT. The ``clk`` port
registers lie within 39.2 ps of the mean at SS, 33.5 ps at TT and 30.6 ps at FF, against 45.5. The IR report
is ``runs/037_ir_report.txt`` and the layout picture ``runs/037_final.png``. The own checks pass but for the
plan's ``clk`` targets:

.. code-block:: text

   clock clk      period    909 ps, insertion  348.6 ps (38.4 %), skew   93.4 ps (10.3 %)
   clock ft_clk   period   1000 ps, insertion  184.0 ps (18.4 %), skew   15.5 ps (1.6 %)
   clock ring_clk period   5000 ps, insertion  167.3 ps (3.3 %), skew   39.7 ps (0.8 %)
   four_state: PASS, 0 unknown samples in 5803 cycles
   latency: PASS, 8 cycles
   spill_rate: PASS, 940 beats per kcycle over 269974 cycles with 64 stripes drained
   floorplan: PASS
   scan_shift: PASS, 26 chains, longest 459 flops

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure (sign-off unless named)
     - run 035 (release 1.3)
     - run 037
   * - setup WNS at SS, hold WNS at FF
     - +5.8 ps, +5.4 ps
     - +6.2 ps, +7.4 ps
   * - worst data slew at FF, worst register clock pin slew at TT
     - 0 pins over 0.32 ns, 0 pins over 60 ps
     - 0.269 ns, 42.7 ps
   * - ``clk`` insertion and skew, every sink (targets check)
     - 388.7 ps, 101.9 ps
     - 348.6 ps, 93.4 ps
   * - ``clk`` registers: mean, skew (final report, SS)
     - 308.5 ps, 75.1 ps
     - 276.6 ps, 73.9 ps
   * - ``clk`` port registers from the mean, SS and FF (limit 45.5 ps)
     - 35.4 ps, 33.6 ps
     - 39.2 ps, 30.6 ps
   * - cells, cell area
     - 62,924, 9,438.2 um2
     - 62,719, 9,419.4 um2
   * - workload power at TT
     - 110.4 mW
     - 110.3 mW
   * - worst static IR drop, VDD and VSS
     - 1.82 %, 1.85 %
     - 1.82 %, 1.83 %
   * - wire length
     - 813,031 um
     - 806,215 um


Run 038
-------

Run 038 is one ``make signoff`` on a fresh clone of commit d6b27bc with an empty build folder, on 8
threads, beside run 037. Its ``4_place.odb``, ``5_cts.odb``, ``6_grt.odb``, ``7_route.odb``, ``8_eco.odb``
and ``8_hold.odb`` are run 037's byte for byte, and so are its ECO and hold reports. A clean build of
commit d6b27bc therefore gives run 037's layout, whose stages up to the detailed route were built at commit
b96f23c. Its ``make signoff`` took 169 minutes, beside run 037 for most of them, and gave the same verdict
with the same figures, item by item, and the same GDS. ``--release`` then ran on its databases in 38 minutes:

.. code-block:: text

   make signoff    SIGNOFF PASS pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   --release       SIGNOFF PASS pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Testbench
---------

The ``link_reset`` run now ends with the phase ``link_reset_at_ar``. It holds two refills on ``axi_ar``,
measures the edge at which the second one loads its address with ``axi_arvalid`` low, and repeats the same
state with ``link_rst_n`` low two edges before that load. The core reset that follows must end, and a refill
must then drain. With the clear of ``ar_sent`` removed from the link reset branch of ``pce_refill``, the
refill counts 64 beats owed for the dropped burst, and the phase fails:

.. code-block:: text

   ERROR cycle 29292: core reset never ended after a link reset at an AR load, status 3 after 69 cycles

Every earlier run passed that fault. The sign-off bench gives 17 of 17 items, the runs at ``NUM_BANKS`` 3 and 5
pass with the phase, and the mutants give 29 of 30 and 19 of 20, the same survivors as before. A load at the
edge of an ``axi_arready`` handshake is not tested (the Goshawk-PCE plan, Verification).

Not done
--------

* The flow's final report counts slew and capacitance violations but does not stop on them, so only
  sign-off fails such a layout.
* The ECO report's "clock pin slew SS ps" is the worse of SS and FF over the clock pins of registers and
  clock gates, so it shows the clock gate inputs on the tap nets (99.7 ps), which sign-off does not hold to
  60 ps, and not the worst register (under 45 ps).
* The ``clk`` port register spread keeps 6.3 ps of margin at SS, taken by the moved access register.
* The plan's ``clk`` targets are missed (348.6 ps and 93.4 ps against 273 ps and 45 ps).
