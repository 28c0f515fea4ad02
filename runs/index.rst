Goshawk-PCE runs
================

Each row is one flow run of the full design at ``NUM_BANKS`` = 4, at the slow corner (SS, 0.63 V, 100 C)
with 5 % OCV and the specification's uncertainty. Slack before the clock tree is with ideal clocks and
placement parasitics, and after it with the built tree and placement parasitics, at SS for setup and at
SS and FF for hold. Slack of a routed run is with parasitics extracted from the routed layout, and slack
of a run that stopped at global routing is with global-route parasitics. A record follows for each run
that decided something. ``signoff.csv`` holds the main figures of the latest full sign-off run, and earlier ones stand in its history.

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 10 10 10 10 10 10 10

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - 001
     - be4f57d
     - placement
     - -41.5
     - -2,299
     - not timed
     - not routed
     - not routed
     - 53,433
     - 7,956
   * - 002
     - 2c23146
     - placement
     - -5.3
     - -21
     - not timed
     - not routed
     - not routed
     - 51,528
     - 7,751
   * - 003
     - 61a321c
     - placement
     - +0.3
     - 0
     - not timed
     - not routed
     - not routed
     - 55,145
     - 8,222
   * - 003, tree
     - 61a321c
     - clock tree
     - -5.2
     - -26
     - -18.2 (SS), -11.3 (FF)
     - not routed
     - not routed
     - 67,626
     - 9,724
   * - 004
     - 56071fd
     - placement; clock tree repaired to -133.8 ps, not saved
     - -8.4
     - -60
     - not timed
     - not routed
     - not routed
     - 55,795
     - 8,314

   * - 005
     - 7ffc158, flow b5af305
     - GDS and full sign-off (FAIL)
     - -55.9
     - -880
     - +9.8 (SS), -12.0 (FF)
     - 0
     - 0 (router), drc check passes
     - 69,571
     - 10,015
   * - 006
     - 7ffc158, experiment
     - global route
     - -89.6
     - -782
     - +8.7 (SS), -68.9 (FF)
     - 0
     - not routed
     - 67,382
     - 9,791
   * - 007
     - f3cbebb
     - GDS and sign-off
     - -27.0
     - -587
     - +4.0 (SS), -4.0 (FF)
     - 0
     - 0 (router)
     - 67,911
     - 9,838
   * - 007, leaf stitch
     - fa2a595, trial
     - clock tree, on run 007's placement
     - -44.3
     - -1,148
     - +4.6 (SS), -3.8 (FF)
     - not routed
     - not routed
     - 64,795
     - 9,490
   * - 008
     - 083634d, RTL c57636c
     - GDS and sign-off
     - +0.1
     - 0
     - +11.2 (SS), -0.0 (FF)
     - 0
     - 0 (router)
     - 65,533
     - 9,572

   * - 009
     - 37fe27a, RTL c57636c
     - ECO on run 008's routed block, GDS and sign-off
     - +0.1
     - 0
     - +10.8 (SS), -0.6 (FF)
     - 0
     - 0 (router)
     - 65,533
     - 9,572

   * - 010
     - 25b981a, RTL c57636c
     - ECO with a reroute of run 008's routed block, GDS and sign-off
     - +11.2
     - 0
     - +18.7 (SS), +6.7 (FF)
     - 0
     - 0 (router)
     - 65,756
     - 9,597
   * - 011
     - 452c803 (2e225c8 to the detailed route), RTL c57636c
     - clean rebuild to the detailed route, ECO with split buffers, GDS and sign-off (FAIL)
     - +3.8
     - 0
     - +14.2 (SS), -3.3 (FF)
     - 0
     - 0 (router)
     - 65,876
     - 9,615
   * - 012
     - 20a61f8, RTL c57636c
     - run 011's routed block, ECO sizing at 85 % with clock wires kept, GDS and sign-off (FAIL)
     - +1.6
     - 0
     - +14.4 (SS), -3.7 (FF)
     - 0
     - 0 (router)
     - 65,772
     - 9,602
   * - 013
     - b5ad9f1, RTL c57636c
     - run 012's ECO database, hold round of flavor swaps in place, GDS and sign-off (PASS)
     - +5.6
     - 0
     - +19.4 (SS), +5.4 (FF)
     - 0
     - 0 (router)
     - 65,772
     - 9,602
   * - 014
     - 42a4d43 (flow b5ad9f1), RTL c57636c
     - one ``make signoff`` from an empty build folder: GDS, ECO stage, hold round and sign-off (PASS)
     - +8.7
     - 0
     - +19.3 (SS), +1.3 (FF)
     - 0
     - 0 (router)
     - 65,789
     - 9,604
   * - 015
     - 17b3ad6, experiment
     - clock tree with clusters of 10 sinks within 25 um, on run 014's placement
     - -3.2
     - -37
     - +10.2 (SS), +1.2 (FF)
     - not routed
     - not routed
     - 64,989
     - 9,614
   * - 016
     - 598da1e (flow b5ad9f1), RTL c57636c
     - run 014's flow again, one ``make signoff`` from an empty build folder (PASS, the same databases as run 014's
       from the tree stage on)
     - +8.7
     - 0
     - +19.3 (SS), +1.3 (FF)
     - 0
     - 0 (router)
     - 65,789
     - 9,604
   * - 017
     - d6f6fb3, experiment
     - SRAM clock branches by measured arrival, on run 014's placement, to global route
     - +1.1
     - 0
     - +15.3 (SS), -5.4 (FF)
     - 0
     - not routed
     - 61,805
     - 9,195
   * - 018
     - d6f6fb3, experiment
     - as 017 with SLVT clock gates, to global route
     - -60.4
     - -139
     - +17.8 (SS), -15.6 (FF)
     - 0
     - not routed
     - 61,567
     - 9,169
   * - 019
     - d6f6fb3, experiment
     - as 018 with far gates moved to a near buffer and a tree hold margin of 6 ps, to global route
     - -4.5
     - -10
     - +22.0 (SS), +3.5 (FF)
     - 0
     - not routed
     - 60,523
     - 9,063
   * - 020
     - d6f6fb3, experiment
     - as 019 with SRAM branches fed within 70 um and repeaters, to global route
     - -6.5
     - -9
     - +22.9 (SS), -18.0 (FF)
     - 0
     - not routed
     - 60,546
     - 9,073
   * - 022
     - 34c0264, RTL c57636c
     - one ``make signoff`` from an empty build folder with run 019's tree stage (FAIL: hold at FF)
     - +11.7
     - 0
     - +24.2 (SS), -9.0 (FF)
     - 0
     - 0 (router)
     - 60,941
     - 9,108
   * - 023
     - d6f6fb3, experiment
     - ECO stage on run 014's routed block with a route of the touched nets only, stopped at 4,572 violations
     - not read
     - not read
     - not read
     - 0
     - 4,572 (router)
     - not read
     - not read
   * - 024
     - d6f6fb3, experiment
     - run 014's detailed route again with its 14 threads on 7 cores (the same database byte for byte)
     - not read
     - not read
     - not read
     - not rerouted
     - 0 (router)
     - 65,533
     - 9,572
   * - 025
     - b788b02 less its feed-through gate move, experiment
     - built clock distribution on run 014's placement, stopped at global route with one overflow
     - +0.3 (tree)
     - 0.0
     - +8.1 (FF, tree)
     - 1
     - not routed
     - 59,742
     - 9,056
   * - 026
     - b788b02, experiment
     - as 025 with the feed-through gates and inverters moved along; global route clean, detailed route stopped
       at 466 violations (double-width rule on the top-level nets)
     - +0.4
     - 0.0
     - +5.0 (FF)
     - 0
     - 466 (router, stopped)
     - 60,222
     - 9,076
   * - 027
     - 0cf8d55, 35084d5 from the hold round
     - built clock distribution from an empty build folder to sign-off; SIGNOFF FAIL on hold at FF and port
       buffers
     - +10.1
     - 0.0
     - -3.9 (FF)
     - 0
     - 0 (router)
     - 60,831
     - 9,142
   * - 028
     - b67ad8e, experiment
     - built distribution with fixed clock cells, groups of 16 to 40 registers and 0.16 um M6/M7 top-level wires
       on run 014's placement; global route stopped on GRT-0228
     - -0.4 (tree)
     - -0.6
     - +8.9 (FF, tree)
     - GRT-0228
     - not routed
     - 59,872
     - 9,108
   * - 029
     - 1fb76f6
     - built distribution from an empty build folder to sign-off; SIGNOFF PASS (release 1.2)
     - +16.1
     - 0.0
     - +7.8 (FF)
     - 0
     - 0 (router)
     - 60,877
     - 9,157
   * - 030
     - 58faaec
     - release 1.2 rebuilt to ``6_final``; ECO 1 stage to global route (patch endpoints, global-route
       parasitics); its detailed route stalled
     - -54.5 (patch)
     - not read
     - +9.3 (FF, patch)
     - 0
     - 10,093 (router, stalled)
     - 738 added, 402 removed (ECO)
     - not read
   * - 031
     - 58faaec
     - clean ``make signoff`` of release 1.2 and ECO 1, stopped in release 1.2's ECO stage; no verdict
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - not read
   * - 032
     - 579800c, 17a23b0 and the last
     - ECO 1 stage trials on run 030's build: patch spread over 5 um bins, detailed route clean after 20 passes;
       closing rounds left setup and one slew net failing
     - -62.4 (SS, after the closing rounds)
     - not read
     - +1.5 (FF)
     - 0
     - 0 (router)
     - 681 added, 402 removed (ECO)
     - not read
   * - 033
     - c59ea39 (trial at 6df2a97)
     - repaired RTL from an empty build folder to sign-off; SIGNOFF FAIL on equivalence (tree-stage scan
       re-stitch moved a shared wire buffer). The trial stopped at global route with 40 overflow
     - +13.2
     - 0.0
     - +5.5 (FF)
     - 0 (trial 40)
     - 0 (router)
     - 62,887
     - 9,435
   * - 034
     - 19fec64, from the tree stage on run 033's placement
     - detailed route, 0 violations; equivalence PASS on the routed database; started again at its ECO stage
       and stopped there, so no full sign-off
     - +0.6 (global route)
     - 0.0
     - +4.0 (FF, global route)
     - 0
     - 0 (router)
     - not read
     - not read
   * - 035
     - 0d3c918
     - repaired RTL from an empty build folder to sign-off; SIGNOFF PASS and release bars PASS (release 1.3)
     - +5.8
     - 0.0
     - +5.4 (FF)
     - 0
     - 0 (router)
     - 62,924
     - 9,438
   * - 036
     - 80b401b
     - as 035 with the clock groups in name order, from an empty build folder; SIGNOFF FAIL on data slew at FF
       (26 loads of one net) and clock slew at TT (5 ``clk`` pins of the ring node)
     - +6.1 (flow)
     - 0.0
     - +6.7 (FF, flow)
     - 0
     - 0 (router)
     - not read
     - not read
   * - 037
     - b96f23c to the detailed route, d6b27bc from the ECO stage
     - as 036 to the detailed route, then the ECO stage's slew repairs; SIGNOFF PASS and release bars
       PASS (release 1.4)
     - +6.2
     - 0.0
     - +7.4 (FF)
     - 0
     - 0 (router)
     - 62,719
     - 9,419
   * - 038
     - d6b27bc
     - from an empty build folder to sign-off; SIGNOFF PASS and release bars PASS, with run 037's databases,
       GDS and figures
     - +6.2
     - 0.0
     - +7.4 (FF)
     - 0
     - 0 (router)
     - 62,719
     - 9,419


Records
-------

.. toctree::
   :maxdepth: 1

   001_trial_placement
   002_retimed_rtl
   003_gate_enables
   004_corner_staging
   005_first_full_pass
   006_sram_clock_lead
   007_clock_routing_and_names
   007_scan_by_leaf
   008_closure
   009_eco_trials
   010_eco_reroute
   011_long_net_split
   012_near_limit_sizing
   013_hold_round
   014_clean_signoff
   014_clock_growth
   014_hold_drift
   015_tree_clustering
   016_clean_rerun
   017_clock_attempts
   022_sram_branch_flow
   023_eco_touched_route
   025_built_tree
   027_built_tree_signoff
   027_hold_drift
   028_tree_attempt
   029_release
   030_eco1_trials
   031_release_attempt
   032_eco1_route
   033_repaired_rtl
   035_clean_signoff
   037_eco_slew_repair
   verdicts
