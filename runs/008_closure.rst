Run 008: registered read request, scan chains by leaf clock, pin buffers and a rerouting ECO
==========================================================================================

Run 008 takes run 007's misses by class. The RTL registers the next read request a cycle ahead in the
hazard tracker (c57636c), so that ``axi_arready`` only enables the address register. The flow repairs the
``test_mode`` nets for slew, keeps a 20 % slew and capacitance margin at the tree and global route repairs,
puts a root buffer beside the ``clk`` and ``ft_clk`` pins, stitches the scan chains again by leaf clock
once the tree is built, balances the two ``ft_clk`` branches before global routing, and makes the ECO stage
a round that buffers, places and routes again on the routed block.

Every stage ran by ``make`` in one clone of the repository, which was brought up to the newest commit before
each stage started, so that each stage ran the committed script of its time. Synthesis to placement ran at
commit 8a260b8, the clock tree at b7a50db, global routing at d87ba02, detailed routing at e88e3ef and the
ECO stage and everything after it at the commit named in the sign-off section. The stage stamps hash
contents only, so a final ``make signoff`` in that clone found every earlier stage up to date.

Read request
------------

Run 007 missed setup by 29.8 ps at SS on 36 paths from ``axi_arready`` through three OR4 gates of the read
request arbitration (the spill conflict compare) into the ``axi_araddr`` registers. The hazard tracker now
registers the request (valid, entry and burst half) every cycle. A take clears the registered valid for one
cycle, since the pointer moves at the end of the take cycle, which costs nothing because each request covers
a 64-beat burst. The bench passed all runs at 1000 and 977 beats per kcycle, coverage and the mutants check
passed, and synthesis gave 53,898 cells against 53,997. No ``axi_arready`` path appears among the failing
paths of any later stage.

Test mode and the reset bypass
------------------------------

Freeing ``test_mode`` in the flow's whole timing view, so that its nets would be repaired for slew, put
every reset port onto the register data pins through the reset bypass within one core period. The first
clock tree stage of this run read this before repair and was stopped:

.. code-block:: text

   -275.1 ps, TNS -624,475 ps   link_rst_n (input port) -> input9456 -> NAND2 -> ... -> u_directory.older[0][1]_reg/D

That path exists only in shift mode, where it has a whole shift period. ``test_mode`` is now freed for the
drive repairs alone (``repair_drive`` in the flow's corner set-up) and held at 0 for timing.

Clock tree
----------

The second start added the root buffers at the clock pins and was stopped for the third, which also
stitches the scan chains again by leaf clock (``runs/007_scan_by_leaf.rst``). In the third, 275 buffers
that drove one scan input alone were removed, and 9,848 of 11,154 scan links joined flops on one leaf net
(4,181 as placed), with 33,829 um of link wire against 110,618 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - after the clock tree stage
     - run 007
     - run 008
   * - setup at SS before repair
     - -67.4 ps, TNS -64,282 ps
     - -62.7 ps, TNS -13,196 ps
   * - setup at SS after repair
     - -48.4 ps, TNS -1,176 ps
     - -0.7 ps, TNS -0.7 ps
   * - hold at SS and FF after repair
     - +4.6 ps, -3.8 ps
     - +19.7 ps, -3.5 ps
   * - cells
     - 66,903
     - 64,109
   * - hold buffers (``scripts/hold_buffers.tcl``)
     - 8,791
     - 6,167
   * - hold buffers on scan inputs alone
     - 2,493
     - 411
   * - ``clk`` mean arrival and skew at SS
     - 407.3 ps, 73.0 ps
     - 323.0 ps, 77.1 ps
   * - ``clk`` port registers from the mean at SS
     - 45.4 ps
     - 31.4 ps
   * - ``ft_clk`` skew and port registers from the mean at SS
     - 29.2 ps, 14.9 ps
     - 85.3 ps, 44.6 ps

The pin buffer took 84 ps off the mean ``clk`` arrival. The ``ft_clk`` tree of this placement had two
branches, one for the ``ft_in`` registers on the south edge and one for the ``ft_out`` registers in the
bank row, and the tree builder left the south one 53 ps ahead. Global routing now starts by putting delay
buffers ahead of the earlier branch until the branch means lie within 10 ps. On this tree two buffers took
the ``ft_clk`` skew at SS from 85.3 to 41.6 ps and the port registers from 44.6 to 25.4 ps from the mean.

Global route
------------

Global routing ended with no overflow. The setup repair reached -4.4 ps on 5 endpoints, and the hold repair
that follows it then left -76.8 ps:

.. code-block:: text

   SS  setup wns    -44.0 ps  tns   -18281.2 ps   hold wns      9.5 ps   (before repair)
   FF                                              hold wns    -68.5 ps
   SS  setup wns    -76.8 ps  tns     -204.3 ps   hold wns     16.5 ps   (after repair)
   FF                                              hold wns      0.9 ps

   -76.8  g_bank[0].u_bank.ingress_data[174]_reg -> g_bank[2].u_bank.u_high.u_macro/wd_in[46]
          five HB4xp67 delay cells on the path, hold19218 taking 257 ps into 18.7 fF of wire

The delay cells that the hold repair adds are timed on the placement estimate until they are routed, and
the weak HB4xp67 then drives a long wire. The ``clk`` tree also spread from 77.1 to 119.3 ps of skew,
with the port registers up to 54.4 ps from the mean.

A setup repair in the ECO stage, inside its incremental global route, was tried on run 007's routed block:
the incremental route of 1,153 nets had not finished after 21 minutes in maze routing, so the ECO stage does
not repair setup by buffering.

Detailed route and ECO
----------------------

Detailed routing took 52 minutes on 14 threads and ended with no violation. The ECO stage was first run as
a rerouting round (commit 0e97b90). After its Vt swaps it added 190 buffers and resized 29 cells for 235
slew and 2 capacitance misses, and 20 hold buffers, which took hold at FF from -4.0 to +5.0 ps. Its detailed
route then stopped with DRT-1231 on the scan enable pins of untouched flops:

.. code-block:: text

   [ERROR DRT-1231] Pin u_directory.abort_fetch_entry\[2\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin u_ingress.line3_data\[21\]_reg/SE does not have access point

The round then tore up the named net, the scan enable net of all 11,180 scan flops, and routed again. That
route stalled at 7,842 violations from its 4th to its 64th iteration (2,745 shorts and 846 corner spacing
markers among them, on M2 to M7), and the stage was stopped. The ECO stage went back to in-place swaps
(083634d), with hold misses now moving a cell one flavor slower, LVT to RVT where the flow reads the RVT
view.

.. code-block:: text

                             routed        eco
   setup wns SS ps           -111.0        0.1
   setup tns SS ps           -680.1        0.0
   hold wns FF ps              -4.0       -0.0
   hold wns SS ps               5.9       11.2
   slew violations               67         62
   capacitance violations         1          1

166 cells moved to SLVT in two rounds and one to RVT. SLVT cells are 3.1 % of 65,533. The worst hold path
left at FF runs from the ``scan_in[7]`` port through its input buffer to the first flop of chain 7, a path
that exists in shift mode only and that the flow times in its functional view.

Hold buffers and clocks
-----------------------

``scripts/hold_buffers.tcl`` counts the hold repair's cells by the endpoints in their fan-out
(``runs/007_hold_buffers.txt``, ``runs/008_hold_buffers.txt``).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - hold buffers
     - 007, tree
     - 007, routed
     - 008, tree
     - 008, routed
   * - in all
     - 8,791
     - 9,002
     - 6,167
     - 6,984
   * - serving SRAM inputs alone
     - 1,056
     - 1,067
     - 715
     - 933
   * - serving registers alone
     - 1,279
     - 1,309
     - 1,807
     - 1,857
   * - serving scan inputs alone
     - 2,493
     - 2,551
     - 411
     - 426
   * - serving SRAM and register inputs
     - 2,917
     - 2,995
     - 3,108
     - 3,640

The SRAM inputs still carry the longest chains, 3.7 buffers on average in the routed block, because the
bank SRAMs are clocked 33 to 90 ps after the mean register and hold their inputs 50 ps.

.. code-block:: text

   clock     corner  flops    min ps    max ps   mean ps  skew ps    ports  port dev ps
   clk       SS      10740     274.3     401.8     316.1    127.5     1786         66.9
   clk       FF      10740     189.3     285.7     219.2     96.3     1786         48.2
   ft_clk    SS        274     185.2     255.9     210.6     70.7      273         45.3
   ft_clk    FF        274     125.7     210.2     161.8     84.5      273         48.3
   ring_clk  SS        166     168.2     183.3     175.3     15.1      124          8.0

The ``clk`` tree kept its shape through the tree stage but not through routing: its skew went from 77.1
ps after the tree to 119.3 ps at global route and 127.5 ps routed, and the port registers from 31.4 to
66.9 ps from the mean, against the sign-off limit of 45.5 ps. Run 007's tree held (73.0, 79.7 and 76.6
ps). The top of the tree is not where it spread: the outputs of ``clkbuf_0_clk``, of the two first-level
buffers and of the register-tree root arrive within 8 ps of the tree stage's estimate in the routed block
(for example ``clkbuf_0_clk_regs`` 214.7 ps estimated, 209.0 ps routed). The spread arises below them, in
the leaf and gated branches, and its cause was not found in this run.

Sign-off and release
--------------------

``make signoff`` ran in the same clone at commit bd0ec8b, with the earlier stages up to date: the hand-off
views, the own checks, ``signoff run signoff/pce.toml -j 8 --record`` (about 95 minutes) and the IR report. A
``signoff run signoff/pce.toml --release -j 6`` ran beside it on the same databases. The clone lay outside
the project's folder, so the lock check found no lock to compare with and was not applicable in both runs;
the lock check passes in the project's own folder.

Own checks: four-state (no unknown control output in 5,803 cycles), latency (8 cycles), spill rate (926 beats
per kcycle over 274,184 cycles with 64 stripes drained), floorplan and scan shift (26 chains, longest 448
flops) passed. The targets check missed ``clk`` insertion (454.4 ps against 273), ``clk`` skew (173.8 ps
against 45) and ``ft_clk`` skew (96.5 ps against 50), taken over every sink, SRAMs included.

.. code-block:: text

   SIGNOFF FAIL pce (not signed off): 25 passed; failed: clocks, electrical; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record                                         (--record)
   SIGNOFF FAIL pce (not signed off): 25 passed; failed: clocks, electrical, record; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults                                         (--release)

   fail port_skew/func/SS/clk: 0.066861 ns (at most 0.04545), bank_read_data[531]_reg/CLK at 0.383, mean 0.3161
   fail slew/func/TT 66.713 ps (at most 60), bank_read_data[618]_reg/CLK; 2 of 11180 pins over
   fail slew/func/SS: 58 pins over; worst _55106_/B 0.562 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst hold19112/Y 26.98 fF (at most 23.04)

Slack passed all 36 items: setup at SS +0.08 ps and hold at FF +1.2 ps, in both modes. Routing passed with no
marker, drc, lvs, ir (1.87 % on each rail, an estimate on the SRAM power), power (109.7 mW at TT), gatesim,
mutants, equiv, rtl, crossings, coverage (99.8 % of lines and branches), bench, sdc, constrained and
exceptions passed. The clock pin slew at TT and the one capacitance pin were not in the pending list, so the
record run ended in FAIL rather than OPEN. The release run also failed its record check, because it compared
with run 007's figures, which the record run replaced while it ran. ``signoff/pending`` now lists every miss
of this run with its figure, so the verdict on these databases would be OPEN; that was not run again.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off figure
     - run 007
     - run 008
   * - setup slack at SS
     - -29.8 ps
     - +0.08 ps
   * - hold slack at FF
     - -4.0 ps
     - +1.2 ps
   * - slew pins over at SS
     - 300
     - 58
   * - ``clk`` port registers from the mean at SS
     - 40.5 ps
     - 66.9 ps
   * - cell area
     - 9,838 um2
     - 9,572 um2
   * - wire length
     - 902,000 um
     - 788,119 um
   * - routing markers
     - 1
     - 0

Not run for this record: the protocol and pipeline models (``make model``), and CI's ``make test`` as a
whole on a clean clone, whose parts (bench, coverage, mutants, placement, the early sign-off on the placed
database and the floorplan check) each passed on this RTL and flow.
