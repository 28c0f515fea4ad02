Run 006: SRAM clocks ahead of the registers, and clock wires on M4 to M7
=========================================================================

Run 006 is an experiment on the placed database of run 005, taken through the clock tree and global
routing only. It tried two changes that the hold repair and the clock skew of run 005 suggested. Neither
is in the committed flow.

The SRAM clock pins were hung on the tree net whose estimated arrival, with the SRAM's own buffer, came
nearest to 25 ps ahead of the mean register arrival at SS, instead of on the net above the nearest leaf
buffer, which had put them 31 to 62 ps after the mean. The SRAM data inputs need 50 ps of hold, so an early
clock takes most of their hold buffers away. Global routing kept clock nets on M4 to M7, since the tree was
built with M5 resistance and the clock wires of run 005 took 273 ps on one ``ft_clk`` leaf net.

.. list-table::
   :header-rows: 1

   * - figure
     - run 005
     - run 006
   * - hold buffers of the clock tree stage
     - 8,633
     - 5,401
   * - cells after the clock tree
     - 67,211
     - 63,982
   * - SS setup after the clock tree (placement parasitics)
     - +2.7 ps
     - -1.6 ps
   * - SS setup after global route and repair
     - -63.3 ps
     - -89.6 ps
   * - FF hold after global route and repair
     - -31.0 ps
     - -68.9 ps
   * - cells after global route
     - 69,571
     - 67,382
   * - ``clk`` skew at SS after global route
     - 120.5 ps
     - 111.7 ps
   * - ``ft_clk`` skew at SS after global route
     - 248.8 ps
     - 281.6 ps

The early SRAM clocks saved 3,232 hold buffers. The arrival estimate was coarse, though: the bank 0 SRAMs
found no net within 120 um that was early enough and ended 66 ps ahead of the mean, and several SRAMs were
hung on delay-chain nets of the gated branch, which slowed that branch. Keeping the clock wires on M4 to
M7 did not cut the skew after global routing, so the skew comes from the tree's shape over long leaf
nets rather than from the layers. The SRAM hook-up is worth keeping once the estimate is replaced by the
measured arrival after the buffer goes in. The clock layers are not.
