Run 032: the ECO 1 stage routed in detail on release 1.2's block
================================================================

Run 032 is a set of trials of the ECO 1 stage (``flow/eco1.tcl``) on run 030's build of release 1.2
(``6_final.odb`` of commit a420d0c, whose flow is that of commit 1fb76f6), each from the same start database and
the same patched netlists, to find why its detailed route stalled and to route it clean before the second and
last clean run. None of them is a clean run, and none gives a verdict.

Trial A: the stage of commit 579800c
------------------------------------

The stage as it stood (a free site beside each new and resized cell, every signal net routed again, 8 threads)
reached its global route with overflow 0 and the patch endpoints at -59.4 ps of setup at SS. Its detailed route
went from 39,396 violations after the first pass to 8,758, 6,436, 2,921, 2,504, 2,347, 2,201, 2,149, 2,126, 2,074
and 1,989 after the eleventh, and was stopped. The 156 M1 spacing violations that run 030 took for a fault no
route can mend fell to 2 by the fourth pass, so that reading of run 030 was wrong: the padding did not decide the
stall.

The router's report after ten passes put 1,974 of the 1,989 violations in five bins of 10 um, x 130 to 160 um
and y 60 to 100 um, and the other 15 beside them: the bins where the patch went. A route of every net, clock nets too, from the same
global-route database in a session of its own showed the same bins after its second pass (13,514 violations,
5,590 of them in those five bins). Counted in bins of 5 um, the new cells had raised bins that held 45 to 69 % of
cell area in release 1.2 to 73 to 85 %, where most of the block's bins hold 40 to 55 %: the stage places each new
cell at the mean of the cells it reads and drives, and over 20 rounds of that the patch draws together into a few
bins, with the legalizer only packing them into the nearest free sites.

Trial B: spreading to 60 %, cells clamped into their bin
--------------------------------------------------------

The new cells were spread over bins of 5 um, so that no bin's start cells and new cells (each new cell with a
free site on either side) fill more than 60 % of its row area; a cell whose own bin was full took the nearest bin
with room, clamped to the edge nearest its estimate. 310 of 645 cells left their estimates. Global route:
overflow 0, patch endpoints at -35.5 ps worst at SS. Detailed route: 37,836, 7,598, 5,559, 1,979, 1,443, 1,343,
1,185, 1,121, 1,017, 959, 846, 697, 606, 557, 454, 362, 305, 525 and 337 after the nineteenth pass, where it was
stopped. The 846 violations after ten passes were still in the same bins. The clamp was the cause: the cells
moved into a bin piled up on its edge nearest their estimates, and the legalizer pushed them back across that
edge into the full bin beside it, which ended at 82 % with 13 % of new cell area that the spreading had not given
it.

Trial C: spreading to 55 %, cells spread within their bin (commit 17a23b0)
--------------------------------------------------------------------------

A cell moved off its estimate now takes the next point of a low-discrepancy sequence inside its bin, and the
fill limit is 55 %, at the top of the range that most of the block's bins hold. 378 of 645 cells left their
estimates. The route runs on 7 threads, as the stage now does in ``make signoff`` beside release 1.2's sign-off.

.. code-block:: text

   cells added                  681 (611 patch gates, 34 registers, 36 from the repair)
   gates removed                402
   start cells resized, moved   15, 9 (the same 9 cells as the committed except list)
   global route overflow        0
   patch endpoints, setup SS    -76.1 ps worst at global route (drain_seq_stream[0]_reg to
                                u_ring_node.read_data[8]_reg), then -39.1 and -38.6
   detailed route               36,647  6,512  4,729  1,071  466  307  267  231  207  197  83  37
                                34  32  32  32  8  8  2  0   (20 passes, about 47 minutes)
   nets routed again            62,100; 1,486 clock nets kept their wires

The spreading costs the read multiplexer about 40 ps against trial B at global route, since its cells now sit
further from the ``read_data`` registers. The release's closing rounds then ran on the routed database; their
figures follow.

Closing rounds on trial C
-------------------------

The release's closing script (``flow/eco_timing.tcl``) ran on trial C's routed database. Setup at SS read
-99.5 ps after the route on its own extraction; six rounds of SLVT swaps (4,111, 68, 40, 16, 9 and 3 cells)
brought it to -62.4 ps (TNS -729.3 ps), hold +22.4 ps at SS and +1.5 ps at FF, and 30 slew violations stayed,
all 30 pins (up to 361 ps against 320) on one net, that of ``drain_seq_stream[0]_reg/QN``, a start register
that the stage had put back to its start master (SDFHx1) after the repair had sized it and its loads up. The
script then stopped on a missing file: it appends its figures to the ECO stage's edit report
``reports/8_eco_edits.txt``, which the release's ECO stage writes and the ECO 1 stage did not. ``make signoff``
would have stopped there too.

Two fixes follow (commit after 17a23b0): the ECO 1 stage writes its edit report under that name as well, and
start registers keep the sizes the repair gives them, legalized with the new cells where they no longer fit,
any cell so moved going to the except list. A trial of the stage with the second fix (trial D) kept 24
start registers resized by the repair. The edit report's new name has not been seen read by the closing script.

Trial D's stage then finished: global route overflow 0, the patch endpoints at -23.8 ps of setup at SS with
global-route parasitics (-76.1 in trial C), no slew violation (30 in trial C), clock pin slew 67.4 ps at SS
(33.8 in trial C, from the resized registers' clock pins), and the detailed route clean. 39 start cells were
resized and 29 moved, so the except list in ``signoff/pce_eco1.toml`` was made again from trial D's report
(``scripts/eco_frozen.py``) with 29 moved cells and the ``cells_moved`` goal with it; ``--only frozen`` was not
run on it. Its closing rounds, hold round, finish, views, own checks and sign-off did not run.
