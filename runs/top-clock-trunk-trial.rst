Top clock trunk trial, estimated wires
=====================================

The specification's plan for the top clock distribution (section Top clock distribution) is not built. Its first measured step is the trunk: ``sg13g2_buf_16`` cells on a line about 90 um above the partitions' north edges, from x = 300 to 4,700 um, fed from the ``clk`` pin in the middle of the north edge, with a drop to each partition's clock pin, and a spacing chosen for the fewest buffers at which the edge at each buffer input stays under 100 ps at slow. This trial lays that trunk on the top's grid stage (``3_pdn``, default build folder, flow of commit 09be4ab) in memory and times it; it saves no database and changes no layout.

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
