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

==================================  ========  ===================================  ========  =============
Deck on the partition               Markers   Worst ratio                          Threads   Time
==================================  ========  ===================================  ========  =============
Stricter deck                       0         197.32 (scratch copy at 100)         2         19 min 24 s
Kit's deck                          0         not given                            1         20 min 20 s
==================================  ========  ===================================  ========  =============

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

* The top has not been checked yet. Its GDS was written in the release build folder at 21:28, after the partition's first run, and its check was started at 21:32 with the same command (``--gds .../rex_top/final.gds --top rex_top``). The top's GDS holds the partitions' layouts, so it is the run that judges the nets across the partitions' edges, which are the reason for the check. The sign-off command's help expects it to take over half an hour, and it will need more memory than the partition's 2.4 GB.
* ``make antenna-strict`` itself was not run. Its commands were listed with ``make -n`` in a scratch build folder.
* The target is not part of ``make signoff`` or ``make ci``.
