Top clock trunk built into the clock stage
==========================================

The trunk trials (run record Top clock trunk trials) measured the clock trunk alone. This record builds the whole distribution of the specification's plan (section Top clock distribution) into the top's clock stage and judges it at the clock-tree stage and at global route, against the default flow's tree on the same placement. ``CLOCK_TRUNK=1`` makes ``flow/rex_top/cts.tcl`` run ``flow/rex_top/clock_trunk_build.tcl`` in place of the tree builder's single tree; ``make top-clock-trunk-trial`` runs it from the top's test-tree stage into a folder of its own, routes the trunks alone on the top metal (``flow/rex_top/trunk_route.tcl``) and then the design globally, keeping the trunks' guides (``GRT_FROM=5_0_trunk`` for ``flow/global_route.tcl``). No stage of the default flow reads the result, and the default flow is unchanged.

The runs were made by hand with the target's commands at 4 threads, in a scratch folder, on the release run's test-tree stage (``4_3_test_tree``, commit 924e98a) and the release run's routed partition views (``L_tap`` of 2.353 ns at slow). The default flow's figures below are that release run's own stage logs, on the same placement.

What is built
-------------

- The clock trunk of the trunk trials: a feed buffer 20 um below the ``clk`` pin, a root buffer for each side, ``sg13g2_buf_16`` every 600 um from x = 300 to 4,700 um on the line 90 um above the partitions, and a drop 40 um above each partition's clock pin from the nearest trunk buffer.
- A register trunk from the same feed, 60 um higher: a balanced tree of ``sg13g2_buf_16`` with eight leaves at the middles of eight 550 um spans, so that every leaf is the same wire length (2,190 um) and number of buffers (four) from the root.
- One region for each leaf, holding the ungated registers nearest it, rooted at their centroid, with a tree of its own from the tree builder (``clock_tree_synthesis -clk_nets``, sink clusters of eight).
- Each clock gate copied once for each leaf that its registers lie nearest to, each copy taking those registers and placed at their centroid, and hung on its leaf through a root buffer of its own. Of the 39 gates, 14 spread over more than one leaf and got 26 copies between them (the tracking loop's gate ``u_tracking.u_loop_gate`` eight in all).
- Trims of ``sg13g2_buf_8`` in front of each branch root, to bring every branch's mean register latency at slow to the latest branch's, then padding in front of the register trunk's root, shared by every register, up to ``L_top``, and padding in front of each drop up to ``L_top - L_tap``. ``L_top`` is the larger of the registers' mean after the trims and the latest partition pin plus ``L_tap``. Trims and padding are judged with placement parasitics.
- The mask SRAMs and ``aclk`` as in the default flow (``attach_macro_clocks``, ``delay_clock_root``).

How it got there
----------------

Four versions ran before this one, each stopped or changed on what its log showed. All figures are at the clock-tree stage, with placement parasitics, at slow for latency and fast for hold.

With the register trunk as a line of buffers every 600 um and the clock gates hung on their regions' trees like registers, the gates' trees reached over much of the strip: the tracking loop's 1,821 gated registers came 1.2 ns after their region's ungated ones, the search gates' up to 1.4 ns, and the merge slots' 0.4 to 0.5 ns. Hold before repair was -1.70 ns (2,495 endpoints, 725 hold buffers), and setup stayed at -1.00 ns after repair.

With each gate on a branch of its own from the line, trimmed like the regions, the branches' means spread from 1.21 to 3.48 ns, so every branch got trims to the latest, 663 buffers in all. The slow-corner balance did not hold at fast, where a chain of buffers scales differently from a tree with long wires: hold before repair was -0.68 ns at the scan data pins of the tracking loop's registers, and repair added 1,441 hold buffers. The review's findings C1 and C2 had foreseen both: padding that scales differently from the tree at fast, and padding on each branch that leaves the paths between branches without a common clock.

Copying the gates for each line buffer narrowed the spread to 0.88 to 3.26 ns. The rest of it was the line itself: the estimate puts 0.28 ns on each 600 um stage of the line, so a region four stages out came 1.1 ns after the region at the root, and trims taken from that estimate would be wrong by most of it once the trunk runs on the top metal (the trunk trials measured about 0.1 ns a stage there). The balanced tree gives every leaf the same trunk delay, whatever the estimate, and moving each gate to its registers' centroid took out the last deep branches.

Results at the clock-tree stage and global route
------------------------------------------------

This version's branches span 1.74 to 2.72 ns at slow (median 2.20 ns, 73 branches: 8 regions and 65 gate branches), and their trims take 404 buffers; the shared padding takes 14 and the drops 14. From the log::

    clock trunk: registers 2.551 ns, partition pins 1.503 0.893 0.852 1.363 ns, partition latency 2.353 ns, top latency 3.856 ns
    clock trunk: mean register latency 3.896 ns, partition pins 1.488 1.499 1.558 1.460 ns

=====================================  ====================  ====================
Figure                                 Default flow          Trunk
=====================================  ====================  ====================
Mean register latency at slow (est.)   4.43 ns               3.90 ns
Tap 0's pin at slow (est.)             2.09 ns               1.49 ns
Clock tree: setup before repair        -1.30 ns              -9.99 ns (see note)
Clock tree: hold before repair         -0.56 ns (1,218)      -0.21 ns (526)
Clock tree: hold buffers               225                   467
Global route: setup before repair      -1.16 ns              -0.86 ns
Global route: hold before repair       -0.41 ns (399)        -0.12 ns (13)
Global route: hold buffers             360                   13
Global route: setup, hold after        -0.05, +0.03 ns       +0.02, +0.05 ns
Global route: total negative slack     -0.08 ns              0
Global route overflow                  0                     0
=====================================  ====================  ====================

Endpoints with hold misses in parentheses. Note: the trunk's -9.99 ns before repair is the clock-gating check at the enable of a copy of the tracking loop's gate (``u_tracking.u_loop_gate.u_gate_clock_register_trunk_1_1_0``): the enable net now reaches eight copies across the strip and was one unbuffered estimated wire until repair, which buffered it (+0.04 ns after repair). The next paths in that report were not read. The default flow's latency is after its 8 root delay buffers, which it needed because tap 0's pin could not be reached early enough; the trunk reaches it at 1.49 ns on estimated wires, with no drop padding for it.

The estimated latencies are pessimistic for the trunks, which run on the top metal: the trunk trials put tap 0's pin at 0.96 to 1.03 ns once routed on the top metal and extracted, against 1.49 ns here, so ``L_top`` on the routed top should come out lower, with the register trunk's delay falling by about as much as the clock trunk's. The partitions' drops are then early by what the two trunks differ, which the ECO's ``delay_early_tap_clocks`` takes up.

Detailed route and extraction
-----------------------------

The global route was routed in detail by ``flow/route.tcl`` with 4 threads (0 violations after the first route, and after its antenna round), and the sign-off command extracted it (``signoff run --only parasitics -D stage=6_route_named``). Its first extraction failed: the 73 branch roots' output nets had the names of their buffers, which the netlist cannot carry, and the command found no parasitics on them. The roots' nets are now named ``NAME_net``; the routed database of this trial had its nets renamed in a copy (``6_route_named``) rather than laid out again. ``flow/rex_top/clock_time.tcl`` then timed it at each corner, and the same script timed the release run's ``6_route``, with that stage's sign-off extraction, for the default flow. Both are the detailed route's result, before any ECO round.

Clock arrivals in ns, with the worst slack of the paths that cross each partition's edge (into or out of it) and of the whole top::

    clock time: 6_route_named, corner slow
    clock time: mean register latency 3.480 ns
    clock time: u_tap0 clk pin arrival 1.010 ns, edge 0.080 ns
    clock time: u_tap2 clk pin arrival 1.408 ns, edge 0.080 ns

=========================================  ====================  ====================
At detailed route, sign-off extraction     Default flow          Trunk
=========================================  ====================  ====================
Mean register latency, slow                4.532                 3.480
Mean register latency, fast                1.907                 1.495
Partition pins, slow                       1.987 to 2.504        1.010 to 1.408
Partition pins, fast                       0.882 to 1.075        0.438 to 0.605
Worst trunk buffer input edge, slow        (no trunk)            0.091
Worst setup, slow                          -0.63                 -0.34
Worst hold, fast                           -0.09                 -0.05
Worst setup across a partition edge, slow  +0.667 (into u_tap3)  +0.661 (into u_tap3)
Worst hold across a partition edge, fast   -0.071 (into u_tap2)  +0.060 (into u_tap2)
=========================================  ====================  ====================

The partitions and the top's registers now share the feed alone (0.15 ns at slow), so the unshared latency on the top's side of a path across a partition's edge is about 3.33 ns at slow for every partition. In the default flow each partition hung on the branch of the registers' root chain that reached its pin in time, and shared that much with the registers, by the clock stage's estimate: 0.38 ns for ``u_tap0``, 0.64 for ``u_tap3``, about 1.3 for ``u_tap1`` and about 2.0 for ``u_tap2``, which leaves about 4.15, 3.89, 3.2 and 2.5 ns unshared. The trunk therefore lowers the unshared latency, and the derate's share of it (5%), for tap 0 and tap 3 and raises it for tap 1 and tap 2. The plan puts the common point at the trunk buffer where a partition's drop and its station region part (finding C6); this build branches the register trunk at the feed instead, so it does not reach the plan's sharing. These shares were read from the clock stage's log, not path by path on the extraction.

The partitions' pins spread over 0.40 ns at slow: the drops were padded on estimated trunk wires, the routed trunk is faster than that estimate by about as much on every drop, and the pads, which are short, are not, so the most padded pin (``u_tap2``, 7 buffers) came out latest. The partitions' own target, ``L_top - L_tap``, is 1.127 ns here, so ``u_tap0`` is 0.12 ns early and ``u_tap2`` 0.28 ns late. The ECO's ``delay_early_tap_clocks`` would delay the early ones; nothing takes a late one back yet.

ECO rounds and sign-off
-----------------------

The routed trial (``6_route_named``) was taken through the top's ECO rounds and final stage by make, in a clone of commit 17c257c with a build folder of its own (``make -o`` on the routed database, the synthesized netlist and the release run's partition views, 3 threads): the first timing round, the clock ECO, the second timing round, the pixel hold stage, the third timing round (``6_5_eco``), the final stage and the GDS, 3 h 13 min in all. Since this database had been laid out before the partition-edge diodes existed, the pixel hold stage placed them (604 at partition inputs, 313 beside gates) and routed the 943 nets again. The sign-off command then ran its layout checks on the final database at 4 threads, without the bench, mutants, gate simulation and the checks that need the partition's report for their own sake; LVS, power, IR drop and DRC (20 minutes at 3 threads) ran again with the release run's partition report, and ``make flat-timing`` ran on the command's netlist and extraction.

================================================  =========================================  =========================================
At the final stage, sign-off command              Default flow (release run)                 Trunk
================================================  =========================================  =========================================
Setup, slow, func                                 -0.128 ns (tracking loop)                  -0.001 ns (one endpoint, ``aclk`` to ``clk``)
Hold, fast, func                                  +0.031 ns                                  +0.035 ns
Worst clock slew, typ                             97.7 ps                                    69.5 ps
Port-register skew, slow, ``clk``                 not read                                   0.056 ns
Mean ``clk`` port-register latency, slow          not read                                   3.485 ns
Cell area                                         814,522 um2                                813,690 um2
Power                                             205.2 mW                                   207.0 mW
DRC (main decks), LVS, IR drop, electrical        pass                                       pass
Routing, antenna                                  pass                                       pass
Strict antenna deck                               fails, 5 nets (worst 242.6)                fails, 1 net (200.9)
Flat timing, func slow / fast                     -0.128 / +0.031 ns (hold)                  -0.001 / +0.033 ns (hold)
Flat timing, shift slow / fast                    pass                                       pass
================================================  =========================================  =========================================

The default flow's column is the release run before its third timing round; that round, run by hand on the release top, took setup to +0.117 ns. On the trunk, the third timing round read -0.29 ns at slow on the pixel hold stage's extraction with every corner loaded, resized three cells and could not mend it, while the sign-off command, one corner at a time, reads -0.001 ns. The sign-off miss is ``u_axi_regs.request_address[0]`` (``aclk``) to ``u_axi_regs.shadow_lattice_x0[14]`` (``clk``): the ``aclk`` registers sit at a mean of 4.03 ns at slow, 0.54 ns after the ``clk`` port registers, and the launch is 1.0 ns after the capture on this pair. The clock stage matches ``aclk``'s tree to ``clk``'s estimated mean (3.90 ns), and the routed trunk came out 0.4 ns faster than that estimate, which nothing matches again afterwards. Matching ``aclk`` to the routed ``clk`` mean in the clock ECO would remove most of it; that was not done.

What was not done
-----------------

The committed code (commit ed4784d: the roots' nets renamed, and the tree builder's call shared with the default flow's) was run once more through the clock stage on the same placement and gave the same clock figures (``clock trunk: mean register latency 3.896 ns, partition pins 1.488 1.499 1.558 1.460 ns``); it was not routed again.

The trunk is not in the default flow. Its ECO rounds, final stage, GDS, layout checks and flat timing have now run (section ECO rounds and sign-off); the bench, mutants, gate simulation and the release bars have not. The stricter antenna deck fails on one top-only net at 200.93 (run record Strict antenna check). The drops' padding is set from estimated trunk wires, which leaves the partitions' pins 0.40 ns apart after routing; the padding should be set from a trunk-only global route of the same session, or trimmed on the routed trunk. The trims still carry 404 buffers, most of them because the latest branch, a copy of tap 3's search gate (``u_tracking.tap[3].u_search_gate``, 2.72 ns), is 0.5 ns after the median, and the tracking loop gate's copies follow at 2.44 to 2.52 ns; branches that late could be split further instead. ``make clock-targets`` of the plan is not written. The plan had one independent review (design review, section Review of the top clock distribution); this build's departures from the plan (a balanced register trunk instead of a line, copied clock gates, trims on every branch) have had none.
