Run 001: trial synthesis and placement
======================================

The first full-size run of the RTL at commit be4f57d, through ``make place`` (synthesis, floorplan, power
grid, placement with scan flops swapped in and stitched, placement repair) at eight threads. It took
40 minutes, most of it in timing repair.

Synthesis mapped 51,197 cells with 11,139 flops and 35 clock gates. A timing report of the synthesized
netlist with zero wire load already showed the worst paths using 855 of the 866 ps available after
uncertainty and setup, so the logic depth of a few paths, not the wires, sets the result. After global
placement the worst slack was -248 ps over 2,161 endpoints. Repair swapped 642 cells to SLVT and resized
118 more, and left the following.

.. code-block:: text

   wns -41.5 ps, tns -2299.4 ps
   cells 53433, area 7956.3 um2
   flavor L    52793 cells  98.8 %
   flavor SL     605 cells   1.1 %
   flavor R       35 cells   0.1 %

   u_directory.entry_turn[26]_reg/D (SDFHx1_ASAP7_75t_L)  853.37  894.89  -41.52 (VIOLATED)
   u_refill.r_owed[7]_reg/D (SDFHx1_ASAP7_75t_L)          853.17  885.26  -32.08 (VIOLATED)
   u_hazard.ar_pointer[3]_reg/D (SDFHx1_ASAP7_75t_L)      853.53  883.37  -29.84 (VIOLATED)

The worst path runs from a directory state flop through about 22 levels, three of them buffer trees with
fanouts of 6 to 14, into the 32 turn flags of the directory. The next group starts at ``axi_arready`` and
``axi_wready``, which arrive 500 ps into the cycle by the AXI budget, and runs through the owed-beat count
of the refill and the staging pointers of the spill. Those ready inputs should only load their edge
registers, so the counts and pointers are to be moved to a registered copy of the handshake behind a
two-beat skid, and the directory's victim and turn update split over two cycles.

The placed slack is inside the trial target of -45 ps, so the run stands as the trial result. The
scan stitch made 24 core chains of 441 to 446 flops, one feed-through chain of 274 and one ring chain of
166. Grid straps take 26.6 % of the M5 tracks, 29.6 % of M6 and 27.5 % of M7.

.. image:: 001_place.png
   :width: 520

Not checked in this run: hold (no clock tree yet), routing, and the early sign-off, which ran afterwards.
