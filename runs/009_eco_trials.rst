Run 009: clock edits on the routed block and two rerouting ECO trials
=====================================================================

Run 009 starts from run 008's routed database (``7_route.odb``) and changes only the ECO stage. Its aim was
the three sign-off misses that need the routed block changed: the ``clk`` port registers 66.9 ps from the
mean arrival at SS against 45.5 (``bank_read_data[531]_reg``), the clock pin slew of 66.7 ps at TT against 60
(``bank_read_data[618]_reg`` and ``[627]``), and 58 slew pins and one capacitance pin at SS. Synthesis to
detailed routing were not run again: in a clone of the repository at the ECO commit, every stage stamp up
to the detailed route matched run 008's, since the stamps hash contents only.

Diagnosis
---------

Read on run 008's final database with its extracted parasitics, at SS:

.. code-block:: text

   clock clk mean 316.1 ps over 10,740 sinks
   bank_read_data[531]_reg  +66.9 ps  clknet_leaf_10_g_bank[1].u_bank.read_clk
   bank_read_data[717]_reg  +57.5 ps  clknet_leaf_3_g_bank[1].u_bank.read_clk
   (every other clk port register within 37.1 ps)

   ... delaybuf_4_clk/Y (BUFx24_ASAP7_75t_SL)                  1120.4
       g_bank[1].u_bank.u_read_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)  56.4 ps   1176.8
       clkbuf_0_g_bank[1].u_bank.read_clk/Y                      1202.6
       clkbuf_1_0__f_g_bank[1].u_bank.read_clk/Y                 1228.2
       clkbuf_leaf_10_g_bank[1].u_bank.read_clk/Y (12 sinks)     1261.4
       bank_read_data[618]_reg/CLK   slew 67.6 ps, 19.4 ps of wire   1280.8

Both late port registers hang on the read clock of bank 1. Its clock gate is an RVT cell from the RTL
(``pce_clock_gate``) at x = 106 um, 39 um from the buffer that drives it at x = 145 um, with 69.4 ps of
slew at its clock pin; the tree builder drove the three gates of banks 1 and 2 from one buffer beside bank
2's. The leaf ``clkbuf_leaf_10`` drives nine registers beside it and two, ``[618]`` and ``[627]``, 37 um
away, which gives their clock pins the slew miss.

Trial A: buffering, hold repair and a detailed route of every net
-----------------------------------------------------------------

Commit e44640a: the swaps of run 008, the clock gates behind late port registers one flavor faster in
place, port registers over 80 % of their limit moved one buffer level up, clock pins over 50 ps of slew
moved to the nearest buffer of their level, ``repair_drive`` and ``repair_timing -hold`` with new cells
placed a site apart, then every signal wire destroyed after the incremental global route and the whole
block routed again from its guides (the DRT-1231 remedy in ``signoff help closing``). Detailed routing took
52 minutes on 14 threads and ended with no violation (wire 800,298 um against 789,645). The timing read in
a fresh session on the new extraction:

.. code-block:: text

                              routed   swapped           rerouted, swapped
   setup wns SS ps            -111.0       0.1              -295.6
   hold wns FF ps               -4.0      -0.0                -8.4
   slew pins (test_mode free)     67        62                 218
   capacitance pins                1         1                  58
   worst clk port register     66.9 ps                        38.1 ps
   worst ft_clk port register  45.3 ps                       -95.3 ps

The drive repair had put a long-wire buffer (``wire19987``, BUFx2) beside the driver of a 95 um net, timed
its new net without parasitics (EST-0027), and after routing that buffer drove 95.7 fF with 328 ps of slew:
the -295.6 ps path runs through it. Hold at FF went from -0.0 ps before the reroute to -14.6 ps after it,
and the swaps left -8.4 ps, on a path from ``bank_read_data[879]_reg`` to an SRAM data input behind an RVT
delay cell, which has no slower flavor. ``ft_out_data[148]_reg``, moved a level up from 45.3 ps late, came out
95.3 ps early, against the 40.8 ps that the buffer's own arrivals gave. The clock edits on ``clk`` did what
they aimed at. The edit session's own setup figure after its last swaps (-878.8 ps) disagreed with a fresh
session's reading of the same database and extraction (-295.6 ps); the cause was not found.

Trial B: no new cell, only the moved clock pins routed again
------------------------------------------------------------

Commits c367302 and 6c30036: no buffering, port registers moved only when over their limit, fillers
removed before the incremental route, and only the nets of the four moved clock pins and one moved
register routed again in detail; DRT-1231 handled by destroying the named pin's net and starting again:

.. code-block:: text

   [ERROR DRT-1231] Pin u_directory.abort_fetch_entry\[2\]_reg/SE does not have access point
   route again after attempt 1: net12240 torn up
   [ERROR DRT-1231] Pin u_ingress.line3_data\[21\]_reg/SE does not have access point
   route again after attempt 2: net11676 torn up
   [INFO DRT-0199]   Number of violations = 542.   (third start, first iteration)
   [INFO DRT-0199]   Number of violations = 248.   (60 further iterations)

   Viol/Layer          M1     M2     M3     M4     V4     M5     M6     V6     M7
   Metal Spacing       67    117      5      0      0      0      1      0      0
   Short                0      4     13      2      0      5      2      1      1
   eolKeepOut           0      3     18      0      0      0      0      0      0

Neither flop nor any cell near it had been changed: the same two scan enable pins stopped run 008's
rerouting round. Two probes on run 008's routed database, outside the flow, with no cell changed and only
the wires of ``clknet_leaf_10_g_bank[1].u_bank.read_clk`` destroyed before an incremental global route,
stopped in the first iteration of the detailed route on ``u_directory.abort_fetch_entry[2]_reg/SE`` in the
same way, the second after a ``pin_access`` run of its own (452 instance patterns, 5,801 pins), so the stop
does not come from the round's edits. Of the 248 markers, 174 name a clock net, 165 a supply net and 107
both, such as ``clknet_0_u_ingress.line_clk`` against VDD on M1 and M2. The stage stopped itself on the
violations, as it is written to.

ECO stage as landed
-------------------

Commit 37fe27a keeps the swaps and the clock gate flavors, both in place, so the extracted parasitics stay
valid and no net is routed again:

.. code-block:: text

   cells to SLVT 166
   cells to a slower flavor for hold 1
   clock gates one flavor faster 3
     g_bank\[2\].u_bank.u_read_gate.u_icg to L, latest port register at 0.82 of the limit
     g_bank\[1\].u_bank.u_read_gate.u_icg to L, latest port register at 1.47 of the limit
     g_bank\[1\].u_bank.u_read_gate.u_icg to SL, latest port register at 1.19 of the limit

                                   routed    swapped        eco
   setup wns SS ps                 -111.0        0.1        0.1
   hold wns FF ps                    -4.0       -0.0       -0.0
   slew violations                     67         62         62
   capacitance violations               1          1          1
   port register dev SS ps           66.9       66.9       46.7
   port register dev FF ps           48.3       48.3       48.3   (ft_clk, limit 50)
   clock pin slew SS ps              69.7       69.7       69.7

The worst ``clk`` port register is still ``bank_read_data[531]_reg``, 1.2 ps over the limit at SS in the
flow's own figure. No other in-place change is left on its branch: every buffer from ``delaybuf_4_clk`` down
is already SLVT.

Sign-off
--------

``make signoff`` ran in a clone of the repository under the project's folder at commit 37fe27a, so the lock
check had its lock to compare with. The ECO stage's database came from one run of that commit's
``flow/eco.tcl`` on run 008's routed database outside the clone (its first line, which finds the flow's
folder, pointed at the project's folder), and was put into the clone's build beside the stamp that the
clone's ``make`` wrote for it; every stage after it ran by ``make`` in the clone. The finish stage's flow
figures:

.. code-block:: text

   SS  setup wns      0.1 ps  tns        0.0 ps   hold wns     10.8 ps  tns        0.0 ps
   FF  setup wns    111.7 ps  tns        0.0 ps   hold wns     -0.6 ps  tns       -0.6 ps
   violations  slew 62  capacitance 1
   cells 65533  area 9571.5 um2

   clock     corner  flops    min ps    max ps   mean ps  skew ps    ports  port dev ps
   clk       SS      10740     274.3     380.9     315.4    106.6     1786         46.7
   clk       FF      10740     189.3     278.0     218.9     88.7     1786         40.9
   ft_clk    SS        274     185.2     255.9     210.6     70.7      273         45.3
   ft_clk    FF        274     125.7     210.2     161.8     84.5      273         48.3

The sign-off (``signoff run signoff/pce.toml -j 8 --record``, about 86 minutes):

.. code-block:: text

   SIGNOFF OPEN pce (not signed off): 26 passed; open: clocks, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

   fail port_skew/func/SS/clk: 0.046663 ns (at most 0.04545), bank_read_data[531]_reg/CLK at 0.3621,
        mean 0.3154; 1 of 1786 port registers over
   fail slew/func/TT: 66.713 ps (at most 60), bank_read_data[618]_reg/CLK; 2 of 11180 pins over
   fail slew/func/SS: 58 pins over; worst _55106_/B 0.562 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst hold19112/Y 26.98 fF (at most 23.04)

Every failed item is in ``signoff/pending``, so the verdict is OPEN where run 008's was FAIL. The ``clk``
port registers now pass at TT and FF; at SS one register is 1.2 ps over. Lock, slack (setup +0.08 ps at
SS, hold +1.0 ps at FF, 36 items), routing, drc, lvs, ir (1.87 %, ``runs/009_ir_report.txt``), power
(109.7 mW), gatesim, mutants, equiv, rtl, bench, coverage, crossings, sdc, constrained, exceptions and goals
passed.

Among the own checks, which ran first, four-state, latency, spill rate, floorplan and targets gave their run
008 figures, and scan shift failed: Icarus had no model for the SLVT and LVT clock gates that the ECO stage
now swaps in (``Unknown module type: ICGx1_ASAP7_75t_SL``). Wrapper models of the RVT gate's behaviour
were added (``tb/sram/ICGx1_ASAP7_75t_flavors.v``), and the check, run again alone on run 009's final
database, passed: 26 chains, longest 448 flops, no mismatch. ``runs/009_final.png`` is the routed block;
its wires are run 008's.

Not run for this record: the trials' databases were not signed off; the protocol and pipeline models
(``make model``); CI's ``make test`` on a clean clone.
