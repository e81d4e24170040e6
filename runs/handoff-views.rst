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
