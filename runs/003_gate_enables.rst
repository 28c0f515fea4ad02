Run 003: placement with registered clock gate enables
=====================================================

The first clock tree on the run 002 netlist left every remaining setup miss on a clock-gating check.

.. code-block:: text

   SS  setup wns   -162.1 ps  tns    -1042.2 ps   hold wns      6.6 ps
   Endpoint: u_ingress.u_edge_gate.u_icg             -162.1   slack (VIOLATED)
   Endpoint: u_ingress.u_line_gate.u_icg             -155.0   slack (VIOLATED)
   Endpoint: u_refill.u_edge_head_gate.u_icg         -154.8   slack (VIOLATED)
   Endpoint: u_ingress.u_head_gate.u_icg             -149.6   slack (VIOLATED)

An ICG is clocked near the top of the subtree that it gates, which the tree builder balances to the
registers, so its clock pin leads the registers that launch its enable by 150 to 260 ps, and ICGx1 adds
84.5 ps of setup. Seven enables came from input ports and five more from the bank grant logic. The RTL at
commit 61a321c gives every gate an enable from registered state, with at least 350 ps of slack at zero wire
load, and moves the exact load condition into a hold select on the register's D input. For the four ready
inputs that select is the load enable that the plan asks them to drive directly.

.. list-table::
   :header-rows: 1

   * - figure
     - run 002
     - run 003
   * - cells after synthesis
     - 50,683
     - 54,310
   * - WNS after placement
     - -5.3 ps
     - +0.3 ps
   * - TNS after placement
     - -21.3 ps
     - 0
   * - cells after placement
     - 51,528
     - 55,145
   * - SLVT cells
     - 0.1 %
     - 0.2 %
   * - placement time
     - 19.5 min
     - 23 min

The hold selects cost about 3,600 cells, 7 % more than run 002, and move the design further above the
estimate of 48,000 placed cells.

.. image:: 003_place.png
   :width: 520
