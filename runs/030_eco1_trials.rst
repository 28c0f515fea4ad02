Run 030: the ECO 1 stage tried on release 1.2's rebuilt block
==============================================================

The machine had been replaced, so no database of release 1.2 was left. The release was built again from the
checkout of commit a420d0c (its flow is that of commit 1fb76f6) with ``make finish``, in 102 minutes, beside
the work on ECO 1. The ECO stage (``flow/eco1.tcl``, the plan's ECO 1 section) was then tried up to its global
route, first on that build's ``6_grt.odb`` and then on its ``6_final.odb``, and the frozen comparison of the
sign-off command was run on the result with ``--only frozen``. These trials decided the stage's form. The clean run
(run 031) was started from their outcome at the global route, and stopped when the detailed route of the
stage was found to stall.

Finding the change
------------------

The release's synthesis maps the whole netlist anew, and the mapped netlists of the frozen and the patched RTL
differ in structure at 6,481 of 25,223 register inputs, almost all far from the change (1,024 in
``u_drain.fifo_data`` alone), because ABC breaks ties differently. With like pins of a gate sorted, the
differences that remain are real restructurings of unchanged logic. The stage therefore finds the changed
registers on generic netlists taken before technology mapping (``flow/eco1_generic.tcl``), where the same
comparison names exactly the registers of the ring node that the RTL changes: ``ring_out_data``,
``ring_out_valid``, ``pending``, ``abandon``, ``ring_phase``, ``read_data``, and the enables of ``request`` and
``settle_count``, 100 registers, plus 34 added. Of their inputs, 34 have the frozen mapped structure and are
left alone, among them ``ring_out_data[31:0]``, whose value does not change for address 0x009. The other 66
take new cones.

.. code-block:: text

   registers whose generic logic changed 100
     of their inputs, with the frozen mapped structure 34, left as they are
     with a new mapped structure 66, given new cones
   added registers 34
   patch cells 611 (added registers apart)
   nets taken from the database 559

Faults met and fixed
--------------------

- The first start stopped with a heap error (``malloc_consolidate(): unaligned fastbin chunk``) in the sweep of
  dead gates, which queued instances and read the name of one already destroyed. The queue now holds names.
- On ``6_final.odb`` the incremental global route crashed in ``grt::GlobalRouter::updateDirtyRoutes`` (signal
  11), because the touched nets' detailed wires were removed inside the incremental window. They are now
  removed after it, as the release's ECO stage does.
- With start registers free, the repair upsized 11 of them and the legalizer moved them (17 start cells moved in
  all). Held (dont-touch) registers then stopped the repair twice, once in the hold repair
  (``RSZ-3009 insert_buffer failed on drvr_pin 'u_ring_node.drain_err_count\[11\]_reg/QN'``) and once in
  ``repair_design`` after the padding below (``RSZ-3006 Failed to insert buffer before loads for net _05613_``,
  a held scan input on the net), because a held load pin stops the buffering of its net. Start registers beside
  the patch are now free in the repair and go back to their start masters after it, so none moves.
- The route of the touched nets alone stopped on ``[ERROR DRT-1231] Pin
  g_bank\[0\].u_bank.refill_data\[82\]_reg/SE does not have access point``, a pin of the scan enable branch that
  an added flop joins, as run 023 found for the release's ECO. The stage then routed every signal net again in
  the same session, untouched clock nets aside, and that route stalled: 47,010 violations after the first pass,
  16,234 after the second and 10,093 after the eighth, where the release's own ECO stage goes from 33,166 to
  5,625, 332 and 0 in nine passes on the same block. Giving the router M2 to M7 for clock nets, as the
  release's stage does, left the first pass at exactly 47,010. The same route of every signal net, started in a
  session of its own from the stage's global-route database, read 39,461 and 8,685 after its first two passes.
  After its third pass it still held 6,704, 156 of them M1 spacing violations (run 032 found these fall to 2 by the fourth pass; the stall lay in the patch's density). The
  release's ECO stage keeps a free site on each side of every new or resized cell before legalizing, because
  an abutting new cell can leave a neighbour's pin without router access, and the ECO 1 stage did not. The
  stage now pads its new and resized cells in the same way and routes every signal net at once, as the
  release's ECO stage does. This fix comes from reading the two stages side by side and has not been run.

Result at global route
----------------------

The last trial (the stage as committed in 58faaec, up to global route on ``6_final.odb``):

================================  ======================================================
cells added                       738 (611 patch gates, 34 registers, 93 repair buffers)
gates removed                     402 (the old read and ring word cones with their hold
                                  and repair buffers)
start cells resized, moved        16, 7
global route overflow             0
patch endpoints, setup at SS      -54.5 ps worst (``drain_seq_stream[0]_reg`` to
                                  ``u_ring_node.read_data[8]_reg``), four more between
                                  -21.7 and -11.9 ps, global-route parasitics
patch endpoints, hold at FF       +9.3 ps worst (a scan link into an added flop)
frozen (sign-off, ``--only``)     PASS with the generated except list, cells_added 738,
                                  cells_removed 402, cells_resized 16, cells_moved 7,
                                  nets_rerouted 1,086
================================  ======================================================

With the start registers free (the first trial, on ``6_grt.odb``), the same endpoints read +16.1 ps, about 70 ps better
(the two trials started from different databases of the same build). The loss is on the read multiplexer, whose select registers (``drain_seq_stream``, the access address)
now drive over 100 new loads each. The closing rounds after the detailed route (SLVT swaps on failing paths)
were left to recover this, as they recover the release's own 20 to 30 ps between global route and sign-off;
that was not tried before the clean run started.

The own checks were run on the global-route database and the patched RTL: scan shift PASS (26 chains, longest
480 flops), floorplan PASS (26 chains, no flop off them), four-state PASS, latency PASS (8 cycles), spill rate
PASS (926 beats per kcycle). The saturation check ran on the patched RTL in 76 s of simulation (17.4 million
cycles) and passed, and failed on a copy without the limit.

The stage as it now stands (padding, start registers free and restored, commit b5f0a54) was run once more to its
global route on the same ``6_final.odb``: 677 cells added, 402 removed, 15 resized and 9 moved by the frozen
comparison (PASS with the except list generated from that run), 1,154 nets rerouted, overflow 0, 22 start
registers restored after the repair, and the patch endpoints at -59.4 ps of setup worst at SS with
global-route parasitics (``u_ring_node.read_data``). Its detailed route and closing rounds were not run, so
whether the SLVT swaps recover the read multiplexer's setup is open.
