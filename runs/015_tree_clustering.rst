Run 015: tighter sink clusters in the clock tree (experiment)
=============================================================

Run 015 is an experiment on run 014's placed database, taken through the clock tree stage only. It tried the
tree's sink clustering against the plan's clock targets and the hold buffers. Nothing of it is in the flow.

Reason
------

The tree builder's automatic clustering chose clusters of 20 to 30 sinks within 50 um on this block (run 014's
clock tree log, CTS-0206), on a core of 248 x 186 um. A leaf net that spans 50 um puts wire delay between its
nearest and farthest flop, and neighbouring leaves then differ by that much, which the hold repair buffers. The
trial halved both: ``-sink_clustering_size 10 -sink_clustering_max_diameter 25`` in ``flow/cts.tcl``, once alone
and once with ``-balance_levels``, which should even out the levels between the gated branches and the free ones.
Each ran ``flow/cts.tcl`` of commit 17b3ad6 with the edit, on a copy of run 014's ``4_place.odb``, 8 threads.

Result
------

The two variants wrote byte-identical databases: ``-balance_levels`` changed nothing on this tree.

.. code-block:: text

   after the clock tree stage (SS)         run 014     clusters 10 / 25 um
   clock tree buffers inserted                 825       1,317
   clk register mean, skew (ps)         323.0, 77.1      327.7, 67.6
   clk port registers from the mean (ps)     31.4        40.5     (limit 45.5)
   ft_clk skew, port registers (ps)     85.3, 44.6       70.1, 50.0     (limit 50)
   bank SRAMs after the mean (ps)        27 to 60        42 to 68
   directory and staging SRAMs (ps)       6 to 8        21 to 44
   setup at SS after repair (ps)             -0.7        -3.2
   hold at FF after repair (ps)              -3.5        +1.2
   cells after repair                      64,109      64,989
   hold buffers (scripts/hold_buffers.tcl)  6,167       6,937
     SRAM only / register only / shift only  715 / 1,807 / 411   997 / 1,604 / 646
   shift links on one leaf clock net        9,848       9,201

The tighter clusters took 9.5 ps off the ``clk`` register skew and 15 ps off the ``ft_clk`` skew, but added 492
tree buffers: the mean ``clk`` arrival rose by 4.7 ps, every SRAM came later against
the mean (the directory and staging SRAMs by 15 to 37 ps), the port registers moved to 40.5 ps and 50.0 ps from
their means, at or near the sign-off limits, and the hold repair added 770 more buffers, most on SRAM inputs and
on the scan links that the smaller leaves split. The trial missed every one of the plan's clock targets by as
much as before, and was not taken further than the tree.
