README walk-through
===================

The README's targets were tried as a new user would: a clone of commit 597169f with an empty build folder, nothing beside the checkout but the installed tools and kits. Only the targets that finish in minutes were run; the layout, sign-off and hand-off targets were not, since ``make signoff`` from an empty folder takes longer than a working session on this machine. For each target, its exit status, its time and the last lines of its log:

* ``make cases``: exit 0, 35 s. ``all cases: 666631 core cycles``; ``git status`` afterwards shows no change, so the committed cases are what the model generates.
* ``make check-targets-bad``: exit 0, under 1 s. ``targets: 5 missed in the settings``, then ``check-targets-bad: the targets script failed on the bad settings, as it must``.
* ``make four-state``: exit 0, 4 s. ``681 cycles checked after the release, 0 with rec_valid high``, ``FOUR STATE PASS``.
* ``make loop-bound``: exit 0, 123 s. 63, 73 and 83 cycles at 15, 25 and 35 lags against 96, ``LOOP BOUND PASS``.

Not tried from a clean clone: every layout target (``tap-*``, ``top-*``), ``reference-synth``, ``handoff``, ``handoff-check``, ``signoff``, ``scan-flush``, ``flat-timing``, ``current-density``, ``compare-netlists``, ``utilization`` and ``check-targets``, and their ``-bad`` targets, which need the routed levels. ``make ci`` runs in CI through ``.ci/run`` on every landing.

Release run, started
--------------------

``make signoff`` was started from a clone of commit 597169f with an empty build folder (``build`` a link to an empty cache folder), with the default thread counts. It cannot finish within the working session in which it started, and it is stopped with it. When this record was written it had reached the partition's global route. Its synthesized partition netlist equals the default build folder's but for the source-path attributes, which name the checkout's folder; its placed partition (``4_place.odb``, 39,681 instances) and its partition after the clock tree (``5_cts.odb``, 42,989 instances) have the same instances with the same masters, locations and orientations as the default build folder's, so the flow repeats exactly at a fixed thread count up to there. Its layout can part from the default build folder's at the first ECO round, which now takes out any strings of rebuffer cells that it finds, where the default build folder's first two rounds did not.

Release runs
------------

The fourth and fifth release runs (run record Release run) ran the rest of the README's targets as written in their clean clones, with nothing beside the checkout but the installed tools and kits and ``build`` a link to an empty cache folder. The fourth (clone of commit dfb352d, moved to 31b66e0) ran ``make -j4 signoff``, ``make handoff``, ``make -k handoff-check``, ``make antenna-strict``, ``make pictures routed-pictures`` and every ``-bad`` target (``four-state-bad``, ``loop-bound-bad``, ``check-targets-bad``, ``scan-flush-bad``, ``flat-timing-bad``, ``current-density-bad``, ``compare-netlists-bad``, ``handoff-views-bad``, ``handoff-timing-bad``, ``antenna-strict-bad`` and ``pixel-hold-bad``), each ``-bad`` target failing its check as it must.

The fifth (clone of commit 113034b, moved to 389eb43) ran ``make -j4 FLOW_THREADS=8 SIGNOFF_JOBS=4 signoff``, ``make handoff``, ``make -k handoff-check`` and ``make antenna-strict`` (see that record), and then the targets below, one after another at ``FLOW_THREADS=8`` and ``SIGNOFF_THREADS=8``, the thread counts of its build, so that the content stamps matched. Times are from this machine.

==================================  ======  ===========  ======================================================================================================================================
Target                              Status  Time         Last lines
==================================  ======  ===========  ======================================================================================================================================
``pictures``, ``routed-pictures``   0       14 s         six pictures in ``build/rex_tap/`` and ``build/rex_top/``
``top-clock-trunk-trial``           0       9 min 48 s   ``clock trunk: mean register latency 3.896 ns``; after the global route's repair ``worst slack max 0.00`` and ``worst slack min 0.05``
``top-trunk-trial``                 0       10 s         latest partition pin 1.398 to 0.771 ns for spacings of 200 to 800 um
``top-trunk-alone-trial``           0       15 s         latest partition pin 0.933 ns (slow) and 0.423 ns (fast) at 600 um
``top-trunk-route-trial``           0       7 min 46 s   latest partition pin 1.223 ns (slow) and 0.595 ns (fast) at 600 um
``top-trunk-grt-trial``             0       1 min 44 s   latest partition pin 1.272 ns at 600 um
``top-antenna-margin-trial``        0       28 min 7 s   no gate listed, since every round had placed its diodes, then ``ANTENNA STRICT PASS rex_top`` (22.9 minutes)
stage targets, ``reference-synth``  0       under 1 min  ``Nothing to be done`` for each of the 29 targets, since the build had them
``check-targets``                   0       under 1 min  ``targets: all met``
``cases``                           0       under 1 min  ``all cases: 666631 core cycles``; ``git status`` afterwards shows no change
==================================  ======  ===========  ======================================================================================================================================

The clock trunk trial repeats the figures of its run record (clock stage, partition pins 1.488 to 1.558 ns). Each trunk trial's figures depend on the routed top that it is laid on, so they differ from the run records of the trunk trials, which used earlier tops. ``make ci`` was not run in either clone; it runs through ``.ci/run`` on every landing, and passed in a clean clone with no ``HOME`` at commit a8d6d1c (37 minutes at 3 threads).

