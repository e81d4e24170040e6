Top clock trunk trials
======================

The specification's plan for the top clock distribution (section Top clock distribution) is not built. Its first measured step is the trunk: ``sg13g2_buf_16`` cells on a line about 90 um above the partitions' north edges, from x = 300 to 4,700 um, fed from the ``clk`` pin in the middle of the north edge, with a drop to each partition's clock pin, and a spacing chosen for the fewest buffers at which the edge at each buffer input stays under 100 ps at slow. A first trial lays that trunk on the top's grid stage (``3_pdn``, default build folder, flow of commit 09be4ab) in memory and times it with estimated wires; it saves no database and changes no layout. A second lays it on the routed top and times it on the sign-off command's extraction (section Routed and extracted). Neither changes a layout that a stage reads.

Estimated wires
---------------

``make top-trunk-trial`` runs ``flow/rex_top/trunk_trial.tcl`` for each spacing at the slow corner. It takes every sink off the ``clk`` net, places a feed buffer 20 um below the pin, the trunk's root on the trunk line under it, trunk buffers every SPACING um both ways to the ends, and one drop 40 um above each partition's clock pin from the nearest trunk buffer, and drives the partition's pin from it. The wires are estimated from placement with the TopMetal2 resistance and capacitance (``set_wire_rc -layer TopMetal2``). What this leaves out, against the plan: the routed wire and its vias down to the buffers' pins, the feed's TopMetal1, the double spacing, the sign-off command's extraction, the legality of the buffers' sites, and every load on the trunk but the drops (the register trunk and the mask SRAMs' feed hang on it too in the plan). The figures are therefore a bound to be checked, not the plan's measurement.

Results (ns at slow; partition pin arrivals from the ``clk`` pin)::

    trunk trial: spacing 200 um, 23 trunk buffers, worst buffer input edge 0.047 ns, latest partition pin 1.398 ns
    trunk trial: spacing 300 um, 16 trunk buffers, worst buffer input edge 0.054 ns, latest partition pin 1.126 ns
    trunk trial: spacing 400 um, 12 trunk buffers, worst buffer input edge 0.060 ns, latest partition pin 0.941 ns
    trunk trial: spacing 600 um, 8 trunk buffers, worst buffer input edge 0.074 ns, latest partition pin 0.854 ns
    trunk trial: spacing 800 um, 6 trunk buffers, worst buffer input edge 0.087 ns, latest partition pin 0.771 ns

==========  =======  =======  =======  =======  =======
Pin         200 um   300 um   400 um   600 um   800 um
==========  =======  =======  =======  =======  =======
``u_tap0``  1.398    1.126    0.941    0.854    0.771
``u_tap1``  0.770    0.693    0.602    0.518    0.546
``u_tap2``  0.566    0.476    0.490    0.527    0.565
``u_tap3``  1.197    1.034    0.839    0.779    0.697
==========  =======  =======  =======  =======  =======

Every drop gives its pin a 75 ps edge. On these estimates each trunk stage costs about 0.11 to 0.15 ns, mostly in the buffer, so fewer and longer stages reach the ends sooner, as the plan expected of the thick top metal. The plan's sweep stops at 600 um, which meets the 100 ps edge limit here with 8 buffers; 800 um meets it too (87 ps), and a try at 1,100 um in a first version of the script gave 133 ps at the first buffer after the root, over the limit.

What it means for the plan, if the routed trunk comes close to these figures: with the partition's mean register latency ``L_tap`` of 2.353 ns at slow (the routed partition's views), the latest pin at 0.77 to 0.85 ns would allow a top register mean ``L_top`` of about 3.1 to 3.2 ns at slow, against 5.06 ns on the fourth pass, whose tree reached tap 0's pin only through 10 root delay buffers. The next step of the plan is the trunk routed and extracted by the sign-off command, with its real loads.

Routed and extracted
--------------------

The same trunk was then laid on the routed top (the pixel hold stage's ``6_4_pixel``, default build folder) by ``flow/rex_top/trunk_route_trial.tcl``, run by hand with the scripts that ``make top-trunk-route-trial`` runs: the four partitions' clock pins move from the built tree to the trunk's drops, the top's registers stay on the built tree, whose root the feed buffer joins on the ``clk`` net, and the new cells and nets are legalized, routed, checked for antennas and filled as an ECO round does. The sign-off command then extracted each result (``signoff run --only parasitics``) and ``flow/rex_top/trunk_time.tcl`` timed it at slow and fast. Each database is saved under its own name and read by no stage.

With the flow's clock layers (Metal3 to TopMetal2, the router's choice) at 600 um, the router ended with no violation and no antenna, but the extracted trunk is far slower than the estimate::

    trunk trial: trial_trunk_-1_0   x  1920.0 um  arrival 0.336 ns  edge 0.193 ns
    trunk trial: trial_trunk_1_1    x  3713.3 um  arrival 0.630 ns  edge 0.197 ns
    trunk trial: u_tap0             pin arrival 1.217 ns  edge 0.080 ns
    trunk trial: u_tap3             pin arrival 1.248 ns  edge 0.081 ns
    trunk trial: spacing 600 um, 8 trunk buffers, worst buffer input edge 0.197 ns, latest partition pin 1.248 ns

(fast: latest pin 0.612 ns, worst edge 0.134 ns). In the sign-off command's slow SPEF, a 600 um trunk net carries 1.3 kOhm and 0.21 pF (``trial_trunk_net_1_1``), about 2.2 Ohm and 0.35 fF per um, so the router took thin metal for most of it, not the thick top metal that the estimate assumed. The edge limit of 100 ps fails at 600 um on routed wires of the router's choice.

At 400 um with the same layers (12 trunk buffers) the worst edge is 0.126 ns and the latest pin 1.266 ns at slow (0.068 ns and 0.584 ns at fast), so more buffers on thin metal do not reach the limit either. With the changed clock nets held to TopMetal1 and TopMetal2 (``CLOCK_LAYERS=TopMetal1-TopMetal2`` at 600 um), the east half improved (edges 90 to 128 ps, ``u_tap3`` at 0.977 ns) and the west half did not (169 and 176 ps, ``u_tap0`` at 1.181 ns, the latest pin); its nets still carry 0.35 to 0.89 kOhm each in the slow SPEF, where a TopMetal2 run of 600 um would carry a few ohms, so the layer range alone did not put the trunk on the top metal. The runs' summaries::

    router's layers, 600 um:   worst buffer input edge 0.197 ns, latest partition pin 1.248 ns (fast 0.134, 0.612)
    router's layers, 400 um:   worst buffer input edge 0.126 ns, latest partition pin 1.266 ns (fast 0.068, 0.584)
    TopMetal1-2 only, 600 um:  worst buffer input edge 0.176 ns, latest partition pin 1.181 ns (fast 0.122, 0.574)

What this changes in the plan: the estimate of the first section is not a bound that routing meets, and the plan's TopMetal2 track must be drawn, not asked of the router: the trunk as pre-routed wiring on its track with its via stacks to each buffer, or a non-default rule with the top metal as the only layers, before the next sweep. Even the routed figures reach the latest partition pin at 1.2 to 1.3 ns at slow, which with ``L_tap`` of 2.353 ns would allow an ``L_top`` of about 3.6 ns, against 5.06 ns on the fourth pass.

Routed alone
------------

The beside-the-design trials leave open whether the router cannot put the trunk on the top metal or whether the design's own wiring pushed it off. ``make top-trunk-alone-trial`` (``flow/rex_top/trunk_alone_trial.tcl``) answers that. It lays the same trunk on the top's grid stage (``3_pdn``) with every standard cell and every signal net taken out, so that only the partitions, the mask SRAMs, the supply grid and the trunk remain, routes it with the clock nets held to ``TRUNK_LAYERS`` (TopMetal1 and TopMetal2 by default), has the sign-off command extract it (``signoff run --only parasitics``) and times it at slow and fast with ``flow/rex_top/trunk_time.tcl``. The command's parasitics item ends in an error after the extraction, because the function constraints name cells that the trial removed; the SPEF of every corner is written before that, and the timing reads it.

These runs were made by hand with the target's scripts, in a scratch folder, while the release run laid out the partition: the top's floorplan and grid were built on the abstract written from that run's placed partition (the same outline and pins as the routed one), and the timing read the partition's views of its clock-tree stage (``5_cts``, the early views; mean register latency 2.559 ns at slow). Every trunk routed with no violation left. Figures in ns; the partition pin arrival is counted from the ``clk`` pin::

    trunk trial: spacing 600 um, 8 trunk buffers, worst buffer input edge 0.087 ns, latest partition pin 0.944 ns
    trunk trial: u_tap0             pin arrival 0.944 ns  edge 0.094 ns

======================  ===========  =================  ===================  =================  ===================
Spacing, layers         Buffers      Worst edge, slow   Latest pin, slow     Worst edge, fast   Latest pin, fast
======================  ===========  =================  ===================  =================  ===================
200 um, TopMetal1-2     23           0.050              1.489                0.026              0.685
300 um, TopMetal1-2     16           0.059              1.215                0.031              0.558
400 um, TopMetal1-2     12           0.068              1.028                0.036              0.470
600 um, TopMetal1-2     8            0.087              0.944                0.048              0.430
800 um, TopMetal1-2     6            0.108              0.858                0.061              0.391
600 um, Metal3 up       8            0.078              0.928                0.038              0.423
======================  ===========  =================  ===================  =================  ===================

The latest pin is ``u_tap0``'s at every spacing, and each drop gives its partition pin a 94 to 95 ps edge at slow. The routed DEF of the 600 um trunk shows each trunk net on one TopMetal2 run between its buffers, with a via stack to each buffer's pin and the drops on TopMetal1. Its nets carry 270 to 770 Ohm each in the nominal extraction, nearly all of it in the single-cut via stacks (Via1 to Via4 at 20 Ohm a cut), and 33 to 96 fF in the sign-off command's slow SPEF.

Routed alone, the trunk meets the plan's 100 ps edge limit up to 600 um and comes within 0.1 ns of the estimate of the first section, even with the router free to use Metal3 and up. So the router does take the top metal, and the slow trunks of the section before came from the design's own wiring, which was routed first and holds the top metal's tracks and the lower layers around the buffers. The earlier reading, that the router keeps the trunk on thin metal whatever it is given, was wrong, and the sum of a net's resistances, which the via stacks dominate, is no measure of its layer.

For the plan this means: the spacing is 600 um (8 trunk buffers), the fewest at which every buffer input stays under 100 ps at slow, and the trunk must be laid and routed before the rest of the design, with its track and via stacks kept free of other wiring, as the plan's build order already says. With the routed partition's ``L_tap`` of 2.353 ns (fourth pass), tap 0's pin at 0.944 ns would allow an ``L_top`` of about 3.3 ns at slow, against 5.06 ns on the fourth pass. What is not measured here: the trunk beside the rest of the routed design, with its track reserved, the register trunk and the mask SRAMs' feed hung on it, the double spacing, and the extraction with the design's neighbours. The top's clock stage does not build it yet.

Laid before global routing
--------------------------

The plan builds the trunk in the clock stage, before the design is routed, where the router has every track to choose from. ``make top-trunk-grt-trial`` (``flow/rex_top/trunk_grt_trial.tcl``) lays the 600 um trunk on the top's clock-tree stage (``5_cts``), moves the four partition pins from their hook-up buffers to the drops, legalizes it, and routes the whole design globally as the global route stage does. These runs were made in the default build folder on a top laid out up to its clock tree on the partition's early views (``make TOP_VIEWS=build/rex_tap/early``, flow of commit a549d9d, 4 threads), while the release run laid out the partition. The top's own registers stay on their built tree, and nothing after the trial reads its databases.

Routed globally with the design, and given Metal3 to TopMetal2 as every clock net is, the trunk's guides lie on Metal3 to Metal5 (the root's net, for example, 668 um on Metal3 and 598 um on Metal5), and on global-route parasitics the worst buffer input edge is 157 ps at slow, with tap 0's pin at 1.293 ns. That run used the script's first form, which did the same in one session.

With ``TRUNK_GUIDES=TopMetal1-TopMetal2`` the trunk's nets are first routed globally alone on those layers in a session of their own (the global router stops with GRT-0226 when it is run again in the same session on other nets), and after the design's global route they get those guides back. ``TRUNK_ROUTE=1`` then routes the result in detail as the detailed route stage does (0 violations left, 55 minutes at 4 threads), has the sign-off command extract it, and times the trunk. The early views' Liberty stood in for the routed partition's in the extraction's folder. Figures at slow (fast in parentheses)::

    trunk trial: trial_trunk_-1_0   x  1920.0 um  arrival 0.327 ns  edge 0.199 ns
    trunk trial: trial_trunk_1_0    x  3120.0 um  arrival 0.314 ns  edge 0.184 ns
    trunk trial: spacing 600 um, 8 trunk buffers, worst buffer input edge 0.199 ns, latest partition pin 1.106 ns
    (fast: worst buffer input edge 0.114 ns, latest partition pin 0.498 ns)

In the routed DEF, 11 of the 13 trunk nets run on TopMetal2 with TopMetal1 drops, and their buffers see 49 to 108 ps. The root's net, which reaches both first trunk buffers (1,204 um), and the net from the second to the third east buffer (609 um) run on Metal5 instead, because their trunk-only global route had already given them Metal5 guides despite the clock layers, and the detailed router followed them. Those two nets give the 184 to 199 ps edges.

So the trunk-only global route now gives the thin layers no room (a layer adjustment of 1.0 on Metal2 to Metal5 in that session alone), and the same three sessions were run again. Every trunk net's guides then lie on TopMetal1 and TopMetal2 (the root's net 1,210 um on TopMetal2), the detailed route again ended with 0 violations (about 55 minutes beside the release run), and the sign-off command's extraction gives::

    trunk trial: trial_trunk_-1_0   x  1920.0 um  arrival 0.274 ns  edge 0.110 ns
    trunk trial: trial_trunk_1_0    x  3120.0 um  arrival 0.274 ns  edge 0.110 ns
    trunk trial: u_tap0             pin arrival 1.027 ns  edge 0.095 ns
    trunk trial: spacing 600 um, 8 trunk buffers, worst buffer input edge 0.110 ns, latest partition pin 1.027 ns
    (fast: worst buffer input edge 0.055 ns, latest partition pin 0.454 ns)

==========================================  =================  ==================
600 um trunk at slow                        Worst edge (ns)    Latest pin (ns)
==========================================  =================  ==================
estimated on the floorplan                  0.074 (estimate)   0.854 (estimate)
routed alone on the grid stage              0.087              0.944
before global routing, router's guides      0.157 (estimate)   1.293 (estimate)
before global routing, own guides           0.199              1.106
own guides, thin layers closed              0.110              1.027
as an ECO on the routed top                 0.197              1.248
==========================================  =================  ==================

The rows without "(estimate)" are timed on the sign-off command's extraction; the first and the last rows were timed on the routed partition's views of the fourth pass, the others on the views of the release run's partition at its clock-tree stage (the early views).

Every buffer but the two on the root's net now stays under 100 ps (47 to 97 ps). The root's net is the longest of the trunk, since the root feeds the first buffer on each side (1,200 um in all), and among the design's wiring it carries more coupling than alone, which takes its edge from 87 to 110 ps. Giving the root one buffer for each side, both fed from the feed, would halve that net; it was not tried. The mechanism, a trunk-only global route on the top metal whose guides the design's global route keeps, holds the trunk on its track through detailed routing, so it is what the top's clock stage should use when it builds the trunk. Not measured here: the trunk on the routed partition's views, the partitions' pins padded to ``L_top - L_tap``, the register trunk and the mask SRAMs' feed, and the design's timing with the trunk.

``TRUNK_SPLIT_ROOT=1`` gives the root one buffer for each side, 10 um apart, both fed from the feed. Routed alone at 600 um it takes the worst edge from 82 to 71 ps on the nominal OpenRCX extraction of ``flow/rex_top/trunk_alone_trial.tcl`` (tap 0's pin from 0.922 to 0.896 ns). The same split trunk, laid before global routing with its own guides and the thin layers closed, routed in detail with the design with 0 violations, and the sign-off command's extraction gives::

    trunk trial: spacing 600 um, 9 trunk buffers, worst buffer input edge 0.107 ns, latest partition pin 0.958 ns
    (fast: worst buffer input edge 0.067 ns, latest partition pin 0.436 ns)

The first buffers on each side now see 50 and 54 ps, and tap 0's pin arrives at 0.958 ns at slow, within 14 ps of the trunk routed alone. One buffer is still over the limit: the second on the west side (107 ps), whose input net also carries the drop to ``u_tap1``; the next east buffer sees 99 ps. A spacing a little under 600 um on that stretch, or the drop taken from its own branch, is the next step; neither was tried.
