Run 002: placement after the RTL retiming
=========================================

Run 001 showed that a few paths had too many logic levels for the 909 ps cycle even before placement.
The RTL at commit 2c23146 took them apart. The ready inputs now load only their edge registers and a
registered taken flag, and the owed counts, staging pointers and skid run from that flag a cycle later.
The directory writes a new stripe's tag a cycle after its decision and registers the due sequence a cycle
early, and the drain updates each stream's next sequence from registered selects. The bench's twelve runs
passed with the same throughput figures (1000 and 977 beats per kcycle).

The floorplan stage first failed on this netlist, because the core came out 0.4 um narrower and the
site-snapped bank positions made two neighbouring macros overlap.

.. code-block:: text

   [ERROR MPL-0041] Couldn't place g_bank\[1\].u_bank.u_high.u_macro. Found overlap with other macros:
   g_bank\[0\].u_bank.u_low.u_macro.

The bank pitch and the offset of the right macro are now rounded up to whole sites, so neighbouring banks
stand 0.02 um apart at worst. With that, ``make place`` ran in 19.5 minutes against 40 for run 001.

.. list-table::
   :header-rows: 1

   * - figure
     - run 001
     - run 002
   * - cells after synthesis
     - 51,197
     - 50,683
   * - zero-wire worst slack
     - 11 ps
     - 103 ps
   * - endpoints failing after global placement
     - 2,161
     - 566
   * - WNS after placement
     - -41.5 ps
     - -5.3 ps
   * - TNS after placement
     - -2,299 ps
     - -21.3 ps
   * - cells after placement
     - 53,433
     - 51,528
   * - SLVT cells
     - 1.1 %
     - 0.1 %

.. code-block:: text

   axi_araddr[12]_reg/D (SDFHx1_ASAP7_75t_L)      858.59  863.90   -5.31 (VIOLATED)
   u_drain.advance_allowed_reg/D (SDFHx1_ASAP7_75t_L)  852.99  856.93   -3.95 (VIOLATED)

The worst path now starts at ``axi_arready`` at 500 ps and ends on the AR address register through
eleven cells, two of them buffers for a fanout of 14. Repair had reached +1.0 ps, and legalization took
the last 6 ps. The remaining misses are left to the repair after the clock tree.

The floorplan check found four scan chains ending on output edge registers, which then carry the scan
output's load on their port paths. The stitch now skips any flop with a path to an output port when it
picks a chain's last flop.
