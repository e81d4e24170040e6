Strict antenna check
====================

In the top, a net that crosses a partition's edge is judged on the partition's abstract. The abstract gives the gate and diffusion areas at each pin but none of the partition's metal (run record Hand-off views, section Antenna areas in the partition's abstract), so the top's ``check_antennas`` and the sign-off command's antenna check can pass a net whose whole layout breaks the rule. The kit's KLayout antenna deck reads the whole GDS, but it decides whether a net is protected on the finished net. A gate whose driver's diffusion only a higher metal joins is then taken as protected on every layer, and is held to Ant.e (20,000) instead of Ant.b (200). The sign-off command's help on closing (section ihp-sg13g2) gives a stricter copy of the kit's deck for these nets, and ``make antenna-strict`` now runs it on both levels' GDS.

The check
---------

``scripts/antenna_strict.py`` writes the stricter deck into its output folder from the kit's ``antenna.drc`` on every run, runs it with KLayout in batch at 2 threads and reads its report. The copy differs from the kit's deck in four lines:

===========================================  ==============================================================
Edit                                         Effect
===========================================  ==============================================================
Diode flag set to 0                          every net is held to Ant.b (metal, 200) and Ant.d (via, 20)
Diffusion added to each layer's nets         each layer's ratio sees the diffusion joined up to that layer
Layer ratio 0 with a joined diffusion        a diffusion over 0.16 um2 protects its layer and those above
Rule value folder                            the copy reads the rule values from the kit's folder
===========================================  ==============================================================

The script fails when an edit hits anything but exactly one line of the kit's deck, when KLayout ends with an error or runs past its time limit (360 minutes by default), when the report can't be read or lacks any of the deck's 31 rules, and on any marker. It prints the markers by rule with the deck's limit, the number of gates, the worst ratio and the number within 10% of the limit, lists the 40 worst gates, and writes every marker to ``LEVEL_markers.tsv``.

The sign-off command's help says that a ratio up to 220 against the limit of 200 may stand. The deck's own report gives no such margin: it states each limit as a maximum ("Max. ratio of cumulative Metal1 area to connected Gate area (without protection diode) = 200.0") and flags a ratio of 200 and over. The script therefore fails on every marker. The markers between 200 and 220 are counted in the table, so that any case made for them rests on the listed ratios.

Partition of the release run
----------------------------

The check was run on the partition's GDS of the release run (run record Release run), written at 17:29 by the release run started at commit 361787b (``/var/cache/pearlfish-rex/release/build/rex_tap/final.gds``, 53,134,872 bytes). The GDS was only read, and the output went to a folder of its own. The script was called directly rather than through ``make antenna-strict``, because make would have judged the stages of the release build folder, where the top was being laid out::

    python3 scripts/antenna_strict.py --gds /var/cache/pearlfish-rex/release/build/rex_tap/final.gds \
        --top rex_tap --out /var/cache/pearlfish-rex/antenna-work/rex_tap --threads 2

KLayout 0.30.8::

        23 s  Total no. of polygons in the design is 17067891
        24 s  Total area of the design is 2008148.8895999999 um^2.
       857 s  Creating base layer with all individual ratios and diode flag
      1147 s  Executing rule Ant.i
    run: KLayout ended after 19.4 minutes
    31 of the deck's 31 rules have no marker
    ANTENNA STRICT PASS rex_tap: no marker on any of the deck's 31 rules in 19.4 minutes

The run took 19 minutes 24 seconds and used about one core (18 minutes 52 seconds of user time), with 2.4 GB in use at its end by the deck's own log. An earlier run of the script, before its log file was renamed and its default time limit raised, gave the same result in 18 minutes 28 seconds. The kit's own deck was run on the same GDS for comparison, and found nothing either::

    klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc \
        -rd input=/var/cache/pearlfish-rex/release/build/rex_tap/final.gds -rd topcell=rex_tap \
        -rd report=/var/cache/pearlfish-rex/antenna-work/kit_rex_tap/rex_tap.lyrdb -rd threads=1

A pass gives no ratio. To see how close the partition comes to the limit, a scratch copy of the generated deck with ``ant_b_ratio = 100.0`` was run on the same GDS at 2 threads (18 minutes 36 seconds) and its report read by the script's parser. It flagged 463 gates, all of them on the metal rules:

==================  ===========  =======================  ======================
Rule                Limit        Gates (Ant.b at 100)     Worst ratio
==================  ===========  =======================  ======================
Ant.b_Metal1        200          0                        under 100
Ant.b_Metal2        200          32                       166.75
Ant.b_Metal3        200          208                      188.03
Ant.b_Metal4        200          463                      197.32
Ant.b_Metal5        200          463                      197.32
Ant.b_TopMetal1     200          463                      197.32
Ant.b_TopMetal2     200          463                      197.32
Every other rule    the kit's    0
==================  ===========  =======================  ======================

The worst net drives two gates, at (912.02, 1089.14) and (912.02, 1091.13) um, with a ratio of 197.32 from Metal4 up. The partition meets Ant.b with 1.3% to spare.

Top of the release run
----------------------

The top's GDS of the release run was written at 21:28 (``/var/cache/pearlfish-rex/release/build/rex_top/final.gds``, 111,757,068 bytes, with the four partitions' layouts in it) and checked from 21:32 in the same way::

    python3 scripts/antenna_strict.py --gds /var/cache/pearlfish-rex/release/build/rex_top/final.gds \
        --top rex_top --out /var/cache/pearlfish-rex/antenna-work/rex_top --threads 2

        46 s  Total no. of polygons in the design is 79056587
        48 s  Total area of the design is 10593483.264 um^2.
      2442 s  Creating base layer with all individual ratios and diode flag
      3083 s  Executing rule Ant.i
    run: KLayout ended after 51.9 minutes

    rule                 limit  markers  gates  worst ratio     within 10%
    Ant.b_Metal2           200        2      2       200.79              2
    Ant.b_Metal3           200        4      4       200.79              4
    Ant.b_Metal4           200       10     10       242.58              8
    Ant.b_Metal5           200       10     10       242.58              8
    Ant.b_TopMetal1        200       10     10       242.58              8
    Ant.b_TopMetal2        200       10     10       242.58              8
    25 of the deck's 31 rules have no marker

    ANTENNA STRICT FAIL rex_top: 46 markers on 10 gates in 51.9 minutes, listed in .../rex_top/rex_top_markers.tsv

The run took 51 minutes 55 seconds and about one core (50 minutes 58 seconds of user time), with 3.9 GB at most in use by the deck's own log. The ten gates are the two gates of each of five inputs. Each input was found in the top's database by the marker's place, and its net's driver read from the same database:

=================================================  ================================================================  ===========  ================
Input (cell)                                       Driver of the net                                                 Worst ratio  First flagged on
=================================================  ================================================================  ===========  ================
``hold20550/A`` (sg13g2_dlygate4sd3_1)             ``u_tap3/corr_data[15]``, partition pin                           242.58       Metal4
``hold20533/A`` (sg13g2_dlygate4sd3_1)             ``u_tap3/corr_data[18]``, partition pin                           205.43       Metal4
``u_tracking.curvature_x[17]`` scan input (SCD)    station register ``g_station[3].u_inbound_station.data_out[81]``  200.79       Metal2
``u_mask_store.u_bank1.u_macro`` at ``A_DIN[30]``  ``wire19749`` (sg13g2_buf_4)                                      200.57       Metal4
``hold20505/A`` (sg13g2_dlygate4sd3_1)             ``u_tap0/clu_data[24]``, partition pin                            200.24       Metal3
=================================================  ================================================================  ===========  ================

Three of the five are the nets that the check was written for. Each runs from a partition's output pin to a hold delay cell that the top's repair placed just north of the partition's edge, and it joins its driver only on a layer above the one first flagged. The abstract gives the top none of the partition's metal on these nets, so the top's own check found nothing on them (the antenna report of the top's last stage, ``6_4_pixel_antenna.rpt``, is empty), and the sign-off command's antenna check, which reads the same database, can't see them either. The other two nets lie in the top alone and are less than 0.5% over the limit. The mask SRAM's marker sits in the macro's layout at its ``A_DIN[30]`` pin (net ``net19744``), most likely that pin's input gate, which the SRAM's LEF does give (``ANTENNAGATEAREA 0.20085 LAYER Metal2``). Why the top's check passed these two was not looked into.

The worst ratio, 242.58, is beyond the 220 that the sign-off command's help would let stand, and the other four are between 200 and 220. No fix has been made. The same help advises an ``sg13g2_antennanp`` beside each input of a partition and beside each gate that a partition drives, placed before global routing.

The kit's deck was run on the top's GDS in the same way as on the partition, and found nothing. So the kit's deck passes all five nets, and the stricter deck gained them:

=========  =============  ========  =======================  ========  =============
Level      Deck           Markers   Worst ratio              Threads   Time
=========  =============  ========  =======================  ========  =============
rex_tap    Stricter deck  0         197.32 (Ant.b at 100)    2         19 min 24 s
rex_tap    Kit's deck     0         not given                1         20 min 20 s
rex_top    Stricter deck  46        242.58                   2         51 min 55 s
rex_top    Kit's deck     0         not given                1         50 min 26 s
=========  =============  ========  =======================  ========  =============

Diodes at the partitions' edges
-------------------------------

The top's clock stage now places an ``sg13g2_antennanp`` beside each partition input and beside each gate that a partition output drives (``flow/rex_top/partition_diodes.tcl``), before global routing, and the pixel hold stage calls the same step again for gates added since. Nets whose pins lie within a 40 um half perimeter get none: the smallest gate in the library (0.109 um2 on ``sg13g2_dlygate4sd3_1``) takes about 100 um of minimum-width Metal2 to reach Ant.b, and diodes crowded into the single row below a partition's south edge were legalized up to 53 um from their pins.

The step was tried in a clone of commit 17c257c with a build folder of its own, from the release run's test-tree database and partition views, at 4 threads: clock stage, global route, detailed route, the final stage on the routed database (no ECO rounds) and the GDS, then the stricter deck on that GDS::

    partition diodes: 603 added at partition inputs, 331 beside gates that partitions drive, 478 partition pins on nets spanning under 40.0 um left without
    displacement after legalizing (um)   <5: 305   5-10: 73   10-20: 556   20 or more: 0

    ANTENNA STRICT FAIL rex_top: 42 markers on 8 gates in 42.4 minutes

=================================================  ======================================  ===========  ===========================
Input (cell)                                       Driver of the net                       Worst ratio  Top's own check after route
=================================================  ======================================  ===========  ===========================
``_46191_/B`` (sg13g2_nand2_1)                     ``u_tracking.sum_x[4]`` register         243.91       flagged
``place17575/A`` (sg13g2_buf_1)                    ``place17576`` (sg13g2_buf_2), 940 um    229.31       flagged
``hold21199/A`` (sg13g2_dlygate4sd3_1)             ``u_tracking.offset[3].offset_y[1]``     200.81       passed
``hold20548/A`` (sg13g2_dlygate4sd3_1)             ``u_tracking.offset[3].offset_y[15]``    200.00       passed
=================================================  ======================================  ===========  ===========================

No net that crosses a partition's edge is flagged any more; the release run's three (up to 242.58) are gone. The two worst nets lie in the top alone and are the two that the top's ``check_antennas`` reported after detailed routing (``6_antenna.rpt``). In the full flow the ECO rounds repair such nets with up to three antenna rounds each, and the release run's final report listed none, but this trial stopped before them. The last two are top-only nets to hold cells, within 0.5% of the limit and under the 220 that the sign-off command's help lets stand, like the release run's two top-only nets.

At the clock stage the slack was unchanged by the diodes (setup +0.01 ns, hold +0.05 ns, as in the release run's clock stage). After global routing the trial read -0.06 ns setup and -0.02 ns hold, against -0.05 and +0.03 ns in the release run. The second release run, started in this session with the diodes at 8 threads, gave the trial's figures again at global route, so the change comes from the diodes and not from the thread count. In both, the global route stage's hold repair found 384 endpoints (the release run 399) and took them from -0.459 ns to -0.017 ns on one endpoint (``g_station[1].u_outbound_station.data_out[66]``), where the release run's ended at +0.028 ns. Its log line says 3 hold buffers were inserted, but the second release run's database holds 349 more ``hold`` cells after the stage than before it (the first release run 360), so the log's count is not the number of cells added. The ECO rounds repair hold again on extracted wires.

A routed top without diodes (the clock trunk trial's) went through the pixel hold stage with the new step: it added 917 diodes (604 at partition inputs, 313 beside gates), cleared the wires of 943 nets and routed them again in the same stage.

The stricter deck then ran on that top's GDS, after its third timing round and final stage, with the diodes that its pixel hold stage had placed (40.5 minutes)::

    ANTENNA STRICT FAIL rex_top: 10 markers on 2 gates in 40.5 minutes

The two gates are one input: the data input of ``u_offset_middle_station.data_out[88]`` (sg13g2_sdfrbpq_2), most likely on net ``ofs_x[8]``, which runs about 430 um from ``u_tracking.offset[0].offset_x[8]`` and lies in the top alone, at 200.93 from Metal3 up. No net across a partition's edge is flagged, and the ECO rounds' antenna repair took the trial's two worst top-only nets away on this build. The one net left is 0.5% over the limit and under the 220 that the sign-off command's help lets stand, but the check fails on it. That top has the clock trunk rather than the default tree, and its diodes came in the pixel hold stage rather than the clock stage. A top of the default flow built with the diodes from its clock stage is the second release run's, which had not reached its GDS when this was written.

Why the deck reads more than OpenROAD
-------------------------------------

The fourth release run's partition (its ``final.odb`` and ``final.gds``, equal to the earlier release runs') was read by both tools. A scratch copy of the stricter deck with Ant.b lowered to 100 (the script's edits and one more on ``drc_rules['Ant_b'].to_f``, run through the script at 2 threads, 9.8 minutes) flagged the same 463 gates as before, 2,092 markers. For each Metal4 marker the standard cells at the marker's place were found in the database, and ``check_antennas -verbose -net`` was run on the nets of their inputs (a scratch OpenROAD script, not committed). Where one input could be picked, the deck's ratio was OpenROAD's cumulative area ratio at Metal4 plus a constant for each cell and pin:

======================================  ======  ================  ==================================
Cell and input                          Gates   Deck - OpenROAD   Pin's Metal1 / LEF gate area
======================================  ======  ================  ==================================
``sg13g2_buf_1`` A                      64      0.72 to 0.73      0.13035 / 0.1807 = 0.721
``sg13g2_dlygate4sd3_1`` A              6       3.86 to 3.87      0.4221 / 0.1092 = 3.865
``sg13g2_o21ai_1`` A1, A2, B1           14      0.58 to 0.75      by pin
``sg13g2_buf_2``                        10      0.68 to 0.69
``sg13g2_nand2_1``                      8       0.52
======================================  ======  ================  ==================================

The constant is the area of the input pin's own Metal1 shapes over its gate area. The kit's LEF gives each input pin its ``ANTENNAGATEAREA`` and no ``ANTENNAPARTIALMETALAREA``, so OpenROAD's check starts each gate's sum at the first routed wire, while the deck reads the whole Metal1 polygon that joins the gate inside the cell. Adding the pins' Metal1 to the database as partial metal areas (``addPartialMetalAreaEntry`` on every input pin) changed none of OpenROAD's reported ratios, so the check can't be taught it that way.

Taking OpenROAD's verbose report of every net and adding each input's pin metal over its gate area gives the deck's ratio: the partition's five worst gates by the deck (197.32, 196.10, 188.03, 187.99 and 116.22 on ``place9945/A``) read the same to 0.01. Of the 413 Metal4 markers at Ant.b 100 with an input found at the marker, 241 match to 0.01 and 297 to 1.0; the others are cells with several inputs on different nets, where the marker's place does not say which input it is, or layers that the deck counts as protected by a diffusion that OpenROAD joins elsewhere in its sum.

``repair_antennas`` can't close the gap with its margin. On the partition's placed database after a fresh global route, ``repair_antennas sg13g2_antennanp -iterations 1`` found 173 antenna violations with ``-ratio_margin 0`` and the same 173 with ``-ratio_margin 50``, so the margin sets how far a repair goes, not which nets it finds. On the routed partition it found none at margins of 5 and 50, with or without an incremental global route opened first, while 155 gates were over half of their limit. That is why the second release run's trial with a margin of 20 added no diode.

Antenna margin in the ECO rounds
--------------------------------

``flow/antenna_margin.tcl`` reads OpenROAD's verbose report of every net after each ECO round's routing, adds each input's pin metal over its LEF gate area, and lists the gates at 99% of their layer's limit or over. The ECO rounds' antenna loop (``end_eco`` in ``flow/eco_procs.tcl``) now runs while OpenROAD finds a violation or this list is not empty, up to three rounds, and places an ``sg13g2_antennanp`` beside each listed gate that OpenROAD's own check passes (``repair_antennas`` takes those that it fails), then routes again. The partition's diodes and these share one placing procedure.

On the fourth release run's routed partition the list is empty (worst 197.32, under 198), so the partition's stages add nothing. On the fourth release run's routed top (``final.odb``, written by the flow of commit 31b66e0, which has no such list), the list reads::

    antenna margin: 224553 layer ratios read, 13 gates at or over 95% of their limit with their pins' Metal1
    antenna margin: hold21199/A                              ofs_y\[49\]                       203.40 of  200.00 on Metal3
    antenna margin: output17858/A                            u_tracking.residual_y\[10\]       198.97 of  200.00 on Metal3
    antenna margin: place17423/A                             g_station\[2\].u_inbound_station.data_out\[49\]  198.89 of  200.00 on Metal4
    antenna margin: _60980_/B1                               _26048_                           198.47 of  200.00 on Metal2
    antenna margin: place16574/A                             g_station\[0\].u_inbound_station.data_out\[61\]  198.25 of  200.00 on Metal3
    antenna margin: _42804_/A                                _09433_                           198.11 of  200.00 on Metal3

(the list read at 95% for this table; one more gate in it, ``place16915/A``, is at 96.7% of a diffusion-protected limit of 14,136). So on that top the deck should flag one gate, ``hold21199/A`` at 203.40, which OpenROAD reads at 199.53; the earlier trial with the diodes at the partitions' edges had flagged the same cell at 200.81.

The stricter deck on that top's GDS (``make antenna-strict`` in the fourth release run's clone, 7.6 minutes for the partition and 22.5 for the top at 2 threads) gave::

    ANTENNA STRICT PASS rex_tap: no marker on any of the deck's 31 rules in 7.6 minutes
    Ant.b_Metal3           200        2      2       203.39              2
    ...
    ANTENNA STRICT FAIL rex_top: 10 markers on 2 gates in 22.5 minutes, listed in build/antenna_strict/rex_top_markers.tsv

The two gates are the input of ``hold21199`` (``sg13g2_dlygate4sd3_1``) on net ``ofs_y[49]``, found in the database at the markers' place, at 203.39 against the list's 203.40.

The trial (``make top-antenna-margin-trial``, its commands run by hand at 4 threads from commit 113034b on the fourth release run's build, into a folder of its own) ran the ECO rounds' antenna loop alone on that top's last stage (``6_5_eco``)::

    antenna margin: 224553 layer ratios read, 6 gates at or over 99% of their limit with their pins' Metal1
    antenna margin: 6 diodes placed
    antenna margin: 224558 layer ratios read, 0 gates at or over 99% of their limit with their pins' Metal1

The detailed route of the changed nets ended with 0 violations, and OpenROAD's own check found 0 net violations. The final stage and the GDS followed, and the stricter deck passed the trial's top::

    ANTENNA STRICT PASS rex_top: no marker on any of the deck's 31 rules in 24.2 minutes

The trial was not timed by the sign-off command; six diodes on six nets change the load of their drivers by about their junction capacitance each. The fifth release run builds the loop into every ECO round of both levels (run record Release run).

Fifth release run
~~~~~~~~~~~~~~~~~

The fifth release run (run record Release run, section Fifth release run) built both levels from an empty folder with the loop in every ECO round (flow of commit 113034b). In the partition it placed no diode (every listed gate was one that OpenROAD's check failed too, and ``repair_antennas`` took it). In the top it placed 6 diodes in the first timing round and 1 in the third (``place16885/A``, 199.96 of 200 on Metal4 with its pin's Metal1), and none in the clock ECO or the second round. ``make antenna-strict`` in that clone then passed both levels::

    ANTENNA STRICT PASS rex_tap: no marker on any of the deck's 31 rules in 9.5 minutes
    ANTENNA STRICT PASS rex_top: no marker on any of the deck's 31 rules in 25.5 minutes

The top's sign-off run on the same build passed everything it judges but mutants and levels, and its record (setup +0.041 ns at slow, hold +0.031 ns at fast) was written from it.

SRAM pins
~~~~~~~~~

The tenth release run's partition failed the stricter deck at two gates inside the line buffer's SRAM ``u_linebuf.g_sram[0]`` (run record Release run, section Tenth release run)::

    Ant.b_Metal3           200        2      2       206.88              2
    ANTENNA STRICT FAIL rex_tap: 10 markers on 2 gates in 10.1 minutes, listed in build/antenna_strict/rex_tap_markers.tsv

The gates, at (332.26, 211.44) and (332.26, 213.04) um, lie 10 um inside the SRAM's north edge (the macro is mirrored, so its pins face north), under the pins ``B_MEN`` (332.30 to 332.56 um) and ``B_REN``, which share net ``net8935`` with ``rd_pending``'s D input. OpenROAD's verbose check of the run's ``final.odb`` reads ``B_MEN`` at 190.58 on Metal3 (cumulative area ratio, limit 200), and the margin check adds nothing to a macro's pin, since the kit's cell LEF gives it no gate area. The SRAM's LEF gives each input pin the antenna ratio of the metal inside the macro (``ANTENNAMAXAREACAR``, 15.97 at ``B_MEN`` and 20.75 at ``B_REN``, with ``ANTENNAPARTIALMETALAREA`` 3.02 um2 of Metal2 at ``B_MEN``), and the deck, which reads the SRAM's GDS with the routed net, counts that metal too: 190.58 + 15.97 = 206.55, against the deck's 206.88.

Commit effdbc4 adds each SRAM input's ``ANTENNAMAXAREACAR`` (the largest of its entries) to OpenROAD's ratio at that pin, in place of the pin-metal term of standard cells, and places the diode for a macro pin beside the pin instead of at the macro's origin. A scratch OpenROAD script read the tenth run's ``final.odb`` with both versions of the list::

    antenna margin: 257130 layer ratios read, 0 gates at or over 99% of their limit with their pins' Metal1
    antenna margin: 257130 layer ratios read, 1 gates at or over 99% of their limit with their pins' Metal1 or a macro's inner ratio
    antenna margin: u_linebuf.g_sram\[0\].u_sram.u_macro/B_MEN net8935                           206.55 of  200.00 on Metal3

so the revised list fails on the layout that the deck fails, where the old one passed, and it finds no other gate on that partition.

The commands of ``make tap-antenna-margin-trial`` (added by the same commit, the partition's twin of the top's trial), run by hand at 8 threads from commit effdbc4 on the tenth run's last timing round (``6_4_eco``) into a folder of its own, placed one diode, routed the changed net with 0 violations, and OpenROAD's check and the list then found nothing::

    antenna margin: 1 diodes placed
    antenna margin: 257109 layer ratios read, 0 gates at or over 99% of their limit with their pins' Metal1 or a macro's inner ratio

The final stage, the GDS and the stricter deck followed (standard-cell area 855,392 um2)::

    ANTENNA STRICT PASS rex_tap: no marker on any of the deck's 31 rules in 9.6 minutes

The legalizer had moved that diode from 3 um past the SRAM's edge to (236.64, 234.36) um, 96 um west of the pin: the rows of the SRAM's 10 um halo are cut, and the line buffer's fenced band starts where the halo ends and takes in only cells placed inside it (``flow/fence.tcl``). Commit 05eec4c puts a macro pin's diode 1 um past the halo instead; a scratch placement of the same diode on the same database then legalized it into the band at (332.64, 234.36) um, beside the pin. That placement was not routed or checked by the deck; the eleventh release run builds both levels with it (run record Release run, section Eleventh release run). The trial was not timed by the sign-off command.

Bad input
---------

``tests/cases/antenna_strict_bad.py`` writes a small layout with two gates of 0.13 by 0.5 um, each in a cell of its own, as in a kit cell, and each with 100 um of Metal1 (a ratio of 307.7). The first gate's wire meets no diffusion. The second gate's wire is joined on Metal2 to a diffusion of 1 um2, as a driver's would be. From the checkout, with ``W`` set to ``/var/cache/pearlfish-rex/antenna-work``::

    OUTPUT=$W/bad/antenna_bad.gds klayout -b -r tests/cases/antenna_strict_bad.py
    python3 scripts/antenna_strict.py --gds $W/bad/antenna_bad.gds --top antenna_bad --out $W/bad/strict --threads 1

    rule                 limit  markers  gates  worst ratio     within 10%
    Ant.b_Metal1           200        2      2       307.69              0
    ...
    Ant.b_TopMetal2        200        2      2       307.69              0
    24 of the deck's 31 rules have no marker
    ANTENNA STRICT FAIL antenna_bad: 14 markers on 2 gates in 0.1 minutes, listed in .../bad/strict/antenna_bad_markers.tsv

The kit's deck on the same layout passes the second gate and flags only the first, on the same seven rules:

=============================================  ===============  ==============
Gate                                           Kit's deck       Stricter deck
=============================================  ===============  ==============
No diffusion on the net                        7 markers        7 markers
Driver's diffusion joined on Metal2            none             7 markers
=============================================  ===============  ==============

The script's other failures were each shown once on the same layout:

==================================================  ==========================================================================================
Input                                               Last line
==================================================  ==========================================================================================
Kit's deck with its diode flag changed (0.2 um2)    ``ANTENNA STRICT FAIL antenna_bad: the kit's deck ... has changed, edits hit: diode flag 0 lines``
No kit (``PDK_ROOT`` pointing nowhere)              ``ANTENNA STRICT FAIL antenna_bad: no kit deck at /opt/nopdk/...``
No GDS                                              ``ANTENNA STRICT FAIL antenna_bad: no layout at .../missing.gds``
GDS cut off after 300 bytes                         ``ANTENNA STRICT FAIL antenna_bad: KLayout ended with code 1 after 0.1 minutes``
Wrong top cell (``rex_tap``)                        ``ANTENNA STRICT FAIL rex_tap: KLayout ended with code 1 after 0.1 minutes``
Time limit of 0.02 minutes                          ``ANTENNA STRICT FAIL antenna_bad: KLayout was stopped after 0.0 minutes``
Report of a failed run, read alone                  ``ANTENNA STRICT FAIL broken: the report lacks 31 of the deck's 31 rules, the first Ant.a``
==================================================  ==========================================================================================

Not run
-------

* ``make antenna-strict`` ran in the fourth release run's clone (above); ``make antenna-strict-bad`` runs the bad layout.
* The target is not part of ``make signoff`` or ``make ci``.
* ``make antenna-strict`` ran in the fifth release run's clone too, on a top built with the antenna margin in every ECO round (above), and passed both levels.
