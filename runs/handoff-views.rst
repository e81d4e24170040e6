Hand-off views
==============

The hand-off views were built and checked on the third pass's final databases, the partition from its second ECO round and the top from its first (``build2``, RTL 8723bdc, flow of commits 5e4fc3e and c87fc43). The delivery went to a folder of its own. Because the checkout was newer than the build, ``make -o`` kept make from rebuilding the inputs, which were both levels' ``final.odb`` and ``final.gds``, the partition's final SPEF and the reference netlist::

    make handoff BUILD=build2 HANDOFF=<folder> FLOW_THREADS=4 -o ...
    make handoff-views handoff-views-bad handoff-timing handoff-timing-bad BUILD=build2 HANDOFF=<folder> -o ...

The top was extracted again by ``signoff run signoff/rex_top.toml --only parasitics -D stage=final``, which passed on its three corners in 302 s. Its three SPEF files, like the partition's, share one extraction and differ only in the capacitance unit (1.12, 1 and 0.88 pF), so the resistances are the same at every corner. The delivery holds 26 files. ``handoff-views`` passed, and ``handoff-timing`` failed at every corner.

Antenna areas in the partition's abstract
-----------------------------------------

``write_abstract_lef`` writes no antenna values, so the top could not see the gates behind the partition's pins. The abstract now gives every signal pin the gate area of the kit cells on its net and the diffusion area of its drivers and diodes. On the third pass's partition all 354 signal pins get values (349 a gate area, 170 a diffusion area). The third pass's top, read from its DEF with the new abstract, breaks the antenna rule at the partitions' pins::

    [INFO ANT-0002] Found 107 net violations.
    [INFO ANT-0001] Found 152 pin violations.

      Pin:   u_tap2/cfg_dark[4] (rex_tap)
        Layer: Metal4
          Cumulative area ratio:  201.42
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

The ratios reach 4,041 (135 of the 169 layer readings on Metal4, 13 on Metal5 and 21 on TopMetal1), mostly on the configuration, offset and mask nets into all four partitions. ``signoff run --only antenna`` on that database fails the same 107 nets. The sign-off command reads the partition's pins from the top's database, not from the ``[[macro]]`` abstract, so it sees the values only once the top is laid out on the new abstract. Its macros check passed with the new abstract against the third pass's top. The partition's metal inside its edge is not given (no ``ANTENNAPARTIALMETALAREA``), so the top's ratios leave it out.

=====================================  ===============  ==============
Top's antenna check                    Old abstract     New abstract
=====================================  ===============  ==============
``check_antennas``, nets               0                107
``check_antennas``, pins               0                152
``signoff run --only antenna``         pass             107 nets fail
=====================================  ===============  ==============

Liberty views against the netlists
----------------------------------

``make handoff-timing`` first times the top in func at each corner twice with the delivered netlists, SPEF and SDC: once with the partitions as their Liberty views, and once with their netlists and SPEF. It compares the worst slack across each partition's edge. The views read optimistic at every corner, so the check fails, as it does for the top's own view below. Each figure below is the largest difference over the four partitions (Liberty view less netlist, ns).

=======  ============  ===========  =============  ============  ======================================
Corner   Input setup   Input hold   Output setup   Output hold   Worst hold across the edges, netlist
=======  ============  ===========  =============  ============  ======================================
slow     +0.547        +0.162       -0.068         +0.142        -0.010 (u_tap0 outputs; view +0.103)
typ      +0.308        +0.100       -0.047         +0.081        -0.026 (u_tap0 outputs; view +0.055)
fast     +0.197        +0.068       -0.032         +0.064        -0.044 (u_tap0 outputs; view +0.020)
=======  ============  ===========  =============  ============  ======================================

At the fast corner the netlists miss hold at u_tap0's and u_tap3's outputs and at u_tap2's inputs (-0.044, -0.019 and -0.005 ns), where the views read +0.020, +0.045 and +0.060 ns. The project's flat timing, which measures the budgets from its own reference register, also misses hold at these edges (-0.044 ns at u_tap0's outputs).

The same check then times the top's own view, wrapped in a module with the top's ports, against the top's netlist and SPEF on the partitions' views. Both read the function constraints with every budget counted from the clock ports, since the view holds the top's clock tree inside its arcs, so only the differences are meaningful here. The resets are left out, because their bound ignores clock latency, which a view holds inside its arcs. The top's view is optimistic too:

=======  ============  ===========  =============  ============
Corner   Input setup   Input hold   Output setup   Output hold
=======  ============  ===========  =============  ============
slow     +0.387        +0.307       -0.070         +0.129
typ      +0.242        +0.190       -0.048         +0.092
fast     +0.163        +0.127       -0.033         +0.072
=======  ============  ===========  =============  ============

The largest input differences are at ``rec_ready`` and the AXI inputs, the smallest at the pixel ports (+0.063 ns setup at slow).

Three causes stand out. The views are written without a driving cell, so every input has an ideal edge, and ``write_timing_model`` gives each input a single setup and hold value that does not depend on the edge. In the chip the top's port buffer ``input341`` (sg13g2_buf_1 on 0.21 pF) brings ``u_tap0/scan_in[3]`` a 1.32 ns edge, and the delay cell behind the pin then takes 1.33 ns, which the view does not see::

    0.210    1.320    0.998    8.880 ^ input341/X (sg13g2_buf_1)
    0.053    0.352    1.325   10.204 ^ u_tap0/hold14932/X (sg13g2_dlygate4sd3_1)

Second, an arc holds one value for early and late analysis, so hold at the inputs and outputs reads optimistic even where the edges are sharp (the top's inputs are driven by sg13g2_buf_4). Third, the arcs already carry the 5% derates of the session that wrote them, and the SDC derates the delay arcs again, which most likely makes output setup 0.03 to 0.07 ns pessimistic at both levels.

The edges at the partitions' inputs are slow in the top: over the 1,000 data pins at the slow corner the median is 0.76 ns, a tenth are above 1.68 ns and the largest is 2.24 ns. The views give their inputs no max_transition, so the top's electrical check judges these edges only at their drivers' pins. A trial view of the slow corner, written with a set input transition of 0.76 ns on every data input instead of none, halved the setup error but tripled the hold error, because each constraint is one number for every edge:

=====================  ================  ==================
Largest difference     No transition     0.76 ns transition
=====================  ================  ==================
Input setup            +0.547            +0.272
Input hold             +0.162            +0.441
Output hold            +0.142            +0.142
=====================  ================  ==================

So no single transition fixes the views. The partition's new port buffers and sharper edges from the top would shrink the setup error, but not the hold error. Until the views agree, flat timing is the judge across the partitions' edges, and the views were left as they are. Chip integration should time across the top's ports with its netlist and SPEF, or allow for the differences above.

Other checks
------------

``make handoff-views`` reads each level in a fresh OpenROAD session with the kit and, at the top, the delivered partition abstract. Both netlists link (111,410 and 168,038 instances), every instance has a layout view, and the abstract's pins match the netlist's ports, the supply netlist's ports and each Liberty view's pins. Every delivered SDC reads with no warning but the one about ``aclk`` that the flow also lets through. ``write_timing_model`` lists VDD and VSS as data inputs, while the kit's cells carry no supply pins in Liberty, so the delivery removes them from the views. The delivered partition views differ from those that the top was laid out on only by the antenna lines and those two pins. The sky130 reference netlist links with ``rex_top_func_sky130.sdc`` alone, which defines both clocks and leaves no endpoint unconstrained. The GDS files are copies of those that the sign-off runs' drc and lvs judged. Read once with KLayout, the top's GDS has one top cell, ``rex_top``, holding the four partitions (three line-buffer SRAMs in each) and the two mask SRAMs, and the top's fails DRC inside the partitions (the SRAM abutment of run record Top on the routed partition's views).

Each check failed once on a bad input. ``make handoff-views-bad`` renames ``clu_credit`` in the partition's abstract and gives the reference SDC the IHP port driver, and ``make handoff-timing-bad`` times the slow corner with the fast partition view and with the fast top view. Since the real views already fail at the inputs and at output hold, the bad views are judged at output setup, where the real views pass::

    handoff views FAIL: the linked netlist lacks 1 of the abstract's signal pins, the first clu_credit_in
    reference sdc check FAILED: Error 453: rex_top_func_sky130.sdc line 799, 'sg13g2_buf_4' not found.
    handoff timing FAIL: u_tap0 output setup: the Liberty view reads 5.565 ns, 2.348 ns more than the netlist's 3.217 ns
    handoff timing FAIL: record output setup: the Liberty view reads 1.858 ns, 3.449 ns more than the netlist's -1.591 ns

Not checked: the shift mode in the timing comparisons, the top's view against a flat top, and either abstract in a chip's router. The top's abstract takes its obstructions from ``write_abstract_lef`` as they are: they cover every layer from x = 4.8 to 4,999.68 um over the full height, and so also its supply pins on TopMetal2, since its signals route on TopMetal2 too. Ten of the top's inputs have no antenna area, because nothing reads them (address bits 1:0 and the prot bits of the AXI port).

Views that read no kinder than the netlists
-------------------------------------------

In the release run the views read up to 0.219 ns (partition) and 0.407 ns (top) kinder than the netlists (run record Release run, section Hand-off targets from the clean clone). Each view is now written so that it bounds the netlist with its parasitics, and ``handoff-timing`` passes at every corner on both levels with its 10 ps tolerance unchanged.

The run used the release run's final databases of both levels, the partition's sign-off extraction and the top's hand-off extraction, copied into a build folder of its own. ``make handoff`` (14 minutes at 2 threads) and then ``make handoff-timing``, ``handoff-timing-bad``, ``handoff-views`` and ``handoff-views-bad`` were run at commit 1f78208, with ``make -o`` keeping those inputs.

Causes
~~~~~~

Four causes were measured in sessions like the one that writes the views, the first three on the release partition at slow.

* ``write_timing_model`` leaves out derates and clock uncertainty. Views written with the 5% derates, without them and with derates on the kit's cells alone are the same to the last digit, so the third cause of the previous section is wrong as stated. The delay arcs are nominal, and the integrating session's derates scale them once. A setup or hold arc, though, is the nominal difference of the data and clock paths inside, and no session derates a check arc. At ``pix_data[0]`` the derates move setup by 0.160 ns and hold by 0.162 ns.
* Every input is characterized with a sharp edge. A 0.6 ns edge at the data inputs moves ``pix_data[0]``'s setup by 0.251 ns. A 0.4 ns edge at the clock pin moves its setup by -0.163 ns, its hold by 0.162 ns and every clock-to-output arc by about 0.16 ns.
* The delay arcs come from the max analysis alone. Without derates, ``clu_data[2]`` falls 3.183 ns after the clock edge in the max analysis and 3.118 ns in the min analysis, whose pin capacitances are smaller. This read output hold up to 0.052 ns kind at slow.
* Each input carries the capacitance of its whole net, which a driver outside sees only in part through the wire inside. At fast the top's ``macro_clock_buffer_2`` took 0.052 ns into u_tap2's clock pin on the view and 0.043 ns on the netlist, which read output hold 8 ps kind once the other three causes were removed.

Fix
~~~

Each level's view at each corner is now a pair, written by ``flow/handoff/timing_views.tcl`` in two sessions. Read the max view for late analysis and the min view for early analysis (``read_liberty -max`` and ``-min``), as ``handoff-timing`` now does. Each view states ``max_transition`` at its inputs. Every data input gets 0.6 ns, the partition's layout limit that the top's repair honours, and every clock pin 0.15 ns, the sign-off command's clock-pin limit. Every arc is taken at the end of those ranges that makes it worst.

==================  ===============================================  ===============================================
Arc                 Max view                                         Min view
==================  ===============================================  ===============================================
Setup               data edge 0.6 ns, sharp clock edge               as in the max view
Hold                sharp data edge, clock edge 0.15 ns              as in the max view
Clock to output     clock edge 0.15 ns, max analysis                 sharp clock edge, min analysis
Input capacitance   the whole net's                                  none
==================  ===============================================  ===============================================

The check arcs carry the level's own derates on the paths inside and no clock uncertainty, and the delay arcs are nominal. Each check arc is taken from the worst slack at its input pin, with the input launched at its clock's edge. Setup is then the period less the setup slack, and hold is the hold slack reversed. Without derates and with sharp edges, this method gives ``write_timing_model``'s arcs to the last digit, and the script stops if it doesn't. The first trial on the top stopped there::

    Error: timing_views.tcl, 180 timing views: the slack method differs from write_timing_model by -12.8953 ns

The difference was at the top's resets, which the constraints bound by ``set_max_delay -ignore_clock_latency`` and which ``write_timing_model`` times against the clock edge instead. Their setup arcs now hold that bound, and the comparison leaves them out and names them::

    timing views: aresetn, rst_n held to their set_max_delay bound
    timing views: the slack method matches write_timing_model within 0.0000 ns

An early delay arc is ``write_timing_model``'s entry less what the min analysis takes off the same path at the same load, at most 0.072 ns in the partition and 0.264 ns in the top, both at slow. A first run without the fourth cause's fix (commit 464c970) passed, but it read output hold kind at u_tap2 by 7 ps at typical and 8 ps at fast, and at the top's scan outputs by 3 ps at fast. The min views have given their inputs no capacitance since. The top's views are written on the partition's pair, read as max and min.

Results
~~~~~~~

Each figure is the largest difference (Liberty view less netlist, ns) over every comparison of a level at a corner, where a positive figure is kind. Before is the release run, after is this run. The top's netlist side sits on the partitions' views, so its own slacks moved with them.

=======  =========  ============================  ============================  ===========================
Corner   Level      Before                        After, least pessimistic      After, most pessimistic
=======  =========  ============================  ============================  ===========================
slow     partition  +0.219 (u_tap1 input setup)   -0.047 (u_tap2 output hold)   -0.328 (u_tap0 input setup)
typ      partition  +0.131 (u_tap3 input setup)   -0.025 (u_tap2 output hold)   -0.239 (u_tap0 input setup)
fast     partition  +0.089 (u_tap0 input setup)   -0.013 (u_tap2 output hold)   -0.184 (u_tap0 input setup)
slow     top        +0.407 (record input setup)   -0.035 (record output hold)   -0.295 (axi input setup)
typ      top        +0.244 (record input setup)   -0.018 (record output hold)   -0.224 (axi input setup)
fast     top        +0.160 (record input setup)   -0.008 (record output hold)   -0.167 (axi input setup)
=======  =========  ============================  ============================  ===========================

::

    handoff timing: every edge at the partitions' inputs is within the views' max_transition
    handoff timing: largest difference at slow -0.328 ns (Liberty view less netlist), table in .../check/timing/difference_slow.txt
    handoff timing: largest difference at slow -0.295 ns (Liberty view less netlist), table in .../check/timing_top/difference_slow.txt
    handoff timing PASSED at fast (compare)
    handoff-timing-bad: the comparison failed at output setup on the fast view at the slow corner, as it must
    handoff-timing-bad: the comparison failed at output setup on the fast top view at the slow corner, as it must

The delivery now holds 32 files. The abstracts and all five SDC files are the same byte for byte as the release run's.

Not checked and open
~~~~~~~~~~~~~~~~~~~~

The views are bounds only while the edges stay within their limits, so each Liberty run of ``handoff-timing`` now checks every edge at a view's inputs against its ``max_transition``. Run by hand on copies of the slow views with the data limit cut to 0.2 ns (partition) and 0.05 ns (top), it failed as it must::

    handoff timing FAIL: 198 partition inputs have edges beyond the views' max_transition, the first u_tap1/cfg_lattice_py[13]
    handoff top timing FAIL: 47 inputs have edges beyond the view's max_transition, the first u_top/scan_in[15]

On the release layouts at slow the partitions' data pins see at most 0.353 ns and their clock pins at most 0.134 ns, and the top's ports, driven by the SDC's ``sg13g2_buf_4``, at most 0.087 ns (read once by a trial script). The sign-off command holds clock pins to 150 ps at typical only, and the views state that limit at every corner. The pessimism costs margin. At slow u_tap3's inputs read -0.070 ns of setup slack on the views against +0.238 ns on the netlist, so a chip timed on the views sees a miss that the layout does not have. At the smallest load some entries of the early transition tables read slower in the min analysis than in the max analysis, and they are left as ``write_timing_model`` wrote them. The early delay arcs keep ``write_timing_model``'s lumped-load model of each output driver. As before, the shift mode, the top's view against a flat top and either abstract in a chip's router were not checked.
