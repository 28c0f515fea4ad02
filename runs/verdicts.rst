Sign-off verdicts of runs 008 to 031
=====================================

Every run from 008 on took its routed block through the full sign-off, ``signoff run signoff/pce.toml
--record``, and run 008 also through ``--release``. The verdicts below are the last lines of those runs, with
the slack, IR drop and power that each reported and the way each run was built. Open items named in a
verdict are the rows that ``signoff/pending`` held at the time. The record of each run gives its diagnosis
and its figures before and after.

Run 008 and release 1.0
-----------------------

Release 1.0 is commit bd0ec8b. From that commit, ``make signoff`` built the flow to GDS, the hand-off views,
the own checks, ``signoff run signoff/pce.toml --record`` and the IR report, and ``signoff run
signoff/pce.toml --release`` ran on the same databases (runs/008).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - verdict
   * - ``--record``
     - SIGNOFF FAIL: 25 passed, clocks and electrical failed, on the items then open
   * - ``--release``
     - SIGNOFF FAIL: as the record run, and its record check compared with run 007's figures, which the
       record run replaced while it ran

The setup slack at SS is +0.08 ps and the hold slack at FF +1.2 ps. Static IR drop is 1.87 % on each rail,
an estimate on the SRAMs' power figures, and the workload power is 109.7 mW at TT. The views of release 1.0
are those that ``make views`` builds from run 008's final database.

Run 009
-------

Run 009 (commit 37fe27a) ran ``make signoff`` in a clone under the project's folder, on run 008's databases
up to the detailed route, whose stage stamps matched, and its own ECO stage (runs/009):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - verdict
   * - ``--record``
     - SIGNOFF OPEN: 26 passed, lock among them; clocks and electrical open on the items then open, every
       one in ``signoff/pending``

Its setup slack at SS is +0.08 ps, its hold slack at FF +1.0 ps, IR drop and power as run 008's. Its own
scan shift check failed in that run on a clock gate flavor without a simulation model, and passed when run
again alone once the model was added. No release run was made on run 009.

Run 010
-------

Run 010 (commit 25b981a) ran ``make signoff`` in a clone under the project's folder, on run 008's databases
up to the detailed route and its own ECO stage (runs/010, which says how the stamps were kept):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - verdict
   * - ``--record``
     - SIGNOFF OPEN: 27 passed, lock and clocks among them; electrical open on the slew item, in
       ``signoff/pending``

Its setup slack at SS is +10.5 ps, its hold slack at FF +6.7 ps, IR drop 1.87 % (VDD) and 1.88 % (VSS),
power 109.7 mW. Its own checks passed but for the clock targets. No release run was made on run 010.

Runs 011 to 013
---------------

Run 011 built the flow from an empty build folder at commit 2e225c8 to the detailed route and its ECO stage
at 452c803. Run 012 (20a61f8) and run 013 (b5ad9f1) each reused the databases before their changed stage,
whose inputs and content stamps were unchanged (runs/011 to runs/013).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - verdict of ``--record``
   * - 011
     - SIGNOFF FAIL: 26 passed; hold at FF -3.3 ps on one scan link, 10 slew pins and 1 capacitance pin
   * - 012
     - SIGNOFF FAIL: 26 passed; setup at SS -1.9 ps on ``drn_ready`` (2 endpoints), hold at FF -3.7 ps on the
       same link, and the slew row of ``signoff/pending`` that no longer matched a failure
   * - 013
     - SIGNOFF PASS: 28 passed; setup at SS +5.6 ps, hold at FF +5.4 ps, IR drop 1.85 % (VDD) and 1.87 % (VSS),
       power 109.6 mW

Run 014
-------

Run 013 is not one uninterrupted ``make signoff`` from an empty build folder at its own commit. Run 014 is: a fresh
clone of commit 42a4d43 (flow as at b5ad9f1) with an empty build folder, ``make signoff`` in 110 minutes on 8
threads (14 for the detailed routes), exit status 0 (runs/014). It builds the block from the RTL through an ECO
stage that resizes drivers near the slew limit, splits long resistive nets with buffers, moves late and far clock
pins, adds hold delay cells and routes every signal net again with the untouched clock wires kept (run 012), and a
hold round that swaps cell flavors in place (run 013). Its sign-off ends:

.. code-block:: text

   SIGNOFF PASS pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its setup slack at SS is +8.7 ps, its hold slack at FF +1.3 ps, IR drop 1.85 % (VDD) and 1.87 % (VSS), power
109.6 mW. Setup, hold, slew, capacitance and the clock checks pass at every corner in both modes. Its own checks
passed but for the plan's clock targets (``clk`` insertion 457 ps against 273 ps, ``clk`` skew 177 ps against
45 ps and ``ft_clk`` skew 92 ps against 50 ps, over every sink), which stand in ``signoff/pending`` with their
figures. Its routed block is not the one of runs 011 to 013, which ran on an earlier machine, so its figures differ
from run 013's by a few picoseconds. Its own detailed route and ECO stage repeated byte for byte when run again
(runs/014). No release run was made on runs 011 to 014.

Run 016 and release 1.1
-----------------------

Release 1.1 is commit 598da1e. Run 016 is one ``make signoff`` on a fresh clone of that commit with an empty
build folder, 116 minutes on 8 threads (14 for the detailed routes), exit status 0, and ``signoff run
signoff/pce.toml --release`` ran on the same databases afterwards (runs/016):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - verdict
   * - ``--record``
     - SIGNOFF PASS pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - ``--release``
     - SIGNOFF PASS pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its databases are run 014's byte for byte from the tree stage on, so its slack, IR drop and power are run
014's: setup at SS +8.7 ps, hold at FF +1.3 ps, IR drop 1.85 % (VDD) and 1.87 % (VSS), power 109.6 mW. The
release run's record check compared 17 figures with ``runs/signoff.csv`` and passed. Its own checks passed but
for the plan's clock targets, as in run 014.

Run 022
-------

Run 022 is one ``make signoff`` on a fresh clone of commit 34c0264, whose tree stage is run 019's, from an
empty build folder (runs/022). It was not released, and its tree stage was taken out of the flow again:

.. code-block:: text

   SIGNOFF FAIL pce (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   fail hold/func/FF: -0.009021 ns (at least 0), ft_out_data[148]_reg/QN to ft_out_data[170]_reg/SI
   fail port_skew/func/SS/ft_clk: 0.081619 ns (at most 0.05), ft_out_data[148]_reg/CLK at 0.1304, mean 0.212
   fail port_skew/func/TT/ft_clk: 0.067262 ns; FF 0.060039 ns
   fail slew/func/TT: 66.552 ps (at most 60), u_ring_node.access_address[9]_reg/CLK; 5 of 11180 pins over


Run 027
-------

Run 027 is ``make signoff`` on a fresh clone of commit 0cf8d55, the built clock distribution, from an empty build
folder. It stopped on a crash of the hold round and went on in the same folder from that round at commit
35084d5 (runs/027). It was not released, and its tree stage was taken out of the flow again:

.. code-block:: text

   SIGNOFF FAIL pce (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   fail hold/func/FF: -0.00392 ns (at least 0), u_ingress.bus5_data[17]_reg/QN to u_ingress.bus6_data[17]_reg/D
   fail port_buffers: 81 ports meet logic with no buffer or pad between: ft_in_data[0], ...

Its ``--record`` wrote 15 figures to the clone's ``runs/signoff.csv``, which the project's copy does not take.

Run 029 and release 1.2
-----------------------

Release 1.2 is commit 1fb76f6. Run 029 is one ``make signoff`` on a fresh clone of that commit with an empty
build folder, 119 minutes on 8 threads (14 for the detailed routes), exit status 0, and ``signoff run
signoff/pce.toml --release`` ran on the same databases afterwards, in 28 minutes (runs/029):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - verdict
   * - ``--record``
     - SIGNOFF PASS pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - ``--release``
     - SIGNOFF PASS pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup at SS +16.1 ps, hold at FF +7.8 ps, IR drop 1.83 % on each rail, power 109.5 mW. The release run's record
check compared 17 figures with ``runs/signoff.csv`` and passed. Its own checks passed but for the plan's ``clk``
targets (insertion 368.8 ps against 273 ps, skew 69.0 ps against 45 ps), which stand in ``signoff/pending``.
An earlier start at commit 3963026 was stopped in its detailed route to change the ECO report and gave no
verdict.

Runs 030 and 031 and ECO 1
--------------------------

Run 030 rebuilt release 1.2 on a replaced machine and tried the ECO 1 stage on it, with the frozen comparison of
the sign-off command alone (``--only frozen``), which passed with the generated except list. Run 031, the first
clean ``make signoff`` of release 1.2 and ECO 1 from commit 58faaec, was stopped in release 1.2's own ECO stage
after 96 minutes, before any sign-off ran, when the ECO 1 stage's detailed route was found to stall
(runs/031). Neither run gave a verdict, and release 1.2 stays the signed-off release.

Runs 033 and 034 and the repaired RTL
-------------------------------------

Run 033 is one ``make signoff`` on a fresh clone of commit c59ea39 with an empty build folder, in about 200
minutes beside other work, and it failed (runs/033):

.. code-block:: text

   make signoff    SIGNOFF FAIL pce (not signed off): 23 passed; failed: gatesim, equiv, rtl, power, ir;
                   not applicable: frozen, antenna, rebuilt, levels, faults, record

Each failure comes from one gate input that the tree stage connected to the wrong flop. No ``--release`` run
followed, and its ``--record`` figures stay in the clone. The own checks passed but for the plan's ``clk``
targets (insertion 389 ps, skew 91 ps) and the IR report, which had no drop analysis to read.

Run 034 rebuilds from the tree stage at commit 19fec64 on run 033's placement (runs/033). It is not a
release run. Its routed database passed ``--only equiv``, and its full verdict is not in these records.

Runs 035 and 036 and release 1.3
--------------------------------

Run 035 is one ``make signoff`` on a fresh clone of commit 0d3c918 with an empty build folder, in 232 minutes
beside run 036, followed by ``signoff run signoff/pce.toml --release`` on the same databases (runs/035):

.. code-block:: text

   make signoff    SIGNOFF PASS pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   --release       SIGNOFF PASS pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``--record`` figures are ``runs/signoff.csv``. The own checks pass but for the plan's ``clk`` targets
(insertion 388.7 ps, skew 101.9 ps), which stand in ``signoff/pending``.

Run 036 is one ``make signoff`` on a fresh clone of commit 80b401b, whose tree stage orders its clock groups
by name, with an empty build folder. It failed on slew, and its ``--release`` run was stopped:

.. code-block:: text

   make signoff    SIGNOFF FAIL pce (not signed off): 26 passed; failed: clocks, electrical; not applicable:
                   frozen, antenna, rebuilt, levels, faults, record

The own checks passed but for the plan's ``clk`` targets (insertion 345.7 ps, skew 89.7 ps). Release 1.3 is
run 035's commit 0d3c918.

Runs 037 and 038 and release 1.4
--------------------------------

Run 037 built the stages up to the detailed route at commit b96f23c from an empty build folder, and ``make
signoff`` then ran from the ECO stage on at commit d6b27bc in the same folder, in 91 minutes beside run 038,
followed by ``signoff run signoff/pce.toml --release`` on the same databases (runs/037):

.. code-block:: text

   make signoff    SIGNOFF PASS pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   --release       SIGNOFF PASS pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``--record`` figures are ``runs/signoff.csv``. The own checks pass but for the plan's ``clk`` targets
(insertion 348.6 ps, skew 93.4 ps), which stand in ``signoff/pending``. Release 1.4 is commit d6b27bc.

Run 038 is one ``make signoff`` of commit d6b27bc from an empty build folder, in 169 minutes. Its databases
are run 037's byte for byte through the hold round, its GDS is the same, and its sign-off gave the same
verdict and figures, and ``--release`` passed on its databases:

.. code-block:: text

   make signoff    SIGNOFF PASS pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   --release       SIGNOFF PASS pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
