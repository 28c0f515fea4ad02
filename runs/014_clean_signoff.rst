Run 014: one make signoff from an empty build folder
====================================================

Run 014 is one uninterrupted ``make signoff`` on a fresh clone of commit 42a4d43 (flow as at b5ad9f1, RTL
c57636c), with ``build/`` a link to an empty folder and the pending list as committed (the plan's clock targets
only). It rebuilt the kit, synthesis and every stage to GDS, the ECO stage and the hold round included, the
hand-off views, the own checks, ``signoff run signoff/pce.toml -j 8 --record`` and the IR report. Its aim was to
show that run 013's verdict comes from the committed files alone, without databases reused by their stamps.

Stages
------

8 threads throughout, 14 for the detailed routes. Times are those of the stage logs; the whole command took
109.8 minutes (wall), exit status 0.

.. code-block:: text

   stage                                  ended    minutes
   synthesis, floorplan, grid             22:04       2
   placement                              22:16      12
   clock tree and repair                  22:20       4
   global route and repair                22:30      10
   detailed route (0 violations)          22:46      16
   ECO stage with its reroute             23:10      24    (reroute 14.7 minutes, 0 violations)
   hold round                             23:12       2
   finish, extraction, views              23:21       9
   own checks                             23:23       2
   signoff run -j 8 --record              23:52      29

ECO stage and hold round
------------------------

The ECO stage's first reading on the routed block (setup -111.0 ps at SS, hold -4.0 ps at FF, 67 slew pins) is run
010's on run 008's databases, where run 011's was -115.1 ps (read by the ECO script of commit 452c803). Run 014's
detailed route and ECO stage were each run a second time on this machine from run 014's own input databases, at
the same thread counts: ``7_route.odb`` and ``8_eco_routed.odb`` came out byte for byte the same. Runs 011 to 013
ran on an earlier machine whose databases are gone, so where their routed blocks part from run 014's was not
traced. The stage added 231 hold delay cells (run 012: 213) and resized or added 386
cells, and its route of every signal net, with 866 clock nets keeping their wires, ended with 0 violations.

.. code-block:: text

                                 rerouted    swapped        eco
   setup wns SS ps                   -4.7        8.7        8.7
   hold wns FF ps                    -3.2       -3.2       -3.2
   slew violations                      0          0          0
   capacitance violations               0          0          0
   port register dev SS ps           42.8       42.8       42.8

   hold round: cells to SLVT on paths under 5 ps of setup slack at SS 0
   worst hold slack before the round -3.2 ps
   launching flops of hold misses one flavor slower 1
     u_ingress.bus6_data[89]_reg SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
   worst hold slack after the round 1.3 ps (the flow's reading in this session)

The hold miss is the same scan link as in runs 011 to 013, and the round mends it the same way. The margin left
at FF is 1.3 ps against run 013's 5.4 ps, on another path (below).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup slack at SS  +0.008741 ns     hold slack at FF  +0.001275 ns
   electrical 13 of 13, slack 36 of 36, clocks 22 of 22, drc, lvs, routing, gatesim, ir, power, mutants, rtl passed
   wire 782,770 um, cell area 9,603.7 um2, power 109.57 mW at TT

Worst paths of the sign-off's own timing (``timing/func``; the shift mode's worst hold path is the same):

.. code-block:: text

   setup SS  +8.7 ps  g_bank[0].u_bank.ingress_data[221]_reg  to  g_bank[2].u_bank.u_high.u_macro
             +10.1 ps g_bank[3].u_bank.read_spill_reg        to  u_drain.fifo_data[955]_reg
             +15.7 ps axi_awready                            to  axi_awaddr[29]_reg
   hold FF   +1.3 ps  g_bank[0].u_bank.ingress_data[146]_reg to  g_bank[2].u_bank.u_high.u_macro
             +5.9 ps  u_ingress.bus6_data[89]_reg            to  u_ingress.bus5_data[238]_reg
             +8.4 ps  bank_read_data[226]_reg                to  g_bank[3].u_bank.u_high.u_macro

The worst hold path ends at an SRAM whose timing view is typical only, so its figure is an estimate, as the
sign-off notes.

IR drop 1.85 % on VDD and 1.87 % on VSS (``runs/014_ir_report.txt``, estimates on the SRAMs' power figures).

Own checks
----------

Four-state (0 unknown samples in 5,803 cycles), latency (8 cycles), spill rate (926 beats per kcycle), floorplan and
scan shift (26 chains, longest 448 flops) passed. The plan's clock targets missed, and their row in
``signoff/pending`` now carries this run's figures:

.. code-block:: text

   clock clk      period    909 ps, insertion  456.7 ps (50.2 %), skew  176.9 ps (19.5 %)
   clock ft_clk   period   1000 ps, insertion  269.2 ps (26.9 %), skew   92.0 ps (9.2 %)
   clock ring_clk period   5000 ps, insertion  191.9 ps (3.8 %), skew   28.4 ps (0.6 %)

Run 013 read 451.1 ps, 171.5 ps and 70.5 ps on the same commit's flow; the difference comes with the detailed
route, and ``ft_clk`` at 92.0 ps is the worst of the runs since 011. The finish stage's own summary over
registers only gives ``clk`` skew 92.0 ps and ``ft_clk`` 68.4 ps at SS, with the port registers 38.9 ps and
42.8 ps from their clock's mean, within the specification's 5 % of the period.

Cells and hold buffers
----------------------

65,789 cells routed (run 013: 65,772), 3.1 % of them SLVT. ``runs/014_hold_buffers.txt`` counts the hold buffers by
the class of the endpoints they serve: 6,167 after the tree and 6,984 at the global route, both equal to run
008's, and 7,215 routed, the ECO stage's 231 added:

.. code-block:: text

   class (routed)          run 007   run 014
   sram only                 1,067       940
   register only             1,309     2,002
   shift only                2,551       487
   mixed                     4,073     3,785
   unresolved                    2         1
   total                     9,002     7,215
   shift links with hold buffers   3,523 of 11,147   570 of 11,154

One buffer is unresolved: its fan-out search stops at 400 pins on a high-fanout net before an endpoint.

.. image:: 014_final.png
   :width: 520
