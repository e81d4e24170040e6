Runs
====

Each row is a run that reached a stage. Slack is at the slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns setup uncertainty. Up to placement the clocks are ideal and the parasitics estimated from placement. From the clock tree on the clocks are propagated, with estimated parasitics after the tree and global-route parasitics after global route. Hold is the worst of the slow and fast corners. Hold, overflow and DRC are not measured before the stages that make them. The Record column names the run record in this folder by its title.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage reached
     - RTL commit
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area
     - Record
   * - rex_tap
     - synthesis
     - 7a55cbd
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 41,214 cells
     - First synthesis and the lag count
   * - rex_tap
     - placement
     - cae146d
     - -0.03
     - -0.03
     - n/a
     - n/a
     - n/a
     - 1,186,706 um2
     - Partition placement and the band region
   * - rex_tap
     - placement with the band fence
     - f87329d
     - 0.00
     - 0.00
     - n/a
     - n/a
     - n/a
     - 732,854 um2
     - Partition placement and the band region
   * - rex_top
     - placement
     - tree 00:14
     - -1.53
     - -9.51
     - n/a
     - n/a
     - n/a
     - not kept
     - Top placement and the tracking loop's pipeline
   * - rex_top
     - placement
     - f87329d
     - +0.27
     - 0.00
     - n/a
     - n/a
     - n/a
     - 687,511 um2
     - Top placement and the tracking loop's pipeline
   * - reference, sky130hd
     - synthesis
     - f87329d
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 157,307 cells
     - none, its timing is not a target
   * - rex_top bench
     - mutants
     - 137bea0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Mutant baseline and the synthesis reading of the RTL
   * - rex_tap
     - clock tree
     - 8018dde
     - +0.04
     - 0.00
     - +0.05
     - n/a
     - n/a
     - 1,260,017 um2 with SRAMs
     - Clock trees of both levels
   * - rex_tap
     - global route
     - 8018dde
     - -0.10
     - -0.10
     - +0.03
     - 0
     - n/a
     - 1,276,499 um2 with SRAMs
     - Scan enable left as one net
   * - rex_tap
     - detailed route, stopped at antenna repair
     - 8018dde
     - n/a
     - n/a
     - n/a
     - 0
     - 0 after three passes
     - n/a
     - Partition global route and the sweep registers
   * - rex_tap
     - placement
     - 8723bdc
     - +0.09
     - 0.00
     - n/a
     - n/a
     - n/a
     - 1,193,710 um2 with SRAMs
     - Partition global route and the sweep registers
   * - rex_tap
     - clock tree
     - 8723bdc
     - -0.09
     - -0.09
     - +0.05
     - n/a
     - n/a
     - 1,272,101 um2 with SRAMs
     - Clock trees of both levels
   * - rex_tap
     - global route
     - 8723bdc
     - -0.03
     - -0.05
     - +0.03
     - 0
     - n/a
     - 1,277,762 um2 with SRAMs
     - Partition global route and the sweep registers
   * - rex_top
     - placement
     - 8723bdc
     - -0.14
     - -0.21
     - n/a
     - n/a
     - n/a
     - 8,709,506 um2 with macros
     - Clock trees of both levels
   * - rex_top
     - clock tree
     - 8723bdc
     - -2.34
     - -21.06
     - +0.01
     - n/a
     - n/a
     - 8,801,749 um2 with macros
     - Clock trees of both levels
   * - rex_tap
     - detailed route and antenna repair, extracted
     - 8723bdc
     - +1.04
     - 0.00
     - -0.24
     - 0
     - 0 (router); 9,650 minimum-area at sign-off
     - 825,904 um2 of cells, 451,950 um2 of SRAMs
     - Partition detailed route and the ECO stage
   * - rex_tap
     - ECO, stopped in detailed route
     - 8723bdc
     - n/a
     - n/a
     - -0.023 after repair, not routed
     - n/a
     - 17,421 at the reroute's first pass
     - 80 cells added
     - Partition detailed route and the ECO stage
   * - rex_tap
     - whole sign-off run
     - 8723bdc
     - -0.563
     - -0.852
     - met
     - n/a
     - see the pending list
     - n/a
     - Partition detailed route and the ECO stage
   * - rex_top
     - global route, 290 um strip
     - 8723bdc
     - -7.90
     - n/a
     - -2.50
     - 44,054
     - n/a
     - n/a
     - Top global route and the strip's height
   * - rex_top
     - placement, 460 um strip
     - 8723bdc
     - +0.25
     - 0.00
     - n/a
     - n/a
     - n/a
     - 8,701,176 um2 with macros
     - Top global route and the strip's height
   * - rex_top
     - clock tree, 460 um strip
     - 8723bdc
     - +0.01
     - 0.00
     - +0.05
     - n/a
     - n/a
     - 8,772,628 um2 with macros
     - Top global route and the strip's height
   * - rex_top
     - global route, 460 um strip
     - 8723bdc
     - -0.12
     - -0.15
     - -0.08
     - 0
     - n/a
     - 8,780,285 um2 with macros
     - Top global route and the strip's height
   * - rex_top
     - detailed route and antenna repair, extracted, 460 um strip
     - 8723bdc
     - +1.42
     - 0.00
     - -0.74
     - 0
     - 0 (router); 3 nets with antenna violations
     - 779,219 um2 of cells
     - Top global route and the strip's height
   * - rex_tap
     - placement, second pass
     - 8723bdc
     - +0.09
     - 0.00
     - n/a
     - n/a
     - n/a
     - 1,193,710 um2 with SRAMs
     - none (same as the first pass)
   * - rex_tap
     - clock tree, fanout split
     - 8723bdc
     - -0.12
     - -0.12
     - +0.05
     - n/a
     - n/a
     - 1,272,143 um2 with SRAMs
     - ECO stage on the sign-off parasitics
   * - rex_tap
     - global route
     - 8723bdc
     - -0.03
     - -0.04
     - +0.02
     - 0
     - n/a
     - 1,277,905 um2 with SRAMs
     - ECO stage on the sign-off parasitics
   * - rex_tap
     - ECO on the flow's SPEF, then sign-off of it
     - 8723bdc
     - -0.562 (sign-off)
     - n/a
     - met
     - n/a
     - 0 (router); 1 antenna net
     - 29 cells added
     - ECO stage on the sign-off parasitics
   * - rex_tap
     - ECO on the sign-off SPEF, one antenna round
     - 8723bdc
     - -0.63 before, +0.408 at sign-off
     - 0.00
     - +0.062 at sign-off
     - n/a
     - 0 (router); 1 antenna net; DRC deck clean
     - 826,860 um2 of cells, 43 cells added
     - ECO stage on the sign-off parasitics
   * - rex_tap
     - whole sign-off run (layout 5cf2a05, bench 5cf2a05)
     - 8723bdc
     - +0.408
     - 0.00
     - +0.062
     - n/a
     - DRC and routing clean; 1 antenna net
     - 826,860 um2 of cells
     - Minimum-area patches in the hand-off
   * - rex_top
     - placement, second pass
     - 8723bdc
     - +0.12
     - 0.00
     - n/a
     - n/a
     - n/a
     - 8,701,724 um2 with macros
     - none
   * - rex_top
     - clock tree, fanout split
     - 8723bdc
     - -0.02
     - -0.02
     - -0.26
     - n/a
     - n/a
     - 8,773,301 um2 with macros
     - none
   * - rex_top
     - global route
     - 8723bdc
     - -0.41
     - -0.49
     - -0.02
     - 0
     - n/a
     - 8,778,452 um2 with macros
     - none
   * - rex_top
     - detailed route and antenna repair
     - 8723bdc
     - -0.490 at sign-off
     - -24.75 at sign-off
     - -0.234 at sign-off
     - 0
     - 0 (router); 5 antenna nets; 1 spacing marker at sign-off
     - 777,363 um2 of cells
     - ECO stage on the sign-off parasitics
   * - rex_top
     - ECO on the sign-off SPEF, stopped in detailed route
     - 8723bdc
     - -0.68 before repair
     - n/a
     - -0.28 before repair
     - n/a
     - 11 to 31 router violations after 50 passes, stopped
     - 215 cells added
     - ECO stage on the sign-off parasitics
   * - rex_tap
     - second ECO round on the first round's sign-off SPEF, third pass
     - 8723bdc
     - +0.445 at sign-off
     - 0.00
     - +0.065 at sign-off
     - n/a
     - 0 (router); DRC, routing and antenna clean at sign-off
     - 827,375 um2 of cells
     - Top on the routed partition's views
   * - rex_top
     - placement, third pass (routed partition's views, pixel nets kept from repair, ports buffered)
     - 8723bdc
     - +0.32
     - 0.00
     - n/a
     - n/a
     - n/a
     - 8,703,232 um2 with macros
     - Top on the routed partition's views
   * - rex_top
     - clock tree, partitions hung by measurement, root delayed 0.68 ns
     - 8723bdc
     - +0.01
     - 0.00
     - -0.30
     - n/a
     - n/a
     - 8,777,783 um2 with macros
     - Top on the routed partition's views
   * - rex_top
     - global route
     - 8723bdc
     - -0.00
     - -0.00
     - -0.07
     - 0
     - n/a
     - 8,782,309 um2 with macros
     - Top on the routed partition's views
   * - rex_top
     - detailed route, antenna repair and first ECO round
     - 8723bdc
     - -0.118 at sign-off
     - -0.118 at sign-off
     - +0.036 in func, -0.291 in shift, at sign-off
     - 0
     - 0 (router, 10 passes); routing, antenna and macros clean at sign-off; DRC 4,136 M2.b and 16 NW.b markers where the partitions' SRAMs abut
     - 783,774 um2 of cells
     - Top on the routed partition's views
   * - rex_top
     - second ECO round (trial, not handed off)
     - 8723bdc
     - -0.348 at sign-off
     - -0.387 at sign-off
     - met in both modes at sign-off
     - 0
     - 0 (router, 4 passes); routing and antenna clean at sign-off
     - 45 cells added
     - Top on the routed partition's views
   * - rex_tap
     - global placement, scratch build redone by content stamps (flow of commit e242e84)
     - b5a8d44
     - not read
     - not read
     - n/a
     - n/a
     - n/a
     - 39,607 cells at synthesis
     - Stages redone by content
   * - rex_top with rex_tap
     - hand-off views and their checks, third pass
     - 8723bdc
     - +0.662 across the partitions' edges with their netlists, +1.109 with their Liberty views (slow)
     - n/a
     - -0.044 across u_tap0's outputs with the netlists, +0.020 with the views (fast)
     - n/a
     - antenna: 107 nets over the ratio at the partitions' pins once the abstract has its antenna areas
     - n/a
     - Hand-off views
   * - rex_tap
     - clock tree, fourth pass
     - 8723bdc
     - -0.03
     - -0.03
     - +0.05
     - n/a
     - n/a
     - 1,282,893 um2 with the SRAMs
     - Fourth pass
   * - rex_tap
     - ECO rounds and sign-off, fourth pass
     - 8723bdc
     - +0.302
     - 0
     - +0.051
     - 0 (router's first pass); antenna 0
     - DRC with the extra rules passes
     - 837,282 um2
     - Fourth pass
   * - rex_top
     - clock tree, fourth pass (on the partition's early views)
     - f127f28
     - +0.03
     - n/a
     - +0.01
     - n/a
     - n/a
     - n/a
     - Fourth pass
   * - rex_top
     - first ECO round and sign-off checks, fourth pass
     - f127f28
     - -0.319
     - -0.604
     - passes in both modes
     - 0 after three antenna rounds (187 diodes)
     - main decks pass
     - 814,455 um2
     - Fourth pass
   * - rex_tap
     - clock ECO and third timing round, whole sign-off, fourth pass
     - 8723bdc
     - +0.314
     - 0
     - +0.052
     - 0; antenna 0
     - DRC with the extra rules passes
     - 837,362 um2
     - Clock ECO on the fourth pass
   * - rex_top
     - clock ECO and second timing round, first try (250 um sink distance), sign-off checks
     - f127f28
     - +0.308
     - 0
     - +0.043
     - 0; antenna 0
     - n/a
     - n/a
     - Clock ECO on the fourth pass
   * - rex_top
     - clock ECO and second timing round, whole sign-off, fourth pass
     - f127f28
     - +0.305
     - 0
     - +0.042
     - 0; antenna 0 (one diode)
     - main decks pass
     - 819,334 um2
     - Clock ECO on the fourth pass
   * - rex_tap
     - whole sign-off on the kit's cell Liberty, fourth pass (layout unchanged)
     - 8723bdc
     - +0.139
     - 0
     - +0.031
     - 0; antenna 0
     - DRC with the extra rules passes
     - 837,362 um2
     - Pixel hold and the kit's Liberty at sign-off
   * - rex_top
     - pixel hold stage (``6_4_pixel``) and whole sign-off on the kit's cell Liberty, fourth pass
     - f127f28
     - +0.106
     - 0
     - +0.031
     - 0; antenna 0
     - main decks pass
     - 819,334 um2
     - Pixel hold and the kit's Liberty at sign-off
   * - rex_tap bench
     - mutants, 25 of 30 and 16 of 20 in control logic (bench of d04941c)
     - 8723bdc
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Mutant survivors
   * - rex_top bench
     - mutants, 23 of 30 and 15 of 20 in control logic (bench of d04941c)
     - f127f28
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Mutant survivors
   * - rex_tap
     - release run rebuilt on the new machine (clean clone, empty folder, commit 361787b), whole sign-off
     - 8723bdc
     - +0.139
     - 0
     - +0.031
     - 0; antenna 0
     - DRC with the extra rules passes
     - 837,362 um2
     - Release run
   * - rex_tap
     - release run finished, whole sign-off and release bars (stages of commit 924e98a)
     - 8723bdc
     - +0.139
     - 0
     - +0.031
     - 0; antenna 0
     - DRC with the extra rules passes; strict antenna deck passes
     - 837,362 um2
     - Release run
   * - rex_top
     - release run finished, whole sign-off (stages of commit 924e98a)
     - f127f28
     - -0.128
     - -0.128
     - +0.031
     - 0; antenna 0
     - DRC passes; strict antenna deck fails (46 markers, 10 gates)
     - 814,522 um2
     - Release run, Strict antenna check
   * - rex_top
     - trunk trial, global route (``make top-clock-trunk-trial``, flow of commit ed4784d on the release run's ``4_3_test_tree``)
     - f127f28
     - +0.02
     - 0
     - +0.05
     - 0
     - n/a
     - n/a
     - Top clock trunk built into the clock stage
   * - rex_top
     - trunk trial, detailed route, sign-off extraction (before any ECO round)
     - f127f28
     - -0.34
     - n/a
     - -0.05 (fast)
     - 0; antenna 8 nets
     - 0 violations
     - n/a
     - Top clock trunk built into the clock stage
   * - rex_top
     - release run's detailed route, same extraction and script, for comparison
     - f127f28
     - -0.63
     - n/a
     - -0.09 (fast)
     - 0
     - n/a
     - n/a
     - Top clock trunk built into the clock stage
   * - rex_top
     - diode trial, global route (flow of commit 17c257c on the release run's ``4_3_test_tree``, 4 threads)
     - f127f28
     - -0.06
     - -0.07
     - -0.02
     - 0
     - n/a
     - n/a
     - Strict antenna check
   * - rex_top
     - diode trial, detailed route and GDS, no ECO rounds
     - f127f28
     - n/a
     - n/a
     - n/a
     - 0; antenna 2 nets
     - strict antenna deck fails (42 markers, 8 gates, no partition net)
     - n/a
     - Strict antenna check
   * - rex_top
     - trunk trial through the ECO rounds, final stage and GDS (flow of commit 17c257c), sign-off layout checks
     - f127f28
     - -0.001
     - -0.001
     - +0.035
     - 0; antenna 0
     - DRC (the kit's main decks) and LVS pass; strict antenna deck fails (1 net, 200.93)
     - 813,690 um2
     - Top clock trunk built into the clock stage
   * - rex_tap
     - second release run, partition laid out (clean clone of commit 452f0ea, empty build folder)
     - 8723bdc
     - +0.14
     - n/a
     - n/a
     - n/a
     - n/a
     - 837,362 um2
     - Release run
   * - rex_top
     - second release run, global route (flow of commit 339e211)
     - f127f28
     - -0.06
     - -0.07
     - -0.02
     - 0
     - n/a
     - n/a
     - Strict antenna check
   * - rex_top
     - second release run, third timing round, final stage and GDS (its logs lost with the build machine)
     - f127f28
     - +0.08 (the round's own read)
     - n/a
     - n/a
     - 0
     - n/a
     - 819,996 um2
     - Release run
   * - rex_tap
     - third release run, partition laid out (clean clone of commit c261711, empty build folder), release bars
     - 8723bdc
     - +0.139
     - n/a
     - +0.031 (fast)
     - 0
     - n/a
     - 837,362 um2
     - Release run
   * - rex_top
     - third release run, global route
     - f127f28
     - -0.06
     - -0.07
     - -0.02
     - 0
     - n/a
     - n/a
     - Release run
   * - rex_tap
     - fourth release run, partition laid out, sign-off and release bars (clean clone of commit dfb352d, empty build folder)
     - 8723bdc
     - +0.139
     - n/a
     - +0.031 (fast)
     - 0
     - 0
     - 837,362 um2
     - Release run
   * - rex_top
     - fourth release run, third timing round (``6_5_eco``), whole sign-off run (flow of commit 31b66e0)
     - f127f28
     - +0.070
     - 0
     - +0.014 (fast)
     - 0
     - 0
     - 819,646 um2
     - Release run
   * - rex_top
     - antenna margin trial on the fourth release run's ``6_5_eco`` (flow of commit 113034b), strict deck only
     - f127f28
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - Strict antenna check
   * - rex_tap
     - fifth release run, partition laid out, sign-off and release bars (clean clone of commit 113034b, empty build folder)
     - 8723bdc
     - +0.139
     - n/a
     - +0.031 (fast)
     - 0
     - 0
     - 837,362 um2
     - Release run
   * - rex_top
     - fifth release run, third timing round (``6_5_eco``) with the antenna margin in every round, whole sign-off run and release bars (flow of commit 113034b)
     - f127f28
     - +0.041
     - 0
     - +0.031 (fast)
     - 0
     - 0
     - 820,149 um2
     - Release run
   * - rex_top
     - sixth run, a repeat from a clean clone of commit 06cf1ca (stage inputs of 113034b), whole sign-off run
     - f127f28
     - +0.053
     - 0
     - +0.030 (fast)
     - 0
     - 0
     - 819,893 um2
     - Release run
   * - rex_tap
     - seventh release run, the repaired RTL, partition laid out, sign-off and release bars (clean clone of commit 884ca20, empty build folder)
     - 884ca20
     - +0.084
     - n/a
     - +0.033 (fast)
     - 0
     - 0
     - 860,938 um2
     - Release run
   * - rex_top
     - seventh release run, the repaired RTL, third timing round (``6_5_eco``), whole sign-off run with ``--record``
     - 884ca20
     - +0.118
     - 0
     - +0.031 (fast)
     - 0
     - 0
     - 840,227 um2
     - Release run
   * - rex_tap bench
     - mutants on the repaired RTL, 25 of 30 and 15 of 20 in control logic (bench of 1808f58)
     - 884ca20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Survivors in the repaired search and capture
   * - rex_tap bench
     - mutants with part ``held`` in run ``short``, 25 of 30 and 16 of 20 in control logic
     - 884ca20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Survivors in the repaired search and capture
   * - rex_top bench
     - mutants with part ``held`` in run ``short``, 21 of 30 and 15 of 20 in control logic
     - 884ca20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Top survivors in the line window and the pitch flag
   * - rex_top bench
     - mutants with parts ``lone_tap`` in run ``core_reset`` and ``window`` in run ``seam``, 23 of 30 and 15 of 20 in control logic
     - 884ca20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Top survivors in the line window and the pitch flag
   * - rex_tap
     - trial: ``-tree_buf sg13g2_buf_8`` at the clock tree, from the seventh release run's grid, through the clock tree stage
     - 884ca20
     - -0.03
     - -0.06
     - +0.05
     - n/a
     - n/a
     - 856,421 um2
     - The partition's upper east region
   * - rex_tap
     - trial: a partial blockage leaving 88% of the upper east region to cells at global placement, density target 0.61, through the clock tree stage
     - 884ca20
     - -0.03
     - -0.03
     - +0.05
     - n/a
     - n/a
     - 850,295 um2
     - The partition's upper east region
   * - rex_tap
     - eighth release run, the upper east region relieved, partition laid out, sign-off and release bars (clean clone of commit 42336f8, empty build folder)
     - 884ca20
     - +0.117
     - n/a
     - +0.033 (fast)
     - 0
     - 0
     - 856,956 um2
     - Release run
   * - rex_top
     - eighth release run, third timing round (``6_5_eco``), whole sign-off run and release bars (clean clone of commit 42336f8, empty build folder)
     - 884ca20
     - +0.099
     - 0
     - +0.030 (fast)
     - 0
     - 0
     - 822,103 um2
     - Release run
   * - rex_tap
     - ninth release run, detailed route, stopped at the sign-off command's extraction on net11624 read as open (clean clone of commit fd7d5a3, empty build folder)
     - fd7d5a3
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - Release run
   * - rex_tap
     - tenth release run, partition laid out, recorded and signed off (SIGNOFF OPEN on mutants alone; strict antenna check fails) (clean clone of commit b4ed40c moved to 034d45d before the global route, 12 threads from there)
     - fd7d5a3
     - +0.101
     - n/a
     - +0.031 (fast)
     - 0
     - 0
     - 855,390 um2
     - Release run
   * - rex_top
     - tenth release run, global route, stopped by ODB-0373 in the antenna repair
     - fd7d5a3
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release run
   * - rex_tap
     - trial: the ECO rounds' antenna loop with SRAM pins' inner ratios (commit effdbc4) on the tenth release run's last timing round, final stage, GDS and strict antenna check (passes); not timed
     - fd7d5a3
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 855,392 um2
     - Strict antenna check
   * - rex_tap
     - eleventh release run, partition laid out, recorded, signed off and release bars (SIGNOFF OPEN on mutants alone; strict antenna check passes) (clean clone of commit effdbc4 moved to 05eec4c before the first timing round, 12 threads)
     - fd7d5a3
     - +0.102
     - n/a
     - +0.031 (fast)
     - 0
     - 0
     - 855,406 um2
     - Release run
   * - rex_top
     - eleventh release run, third timing round (``6_5_eco``), whole sign-off run and release bars (SIGNOFF OPEN on mutants and levels alone)
     - fd7d5a3
     - +0.121
     - 0
     - +0.032 (fast)
     - 0
     - 0
     - 811,545 um2
     - Release run
   * - rex_top bench
     - bench with part ``open_swap`` in run ``swap``: a residue of rows + 1 at a swap in a line in progress fails run ``swap``, and the RTL passes every run on both levels
     - fd7d5a3
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - The first row of a geometry swapped in during a line in progress

A commit names the RTL. The fourth pass (rows marked so) was built in the default build folder on the flow of commits f792ffe to 16a4a6e, and its clock ECO rows on the flow of commits f12f5fb to b1138a2, and its pixel hold rows on the flow of commit 09be4ab with the sign-off configurations of commit 9ae1932; its slack after routing is the sign-off command's. The flows of the first 8723bdc rows are those of commits b375996 and b82d4de, and those of the second pass (from "placement, second pass" on) that of commit 5cf2a05, with the ECO's three antenna rounds of commit f5f016d on the top. Second-pass slack after routing is the sign-off command's, on its own extraction; "before" and "before repair" are the ECO's reading of the same parasitics ahead of its repair. The whole sign-off run's slack is its own, with its extraction at every corner; its total is over the four failing endpoints. The third pass (rows marked so and the rows below them) was built with `make BUILD=build2` on the flow of commits 5e4fc3e and c87fc43; its slack before routing is the flow's own, with estimated or global-route parasitics. "tree 00:14" marks a run on the working tree's RTL at that time, before its next commit. The partition's second row counts the SRAMs in its area (OpenROAD's design area), and the third counts standard cells alone.
