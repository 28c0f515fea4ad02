Runs 033 and 034: the repaired RTL laid out
===========================================

The RTL of commits 6df2a97 and c59ea39 repairs six faults against the Goshawk-PCE interface, and commit
c59ea39 also keeps the refill's staging macro off the steady path. Those commits change ``pce_ingress``,
``pce_directory``, ``pce_hazard``, ``pce_drain`` and ``pce_refill``, so the block is laid out again with
release 1.2's flow rather than by an ECO on its routed database.

Fault runs
----------

Each fault has a run of the testbench, which also ends one of the sign-off runs as a phase after a core
reset. On the RTL before commit 6df2a97 each fails with the line below, and on commit c59ea39 all pass at
``NUM_BANKS`` 3, 4 and 5 (the fault-3 run fails only at 5 before the repair, as the fault needs ten
contexts):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - failing line on the earlier RTL
   * - ``short_open``
     - ``register 008 reads 00000003, expected 00000001``
   * - ``due_at_close``
     - ``drain offset 1: stripe f0d0, due as its closing chunk came in, never drained``
   * - ``read_error_slots``
     - ``stripe 402c drained with drn_err`` (640 errors, at 5)
   * - ``enable_burst``
     - ``the burst in progress when ingress_enable was cleared stopped at beat 33``
   * - ``abort_draining``
     - ``register 003 reads 00000008, expected 00000000``
   * - ``drain_alone``
     - ``chunk of stripe 0014 took 159 cycles with drn_ready held high and nothing else in flight``

On the earlier RTL 8 of the 12 sign-off runs fail. On c59ea39 the sign-off bench passes with 99.83 % of lines
and 99.77 % of branches covered, and the mutants give 29 of 30 and 19 of 20 (CI check of commit 97fcbeb).

Trial at commit 6df2a97
-----------------------

A ``make signoff`` on a clone of 6df2a97 stopped in its global route, which left 40 overflow after 30 extra
iterations:

.. code-block:: text

   Total          5312605       1574652           29.64%             4 / 12 / 40
   Error: groute.tcl, 35 global route left 40 overflow, see .../6_grt_congestion.rpt

Every overflowing gcell (excerpt in ``runs/033_trial_congestion.txt``) lies within 3 um of the lower left
corner of ``g_bank[2].u_bank.u_low.u_macro`` (at 160.758, 103.152 um), and the worst one holds 21 vertical
crossings against a capacity of 9. The nets there join the cells of the channels on either side of bank 2 at
heights of 104 to 117 um (for example a ``BUFx2`` at 152.8, 104.2 um driving a ``NOR2x1`` at 199.9, 104.2
um), so they pass over the macro on M5 to M7 or round its corner, together with the macro's own read data,
whose pins start at the bottom of its left edge. Global routes of the same tree database outside the flow,
on 2 threads, left 96 overflow with the flow's layer adjustments and 90 and 94 with less capacity kept back
on M3 (0.15 and 0.20 instead of 0.25), all on the same gcells, so the layer adjustment is not the cause. The
corner has little spare capacity, and a change of placement decides whether it overflows.

Run 033
-------

Run 033 is one ``make signoff`` on a fresh clone of commit c59ea39 with an empty build folder. Its
placement differs from the trial's by the refill's one flop, and its global route ended with no overflow
after the same 30 extra iterations. The detailed route and the ECO stage's route ended with 0 violations.
The flow read setup +13.2 ps at SS and hold +5.5 ps at FF on the final database, with no slew or
capacitance violation:

.. code-block:: text

   cells to SLVT 12
   clock edits (clock nets with pins moved, added or removed) 0
   drivers resized for slew and capacitance 41
   long nets split by buffers halfway to clusters of far loads 13, buffers 20
   cells added by the hold repair 134
   router violations 0

Its sign-off failed on equivalence, and the workload then failed on the final netlist:

.. code-block:: text

   FAIL  equiv        4 of 6 items passed, 259 s
         fail registers: 7 of 11442 registers' next states differ from the synthesised netlist:
         u_drain.fifo_data[1025]_reg, u_drain.fifo_data[1]_reg, u_drain.fifo_data[257]_reg, ...
         fail macros: 1 of 1696 macro inputs differ from the synthesised netlist: u_spill.u_stage.u_macro/wd_in[1]
   ERROR power        0 of 1 items passed, 554 s
         error run: the workload test=workload fails on the final netlist: BENCH FAIL 12 errors
   FAIL  gatesim      13 of 24 items passed, 1429 s

Every failing point reads bit 1 of the bank read-out mux. Its gate ``_54080_`` takes input A1 from
``bank_read_data[769]_reg`` through ``wire11402``, a wire buffer of the placement repair, which in the placed
database also drives ``wire11401`` on the way to ``scan_out``, since ``bank_read_data[769]_reg`` ended a scan
chain at placement. The tree stage re-orders each chain by leaf net and moves the scan_out buffers to the new
last flop. Its walk back from ``scan_out`` took the topmost buffer, ``wire11402``, so in ``5_cts.odb`` that
buffer's input is ``u_ingress.bus5_data[64]_reg/QN`` and the mux reads that flop. Release 1.2's chains
happened to end on flops whose scan_out buffers drove nothing else.

Commit 19fec64 moves only the buffers that serve ``scan_out`` alone: the walk stops at the first buffer whose
input net has other loads, and that buffer is moved. On run 033's placement the fixed tree stage leaves
``wire11402`` on ``_10572_`` (``bank_read_data[769]_reg/QN``) with ``_54080_/A1`` as its only load, and moves
``wire11401``.

Run 034
-------

Run 034 is ``make signoff`` on a fresh clone of commit 19fec64 whose build folder took run 033's kit,
synthesis, floorplan, power grid and placement. The inputs of those stages are the same at both commits,
and the stages are redone only on a change of content, so run 034 rebuilt from the tree stage on. It is
not a release run, because its build folder did not begin empty. Its global route ended with no overflow,
with setup +0.6 ps at SS and hold +4.0 ps at FF after the repair on global-route parasitics, and its
detailed route with 0 violations.

Equivalence was checked on its routed database (``7_route.odb``) with a configuration that differs from
``signoff/pce.toml`` only in that database, kept in the run's clone:

.. code-block:: text

   signoff run signoff/eq034.toml --only equiv
   PASS  equiv        6 of 6 items passed, 40 s

The ECO stage, hold round, finish, views, own checks and the full sign-off of run 034 had not ended when
this record was written, so the repaired block has no sign-off verdict here.
