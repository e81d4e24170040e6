README walk-through, partial
============================

The README's targets were tried as a new user would: a clone of commit 597169f with an empty build folder, nothing beside the checkout but the installed tools and kits. Only the targets that finish in minutes were run; the layout, sign-off and hand-off targets were not, since ``make signoff`` from an empty folder takes longer than a working session on this machine. For each target, its exit status, its time and the last lines of its log:

* ``make cases``: exit 0, 35 s. ``all cases: 666631 core cycles``; ``git status`` afterwards shows no change, so the committed cases are what the model generates.
* ``make check-targets-bad``: exit 0, under 1 s. ``targets: 5 missed in the settings``, then ``check-targets-bad: the targets script failed on the bad settings, as it must``.
* ``make four-state``: exit 0, 4 s. ``681 cycles checked after the release, 0 with rec_valid high``, ``FOUR STATE PASS``.
* ``make loop-bound``: exit 0, 123 s. 63, 73 and 83 cycles at 15, 25 and 35 lags against 96, ``LOOP BOUND PASS``.

Not tried from a clean clone: every layout target (``tap-*``, ``top-*``), ``reference-synth``, ``handoff``, ``handoff-check``, ``signoff``, ``scan-flush``, ``flat-timing``, ``current-density``, ``compare-netlists``, ``utilization`` and ``check-targets``, and their ``-bad`` targets, which need the routed levels. ``make ci`` runs in CI through ``.ci/run`` on every landing.

Release run, started
--------------------

``make signoff`` was started from a clone of commit 597169f with an empty build folder (``build`` a link to an empty cache folder), with the default thread counts. It cannot finish within the working session in which it started, and it is stopped with it. When this record was written it had reached the partition's global route. Its synthesized partition netlist equals the default build folder's but for the source-path attributes, which name the checkout's folder; its placed partition (``4_place.odb``, 39,681 instances) and its partition after the clock tree (``5_cts.odb``, 42,989 instances) have the same instances with the same masters, locations and orientations as the default build folder's, so the flow repeats exactly at a fixed thread count up to there. Its layout can part from the default build folder's at the first ECO round, which now takes out any strings of rebuffer cells that it finds, where the default build folder's first two rounds did not.
