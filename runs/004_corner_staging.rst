Run 004: staging macros in the south corners, and the first clock tree and global route
=======================================================================================

The clock tree and global routing of run 003 came first, on the earlier floorplan. The tree put the ICG
clock pins 150 to 260 ps ahead of the registers, as expected, and after setup and hold repair the block
stood at -5.2 ps of setup and -18.2 ps of hold at SS, with 67,626 cells. Hold repair added about 11,000
buffers, mostly on the scan inputs of neighbouring chain flops whose clocks arrive up to 104 ps apart.

.. code-block:: text

   clock     corner  flops    min ps    max ps   mean ps  skew ps    ports  port dev ps
   clk       SS      10728     371.4     475.3     438.3    103.9     1779         33.8
   ft_clk    SS        274     251.8     284.8     261.9     32.9      273         22.9
   ring_clk  SS        166     165.8     178.1     171.4     12.3      125          6.6

Global routing of a tree built on the same floorplan did not converge. A probe with ten congestion
iterations left 73 overflowing gcells (M2 10, M3 2, M4 22, M6 39), 39 of them at x 150 to 160 um and 9 at
x 90 to 100 um, all within 10 um of the south edge. The AXI pins lay under the two staging macros, which
stand flush with that edge, and their nets had to jog sideways in the 1.6 um strip below the macros.

The staging macros now stand in the south corners, still flush with the edge and with their pins towards
the feed-through column, and the AXI pins lie between each macro and the column. The ingress and drain
pins start above the macros. The outline was frozen at the same time (688 rows of 4,587 sites).
Placement gave -8.4 ps of WNS and -59.6 ps of TNS with 55,795 cells, inside the -45 ps target.

.. code-block:: text

   u_ingress.head_data[137]_reg/D (SDFHx1_ASAP7_75t_L)  853.06  861.45   -8.39 (VIOLATED)
   u_refill.edge_tail[100]_reg/D (SDFHx1_ASAP7_75t_L)  853.40  858.12   -4.71 (VIOLATED)

.. image:: 004_place.png
   :width: 520

The clock tree stage on this placement ran for 88 minutes. Before repair it stood at -126.7 ps of setup
and -65.5 ps of hold at SS. Setup repair of its 2,336 failing endpoints left 447 of them, worst at
-133.8 ps, and hold repair brought hold to +8.7 ps. The stage then stopped on a Tcl error in its report
step, because the clock tree script had been edited while it ran, so no database was written.

.. code-block:: text

       0* |  ... |    +0.0% | -126.667 |   -18320.5 |  -139765.2 |   2336 | u_ingress.u_line_gate.u_icg/ENA
    final |  ... |    +0.1% | -133.813 |   -18646.8 |   -28375.2 |    447 | u_refill.head_data\[92\]_reg/D
    final |       2 |      34 |            0 |    +4.0% |   8.673 |   0.000 | head_context[0]_reg/SI
   Error: cts.tcl, 110 invalid command name "de]]"

.. code-block:: text

   SS  setup wns   -126.7 ps  tns  -139770.2 ps   hold wns    -65.5 ps  tns   -61941.6 ps
   FF  setup wns    140.0 ps  tns        0.0 ps   hold wns    -78.9 ps  tns  -103246.8 ps
   Startpoint: core_reset_held_reg   Endpoint: u_ingress.u_line_gate.u_icg   -126.7   slack (VIOLATED)
   Startpoint: decision_entry[1]_reg Endpoint: u_ingress.head_data[137]_reg  -101.2   slack (VIOLATED)

The worst path is the core reset into a clock gate enable. The clock gate wrapper ORs the synchronized
reset into the enable, so that a gated group clears in reset, and the reset net fans out to every
register of the domain before it reaches the 35 gates, whose clock pins lead the registers by up to
260 ps. The fix to make first is a registered copy of the reset for the gates alone, which is an RTL
change with this report as its reason. The second group, which repair could not reach, is the hold
select of the ingress and refill head registers and the ingress delay line, whose select comes from the
bank grant and drives about 1,300 flops. It needs the grant registered or the select duplicated per
bank.

A tree-only experiment on the run 003 placement compared clock buffers. With the stock LVT buffers the
``clk`` tree had a mean insertion of 460 ps and 79 ps of skew at SS, and with SLVT buffers (BUFx4 to
BUFx16f and a BUFx24 root) 398 ps and 69 ps. A buffer forced at each clock pin before the tree made it much
worse (252 ps of skew), because the tree builder then no longer saw the port as the root. The flow still
uses the LVT buffers, and SLVT clock buffers are the next change to the tree.

Not run on this database: global and detailed routing, the ECO stage, finish, and the full sign-off.
