Scan chains by leaf clock, on the placement of run 007
======================================================

Run 007 carried 8,791 hold buffers out of the clock tree stage. ``scripts/hold_buffers.tcl`` sorts them by
the endpoints in their fan-out (``runs/007_hold_buffers.txt``). 2,493 served scan inputs alone, and 1,044
more served a scan input together with functional pins. Every one of the 3,477 buffered shift links ran
between flops on two different leaf clock nets, and only 4,095 of the 11,147 links had both flops on one
leaf net.

The chains are stitched in placement by position alone, before the tree exists. The placed order is also
longer than intended: the y sort in placement compares coordinates as strings, so a chain runs down from
99 um to 84 um and then jumps to 120 um. The links added up to 121,450 um.

Fix
---

The clock tree stage now stitches each chain again once the tree is built and the SRAMs are hung on it,
ahead of ``repair_design``. Each chain keeps its flops, clock and ports. Its flops are ordered along a path
down the west half of them and back up the east half, since both scan ports are on the north edge. They
are then grouped by the leaf net on their ``CLK`` pin, in the order that the path meets the groups, and
keep their path order inside a group. The last flop obeys the placement rule, so no synchronizer first
stage and no edge register drives ``scan_out``. Buffers that drove one scan input alone (264 here) are
removed by ``remove_buffers`` before the chains are stitched again. Destroyed in odb after the stitch,
they crashed ``repair_design`` with signal 11 in ``RepairDesign::repairDriver``.

Trial
-----

``flow/cts.tcl`` of commit fa2a595 ran on a copy of run 007's ``4_place.odb`` with the thread count at 4
(run 007 used 8), with ``SDC_FILE=constraints/pce_func.sdc`` and the kit of run 007. Global and detailed
routing were not run.

.. code-block:: text

   chain 0: 448 flops on 28 leaf nets of clk, to u_ingress.head_data\[107\]_reg
   chain 24: 274 flops on 17 leaf nets of ft_clk, to u_ft_reset_sync.second_stage_reg
   chain 25: 166 flops on 16 leaf nets of ring_clk, to u_ring_reset_sync.second_stage_reg
   scan links as placed: 11147, 4095 on one leaf net, 121450 um
   scan links by leaf: 11147, 9795 on one leaf net, 33660 um
   [INFO RSZ-0046] Found 4042 endpoints with hold violations.

.. list-table::
   :header-rows: 1

   * - figure after the clock tree stage
     - run 007
     - leaf stitch
   * - scan links on one leaf net
     - 4,095 of 11,147
     - 9,795 of 11,147
   * - hold endpoints before repair
     - 6,810
     - 4,042
   * - hold buffers
     - 8,791
     - 6,943
   * - hold buffers serving scan inputs alone
     - 2,493
     - 470
   * - hold buffers serving scan and functional pins
     - 1,044
     - 173
   * - hold buffers serving functional pins alone
     - 5,252
     - 6,300
   * - cells
     - 66,903
     - 64,795
   * - SS setup before repair
     - -67.4 ps, TNS -64,282 ps
     - -81.5 ps, TNS -85,349 ps
   * - SS setup after repair
     - -48.4 ps, TNS -1,176 ps
     - -44.3 ps, TNS -1,148 ps
   * - SS hold after repair
     - +4.6 ps
     - +4.6 ps
   * - FF hold after repair
     - -3.8 ps, TNS -4.1 ps
     - -3.8 ps, TNS -3.8 ps
   * - ``clk`` skew at SS and FF
     - 73.0 ps, 55.3 ps
     - 73.0 ps, 55.3 ps

The tree is the same in both, so the skew did not move. The 616 shift links that still need a hold
buffer all run between two leaf nets. The functional hold buffers rose by about 1,000 while the mixed
ones fell by 870, so part of that rise is buffers that had shared a flop output with a scan input. Setup before
repair is 14 ps worse at the same endpoint (``u_ingress.edge_data[153]_reg/D``). Its path now starts at
``u_directory.entry_aborted[6]_reg``, whose output takes 112 ps into 9.4 fF with a scan input on it, where
run 007's scan inputs hung behind placement's buffers. Repair ends 4 ps better than run 007. 12 links are
longer than 50 um (94 um at most), ten of them on the ``ring_clk`` and ``ft_clk`` chains, whose flops are
spread out. Run 007 had 970 such links.

The floorplan check passed on the trial's ``5_cts.odb``: 26 chains on their own clocks, 448 flops at
most, every one of 11,173 flops on a chain, each chain ending at its own scan output, and no last flop
driving a functional port. The scan shift simulation (``checks/scan_shift.sh``) on the same database shifted
every chain with no mismatch: ``scan_shift: PASS, 26 chains, longest 448 flops``.

Not checked
-----------

Global routing, detailed routing and sign-off did not run on the trial, so the hold buffers added after
global routing and the ``shift`` mode are not measured. The trial ran on 4 threads and run 007 on 8, and
no baseline of the old stage ran on 4. The tree and the pre-repair figures do not depend on the thread
count here, but the repair might.
