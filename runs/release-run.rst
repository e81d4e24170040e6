Release run
===========

The release run is ``make signoff`` in a clean clone with an empty build folder, followed by ``signoff run --release`` on both levels. It has not finished. From an empty folder the flow takes longer than one working session on this machine, and a session's end stops every run, so it goes on from its content stamps (``scripts/stamp.py``) in the next session. This record says what ran where and what was not run.

Folder and commits
------------------

The clone is ``/var/cache/pearlfish-rex/release/checkout``, with ``build`` a link to ``/var/cache/pearlfish-rex/release/build``, which was empty at the start. Nothing was copied into it from another build folder.

* Started in the clone at commit 597169f with ``make signoff`` (``FLOW_THREADS`` 8). It stamped the partition's synthesis, floorplan, grid, placement, clock tree and global route (08:09 to 08:53), and the session's end stopped it in the partition's detailed route. Its synthesized partition netlist, placed partition and partition after the clock tree were compared with the default build folder's (run record README walk-through, partial, section Release run, started).
* Resumed at 09:28 the next day, after ``git pull`` moved the clone to commit 9ae1932, whose changes from 597169f are documents, run records, ``signoff/pending`` and the ``[[corner]]`` entries of both sign-off configurations; the clone was clean (``git status`` showed nothing). The build folder was where the first part left it. ``make FLOW_THREADS=8 build/rex_tap/final.gds build/rex_tap/rex_tap.lef`` took the stamped stages through global route as current and ran the rest of the partition: detailed route (46 minutes), the two timing rounds, the clock ECO, the third timing round, the final stage, the GDS and the three Liberty views with the abstract.

Partition
---------

The partition's stages ended at 12:06: detailed route 46 minutes (09:28 to 10:14), the first timing round 30, the second 36, the clock ECO 21, the third timing round 20, and the final stage, GDS and views 5, each with the sign-off command's extraction of the stage before. With the 44 minutes of the first part, the partition took about 3 hours 20 minutes at 8 threads.

The release partition equals the default build folder's, on which this pass was signed off: the final DEF is the same line for line once its comment and date lines are left out (113,999 components in each), the abstract and all three Liberty views are the same byte for byte, the mean register latency at slow is 2.3533 ns in both, and the standard-cell area is 837,362 um2 in both. The GDS files differ from byte 18 on, where the stream's date is written; they were not compared further.

The sky130 reference netlist was synthesized in the clone by ``make build/reference/synth.v`` beside the partition's stages (it ended at 11:46), since ``make signoff`` needs it; it is stamped like any stage.

Top and sign-off
----------------

At 12:48 the clone was moved by ``git pull`` to commit 3a51bb9, which adds the top's pixel hold stage (commits 09be4ab and 3a51bb9), the top clock trunk trial target and documents, and ``make FLOW_THREADS=8 signoff`` was started. It found every partition stage current and began with the top's synthesis, whose netlist equals the default build folder's (41,612 cells, the same text once the source attributes, which name the checkout's folder, are left out). The top's floorplan, grid, placement, test-control tree, clock tree and global route followed by 13:27, and its detailed route was running when this record was last written; the session's end stops it there, and a resume goes on from the stamps.

Before it, at 12:07, ``make -n signoff`` was typed in the clone to list the stages. Make runs a recipe line that holds ``$(MAKE)`` even under ``-n``, and the sign-off target's recipe is one such line, so it ran ``signoff run`` on the partition into ``build/signoff/rex_tap`` for 33 minutes and then tried the top, which had no layout yet; it was stopped at 12:47, with two of its DRC processes, which had outlived it. Nothing that it wrote is read by a stage; the sign-off target empties those folders when it runs.

The partition's release bars were then run in the clone on its finished partition: ``signoff run signoff/rex_tap.toml --release -D build=build --out build/signoff/rex_tap_release``. The clone's parent folder holds a link to the project's lock, so that the lock check compares the limits as in the default folder.

The partition's release bars::

    SIGNOFF FAIL rex_tap (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

Every other check passed, the lock, DRC with the kit's extra rules, LVS and the record among them, with the figures of the default folder's run (setup +0.1391 ns, hold +0.0307 ns, power 44.92 mW, 837,362 um2 of cells). Under the release bars an open item fails, so the mutants, which are open in a plain run, fail here; the partition is not signed off for release 1.0.


Started again on a new build machine
------------------------------------

Before the top's detailed route ended, the build machine was replaced, and with it every build folder: the release clone and its build folder, and the default build folder that holds the fourth pass's layouts. The records and figures of earlier runs stand as written, but none of their databases is left to read again. The release run was therefore started again from nothing: a new clone of commit 361787b with an empty build folder (``build`` a link to an empty cache folder), and ``make FLOW_THREADS=8 signoff`` at 14:19, with ``make build/rex_top/synth.v build/reference/synth.v`` beside it, so that both syntheses that do not wait for the partition run while it is laid out.

The partition's stages took 3 hours 14 minutes on the new machine: synthesis to global route by 14:41, detailed route (with its antenna round) by 15:32, the first timing round with its extraction by 16:10, the second by 16:43, the clock ECO by 17:05, the third timing round by 17:28, and the final stage, GDS, extraction and the three Liberty views with the abstract by 17:33. The results match the fourth pass's records: 113,999 components in the final DEF, 837,362 um2 of standard cells and 451,950 um2 of SRAMs (``final: standard-cell area`` in ``final.log``), and a mean register latency of 2.3533 ns at slow in the views. The top's synthesis and the sky130 reference netlist had been made beside it by 14:27, and the top's floorplan began at 17:33.

At 17:36 the clone was moved by ``git pull`` to commit e0265be, whose changes from 361787b are run records, documents, ``signoff/pending`` and the trunk trial scripts and targets, none of which a stage reads, and the partition's whole sign-off run was started beside the top's stages: ``signoff run signoff/rex_tap.toml -D build=build --out build/signoff/rex_tap_rebuilt -j 3``.

The partition's whole sign-off run ended at 19:01::

    SIGNOFF OPEN rex_tap (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Every figure equals the fourth pass's run on the kit's cell Liberty (run record Pixel hold and the kit's Liberty at sign-off): setup +0.139 ns at slow, hold +0.031 ns at fast, worst clock slew 107.5 ps, IR drop 0.23%, 44.92 mW, 837,362 um2 of cells, DRC with the kit's extra rules clean, LVS clean, gate simulation 24 of 24, coverage 98.67% of lines and 98.93% of branches, and mutants 25 of 30 (control logic 16 of 20). The partition's release bars were not run on this build; with the mutants open they would fail, as in the first release run.

When the session that started this run ended, the top was in its clock ECO (``6_2_clock``), after its detailed route (ended 18:51) and its first timing round (ended 19:35); the session's end stops it there, and a resume goes on from the stamps if the build folder is still there.

Finished in the next session
----------------------------

The build folder was still there in the next session. At 20:20 the clone was moved by ``git pull`` to commit 924e98a, whose changes from e0265be are run records, documents, the trunk trial scripts and their Makefile targets, none of which a stage reads, and ``make FLOW_THREADS=8 signoff`` went on from the stamps: every finished stage was kept, and the top's clock ECO (``6_2_clock``, ended 20:48), second timing round (``6_3_eco``, 21:11), pixel hold stage (``6_4_pixel``, 21:26), final stage and GDS (21:28) ran, then the sign-off runs of both levels and the project's scripts. From the empty folder, the layout of both levels took about 6 hours 25 minutes of running at 8 threads over two sessions (partition 3 h 14 min, top 3 h 11 min with its extractions), and the sign-off runs and scripts about 2 h 20 min more.

The sign-off runs of ``make signoff``::

    SIGNOFF OPEN rex_tap (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL rex_top (not signed off): 27 passed; failed: slack, record; open: mutants, levels; not applicable: frozen, rebuilt, faults
        fail setup/func/slow_1p08V_125C: -0.12841 ns (at least 0), u_tracking.offset[2].change_y[11]$_DFF_PN0_/Q to u_tracking.stat_saturated
        fail setup_slack_ns: -0.12841, recorded as 0.10581 (within 0.169)

The partition's run equals the earlier ones on this machine (29 pass, mutants 25 of 30 open). The top's differs from the fourth pass's. Its setup misses by 0.128 ns at slow, on a 7.5 ns path through the tracking loop, launched from a register behind the loop's clock gate and captured by ``u_tracking.stat_saturated`` (the tracking loop, where the third pass had missed by 0.118 ns on another path). The fourth pass's top passed with +0.106 ns, but its first ECO round had run before the removal of rebuffer strings was written, and its later stages were kept with ``make -o`` (run record Fourth pass). The release run's second timing round took out 46 rebuffer cells in 3 strings, read -0.33 ns, and repaired the two endpoints then failing; detailed routing after it left this path at -0.128 ns. The record check fails because the figures moved from the fourth pass's: setup slack, the endpoints under exceptions (28 against 20) and wire length (4.18 m against 4.34 m). Every other check passes: hold +0.031 ns at fast, worst clock slew 97.7 ps, IR drop 0.12%, 205.2 mW, LVS, DRC with the kit's main decks, gate simulation 24 of 24 and the bench.

The project's scripts in ``make signoff``:

==================  ==========================================================================
Script              Result
==================  ==========================================================================
scan-flush          passes, all 20 chains
four-state          passes
flat-timing         fails in func mode at slow (setup -0.128 ns, the same path as sign-off's); passes in shift mode at slow and in both modes at fast
current-density     passes on both levels
loop-bound          passes (63, 73 and 83 cycles at 3, 5 and 7 lags, against 96)
compare-netlists    passes: the sky130 reference and the IHP netlists give identical streams, beat for beat and cycle for cycle (4,608 records, worst latency 24 cycles on both)
utilization         fails on the top: scan chain 16 read as 0 flops; every other target met (partition regions 54.4% to 59.3%, macro spacing 3.25 um, channels 20.16 um)
==================  ==========================================================================

``make signoff`` ended at 23:47 with ``signoff: failed: rex_top flat-timing utilization``.

The utilization miss was the targets script's, not the layout's. It follows each scan chain from its ``scan_in`` port through at most four buffers to the first flop, and repair had strung five (the port's buffer and four ``wire`` buffers of a long net) ahead of chain 16's first flop, ``g_station[3].u_outbound_station.data_out[58]``; the scan flush passes that chain. The script now allows twelve (``scan_buffer_depth`` in ``flow/check_targets.tcl``), and run by hand on the release top's ``final.odb`` with that change it meets every target, chain 16 with 2,126 flops. The release clone keeps the old script, so its ``make signoff`` still reads this miss.

Release bars
------------

The partition's release bars ran beside the top's sign-off (``signoff run signoff/rex_tap.toml --release -D build=build --out build/signoff/rex_tap_release -j 3``, 22:27 to 23:09)::

    SIGNOFF FAIL rex_tap (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The top's release bars ran from 23:31, while ``make signoff`` was still comparing the netlists, which write only their own folder (``signoff run signoff/rex_top.toml --release -D build=build -D tap_report=build/signoff/rex_tap/report.json --out build/signoff/rex_top_release -j 6``)::

    SIGNOFF FAIL rex_top (not signed off): 27 passed; failed: mutants, slack, levels, record; not applicable: frozen, rebuilt, faults

It ended at 00:04. The record check fails there as in the plain run, since the clone's ``runs/signoff.csv`` still holds the fourth pass's figures; the top's figures were recorded again from this build afterwards, outside the clone (commit f41fd32), and the clone was not moved to that commit.

A third timing round, by hand
-----------------------------

The top's setup miss was then tried with one more timing round on the release top, outside the clone: ``flow/eco.tcl`` with ``ECO_FROM=final`` and ``ECO_TO=6_5_eco`` on a copy of the release top's ``final.odb``, with the sign-off run's own extraction of it (``build/signoff/rex_top/parasitics``), at 4 threads in a scratch folder. It read -0.128 ns, as sign-off did, sized one cell up (``RSZ-0051 Resized 1 instances``, the round's estimate +0.089 ns), and delayed each of three partition clock pins by one buffer, since the routed pins were 0.11 to 0.15 ns early for the top's mean; one buffer moves a pin by about 0.23 ns, so they are now that much late. It routed the change with no violation. The sign-off command then extracted it and checked slack (``signoff run signoff/rex_top.toml --only parasitics,slack -D stage=6_5_eco``)::

    figures: period_ns=8.47 setup_slack_ns=0.11695 hold_slack_ns=0.031037

Every mode and corner passes; the one failing line of that run is the pending row for the miss, under which nothing failed any more. Flat timing (``scripts/flat_timing.tcl``, as ``make flat-timing`` runs it) on the trial's netlist and the sign-off command's extraction of it, with the release partition's, passes all four runs::

    func slow:  worst setup slack 0.136 ns, worst hold slack 0.128 ns
    func fast:  worst setup slack 2.739 ns, worst hold slack 0.031 ns
    shift slow: worst setup slack 17.915 ns, worst hold slack 0.128 ns
    shift fast: worst setup slack 25.376 ns, worst hold slack 0.031 ns

The top's flow now ends with this round (``6_5_eco``, on the pixel hold stage and its extraction), so the next release run builds it; no make run has built it yet, and the GDS and the rest of sign-off (DRC, LVS, antenna, gate simulation and the other checks) were not run on the trial.

Hand-off targets from the clean clone
-------------------------------------

After the release bars, the README's hand-off targets were run in the same clone, as written there: ``make FLOW_THREADS=4 SIGNOFF_THREADS=4 handoff`` (00:04 to 00:20) built the 26 files of the delivery and ended with ``handoff: 26 files in build/handoff``, and ``make -k handoff-check`` then gave:

==================  ===========================================================================
Check               Result
==================  ===========================================================================
handoff-views       passes on both levels in both modes, and the sky130 reference SDC reads on its own and constrains every endpoint
handoff-timing      fails as on the fourth pass: every view and every netlist with its parasitics passes on its own at every corner, but the views read up to 0.407 ns kinder than their netlists (record input setup at slow), 11 to 15 comparisons a level and corner
==================  ===========================================================================

Neither level is signed off, so release 1.0 is not released. The clone was at commit 924e98a throughout this part (``git status`` clean), and every stage's stamp matches that commit's content.

Second release run
------------------

The second release run is ``make FLOW_THREADS=8 signoff`` in a clean clone of commit 452f0ea with an empty build folder (``/var/cache/pearlfish-rex/release-2``), moved to commit 339e211 before the top's first stage; it carries the antenna diodes at the partitions' edges, the third timing round (``6_5_eco``) and the bounding hand-off views. Its partition and its top up to the first timing round ran in one session (README of commit c261711, run record Strict antenna check for its global route).

In the next session ``make FLOW_THREADS=8 signoff`` went on from the stamps at 06:52. The figures below were read from the stage logs while they ran; those logs and the databases were lost with the build machine (below), so none of them can be read again, and none is in the README's table.

==================================  ===========  ====================================================================================
Stage                               Ended        Read from its log
==================================  ===========  ====================================================================================
``6_2_clock`` (clock ECO)           07:17        25 minutes
``6_3_eco`` (second timing round)   07:42
``6_4_pixel`` (pixel hold stage)    about 08:25  detailed route converged with 0 violations
``6_5_eco`` (third timing round)                 hold repair added 4 buffers; func setup +0.08 ns by the round's own read after repair, "No setup violations found"
``final`` and GDS                   about 08:50  standard-cell area 819,996 um2 (first release run 814,522 um2 after ``6_4_pixel``)
==================================  ===========  ====================================================================================

The final stage's own report, on its own extraction and not the sign-off command's, gave a worst slack of 1.60 ns for max and -0.15 ns for min analysis (the first release run's final report is not comparable, since the sign-off command's slack is the project's); the sign-off command's slack check on this top did not run, so the top's setup and hold after the third timing round are still unmeasured by sign-off.

The partition's release bars ran beside the top's last stages, from 06:53, at ``-j 6``::

    SIGNOFF FAIL rex_tap (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

with the first release run's figures (setup +0.1391 ns, hold +0.0307 ns, 44.923 mW, cell area 8.3736e5 um2, die 2.0081e6 um2). ``make signoff`` then ran the partition's whole sign-off run (gate simulation 24 of 24, IR drop and LVS had passed when last seen) and was about to start the top's when the build machine was restarted, at about 09:35, which stopped every run. No closing word of that session was written. The next session found a new machine with no build folders, so the second release run ended there: its top has no sign-off, no hand-off views and no strict antenna check.

A trial beside it, also lost: ``repair_antennas -ratio_margin 20`` in an incremental global route on a copy of the second release run's ``6_5_eco`` database (a scratch stage script, not committed) found 0 violations by OpenROAD's check and added 0 diodes, so a margin given to the repair on the routed top does not reach the nets that the stricter deck flags. Why OpenROAD's ratios on those nets fall below the deck's was not read, since the database was lost.

Third release run
-----------------

The third release run started at 11:23 on the replaced machine: a clean clone of commit c261711 at ``/var/cache/pearlfish-rex/release-3/checkout``, ``build`` a link to the empty ``/var/cache/pearlfish-rex/release-3/build``, and ``make FLOW_THREADS=8 build/rex_tap/final.gds build/rex_tap/rex_tap.lef`` with ``make build/rex_top/synth.v build/reference/synth.v`` beside it. Its stage inputs are those of the second release run's (commit 339e211 on), so its figures should equal them at the same thread count.

The partition's stages ended at 13:40, 2 hours 17 minutes after the start: detailed route by 12:17, the first timing round by 12:42, the second by 13:04, the clock ECO by 13:18, the third timing round by 13:36, and the final stage, GDS and views by 13:40. Both syntheses had ended beside it. The partition equals the first and second release runs' again: 113,999 components in the final DEF, ``final: standard-cell area 837362 um2, macro area 451950 um2``, and ``views: mean register latency at slow 2.3533430758846485 ns``.

At 14:12 ``make FLOW_THREADS=8 signoff`` was started in the clone for the top's stages, and beside it the partition's whole sign-off run and its release bars, each at ``-j 3`` into a folder of its own (``build/signoff/rex_tap_rebuilt`` and ``build/signoff/rex_tap_release``).

The partition's release bars ended at about 15:00::

    SIGNOFF FAIL rex_tap (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

with the first and second release runs' figures (setup +0.1391 ns, hold +0.030735 ns, 44.923 mW, cell area 8.3736e5 um2, die 2.0081e6 um2, 39,604 synthesized cells). The top's clock stage placed the partition-edge diodes as in the trial (603 at partition inputs, 331 beside gates that partitions drive), and its global route read setup -0.06 ns, total -0.07 ns, and hold -0.02 ns, the second release run's figures. When this was written the top was in its detailed route and the partition's plain sign-off run had passed every check it had reached, slack and the grid among them; the working session's stop ends both there.

Fourth release run
------------------

The third release run's build folder was gone at the start of the next session, on a new machine, so the fourth started from nothing at 16:03: a clean clone of commit dfb352d at ``/var/cache/pearlfish-rex/release-4/checkout``, ``build`` a link to the empty ``/var/cache/pearlfish-rex/release-4/build``, and ``make FLOW_THREADS=8 build/rex_tap/rex_tap.lef ...`` (the targets ``tap-views tap-gds``) with ``make top-synth`` and ``make reference-synth`` beside it. Its stage inputs are those of the second and third release runs (commit 339e211 on). When the partition was done, the clone was moved by ``git pull`` to commit 31b66e0, whose only change that make reads is the sign-off target, now a graph of steps (below), and ``make -j4 FLOW_THREADS=8 SIGNOFF_JOBS=4 signoff`` went on from the stamps, with the partition's release bars beside it at ``-j 3``.

This machine ran the flow about twice as fast as the earlier ones:

====================================  ===========  ==================================================
Step                                  Ended        Notes
====================================  ===========  ==================================================
Both syntheses, beside the partition  16:07
Partition, global route               16:12
Partition, detailed route             16:27
Partition, four ECO rounds            17:09        timing rounds, clock ECO, third timing round
Partition, final stage, GDS, views    17:12        1 h 08 min from the start
Top, global route                     17:30
Top, detailed route                   17:47
Top, ECO rounds to ``6_5_eco``        18:38        ``6_1_eco`` 18:00, ``6_2_clock`` 18:12, ``6_3_eco`` 18:21, ``6_4_pixel`` 18:31
Top, final stage and GDS              18:39        1 h 27 min after the partition
Partition's sign-off, release bars    17:43        beside the top's layout (17:12 to 17:43 and 17:14 to 17:40)
Top's sign-off                        19:07        mutants the longest check (28 minutes)
``make signoff``                      19:24        with the project's scripts
====================================  ===========  ==================================================

The partition equals the three earlier release runs': 113,999 components in the final DEF, ``views: mean register latency at slow 2.3533430758846485 ns``, and the same sign-off figures. Its plain run gave ``SIGNOFF OPEN rex_tap (not signed off): 29 passed; open: mutants`` and its release bars ``SIGNOFF FAIL rex_tap (not signed off): 29 passed; failed: mutants`` (setup +0.1391 ns, hold +0.030735 ns, 44.923 mW, 837,362 um2 of cells, 39,604 synthesized cells).

The top's final stage read ``final: standard-cell area 819646 um2`` (the second release run's log, read before it was lost, had 819,996 um2; no database of that run is left to compare). Its sign-off run::

    FAIL  slack        42 of 43 items passed, 173 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row rex_top:slack:setup/func/slow_1p08V_125C: remove the row
    OPEN  mutants      1 of 2 items passed, 1691 s
    OPEN  levels       0 of 1 items passed, 0 s
    FAIL  record       15 of 16 items passed, 0 s
            fail setup_slack_ns: 0.070334, recorded as -0.12841 (within 0.169)
    figures: ... cell_area_um2=8.1965e+05 wire_length_um=4.1978e+06 power_mw=205.24 period_ns=8.47 setup_slack_ns=0.070334 hold_slack_ns=0.013893 ...
    SIGNOFF FAIL rex_top (not signed off): 27 passed; failed: slack, record; open: mutants, levels

So the top meets setup at every mode and corner, +0.070 ns at slow in func mode, with the third timing round (``6_5_eco``) that the first release run lacked, and hold +0.014 ns at fast. Both failures are bookkeeping that the setup pass causes: the pending row for the old miss has nothing under it, and the record still held the first release run's -0.128 ns. The row was removed and the top's figures recorded from this build (``signoff run signoff/rex_top.toml --record --only slack,routing,exceptions,placement,power,constrained`` on it, commit 716adea). Among the 27 passing checks: clocks (worst clock slew 94.83 ps at typical), IR drop (0.114% on VDD), DRC with the kit's main decks (13 minutes), LVS, gate simulation 24 of 24, antenna and routing.

``make signoff`` ended with ``signoff: failed: rex_top``; every script passed:

===================  ===========================================================================================
Script               Result
===================  ===========================================================================================
flat-timing          passes all four runs: func at slow setup +0.095 ns, hold +0.128 ns; func at fast hold +0.014 ns; shift passes at both
current-density      passes on both levels
scan-flush           all 20 chains
four-state           passes
loop-bound           73 cycles at 25 lags (63 and 83 at 15 and 35) against 96
compare-netlists     the streams are identical, beat for beat and cycle for cycle
utilization          every target met (regions 54.4% to 59.3%, channels 20.16 um)
===================  ===========================================================================================

``make antenna-strict`` passed the partition and failed the top on one input, ``hold21199/A`` on net ``ofs_y[49]``, at 203.39 (run record Strict antenna check, sections Why the deck reads more than OpenROAD and Antenna margin in the ECO rounds).

Sign-off target as a graph
~~~~~~~~~~~~~~~~~~~~~~~~~~

From commit 31b66e0, ``make signoff`` is a set of steps, each a target that keeps its exit status in ``build/signoff_status/``: the partition's sign-off waits only for the partition's GDS and views, the top's for both levels' GDS and the partition's report, the scripts that read only the RTL (four-state, loop-bound) start at once, those that read the routed netlists when the layouts are done, and flat timing and current density after the top's sign-off. ``make -j4`` then overlaps them, and the target ends with the same verdict as before. Before the change, ``make signoff`` ran the partition's sign-off a second time after the top's layout; in this run, from the partition's end to ``make signoff``'s, 2 hours 12 minutes passed. The two steps that read only the RTL were first run on their own in the default build folder (``make -j2 signoff-step-four-state signoff-step-loop-bound``, 50 seconds, both statuses 0).

Release bars, hand-off and the other targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's release bars ran after ``make signoff``'s top run, in the same clone (``signoff run signoff/rex_top.toml --release -D build=build -D tap_report=build/signoff/rex_tap/report.json --out build/signoff/rex_top_release -j 4``, 19:13 to 19:43)::

    SIGNOFF FAIL rex_top (not signed off): 27 passed; failed: mutants, slack, levels, record

The slack and record failures are the plain run's two (the clone at commit 31b66e0 still holds the pending row for the old setup miss and the first release run's figures); mutants and levels fail here where the plain run has them open.

Then, in the same clone, ``make FLOW_THREADS=8 SIGNOFF_THREADS=8 handoff`` (19:27 to 19:35, ``handoff: 32 files in build/handoff``) and ``make -k handoff-check`` (to 19:40, exit 0). Every view check passed on both levels and modes, the reference SDC read on its own, and each Liberty view read pessimistic against its netlist with parasitics at every corner of both levels:

=========  =========================  =========================
Corner     Partition, least / most    Top, least / most
=========  =========================  =========================
slow       -0.057 / -0.326 ns         -0.034 / -0.290 ns
typ        -0.054 / -0.242 ns         -0.018 / -0.222 ns
fast       -0.027 / -0.184 ns         -0.008 / -0.166 ns
=========  =========================  =========================

(difference is the Liberty view's slack less the netlist's, over 16 comparisons in the partition and 14 in the top at each corner). The ``handoff-timing`` pending row was removed.

``make pictures routed-pictures`` drew both levels (the partition's routed pictures are the fourth pass's byte for byte; the top's are in doc/figures). The ``-bad`` targets were run one after another, each ending with its own line that it failed as it must: ``four-state-bad``, ``loop-bound-bad`` and ``check-targets-bad`` (beside the partition's layout), then ``scan-flush-bad``, ``flat-timing-bad``, ``current-density-bad``, ``compare-netlists-bad``, ``handoff-views-bad`` (both its cases), ``handoff-timing-bad`` (both its cases) and ``antenna-strict-bad``. ``pixel-hold-bad``, which runs the pixel hold stage with a hold target of 0.5 ns on every partition input, took 51 minutes beside the fifth release run (19:51 to 20:42) and ended ``pixel-hold-bad: the stage failed on a target of 0.5 ns, as it must``.

Fifth release run
-----------------

The fifth release run builds the antenna margin of the ECO rounds (commit 113034b) from an empty folder: a clean clone of commit 113034b at ``/var/cache/pearlfish-rex/release-5/checkout``, ``build`` a link to the empty ``/var/cache/pearlfish-rex/release-5/build``, and ``make -j4 FLOW_THREADS=8 SIGNOFF_JOBS=4 signoff`` from 19:07, beside the fourth release run's last targets. At 19:20 the clone was moved by ``git pull`` to commit 23623dd, whose changes are the run record, the record of the top's figures and the pending list, none of which a stage reads.

The partition was laid out by 20:16 and its final DEF is byte for byte the fourth release run's. Its ECO rounds read the antenna margin in every round; the only gates listed were ones that OpenROAD's own check failed too, which ``repair_antennas`` took, so the margin placed no diode (``antenna margin: 0 diodes placed``), as expected from the partition's worst ratio of 197.32.

The partition's plain sign-off run gave ``SIGNOFF OPEN rex_tap (not signed off): 29 passed; open: mutants`` and its release bars (``-j 3``, beside the top's stages) ``SIGNOFF FAIL rex_tap (not signed off): 29 passed; failed: mutants``, with the same figures as every earlier release run (setup +0.1391 ns, hold +0.030735 ns, 44.923 mW).

The top's stages: global route by 20:34, detailed route by 20:49, the first timing round by 21:04 (its antenna loop listed 12 gates, of which OpenROAD's own check failed six; the margin placed 6 diodes beside the other six, and after routing again the list was empty), the clock ECO by 21:18 (2 gates listed, both failed by OpenROAD too; no diode), and the second timing round by 21:30 (none listed; the round's own read after repair setup -0.15 ns, hold +0.03 ns). The working session stopped there, during the top's pixel hold stage, and ended every run.

Resumed run
~~~~~~~~~~~

The build folder was still there at the next session. At 21:47 the clone was moved by ``git pull`` to commit 9eebe1a (run records, README and integration guide since 23623dd; no stage input) and ``make -j4 FLOW_THREADS=8 SIGNOFF_JOBS=4 signoff`` was started again. The content stamps kept every finished stage, the second timing round's extraction included, and the run went on from the pixel hold stage (``stamp: redo $(BUILD)/rex_top/6_4_pixel.odb (no stamp)``). The partition's sign-off ran again, since the pending list that it reads had changed, and the two scripts that the stop had cut short, four-state and loop-bound, ran again from the start.

The pixel hold stage (to 22:01) changed 24 pixel port buffers and inserted no delay cell ahead of other partition inputs (``every partition input at 0.15 ns of hold slack or more at fast``). The third timing round (to 22:10) listed one gate at or over 99% of its limit with its pin's Metal1, ``place16885/A`` at 199.96 of 200 on Metal4, which OpenROAD's own check passes, and placed a diode beside it (``antenna margin: 1 diodes placed``); after routing again no gate was listed. The final stage (standard-cell area 820,149 um2) and the GDS were done by 22:11, and the top's sign-off run took 22:15 to 22:44 (DRC 13 minutes inside it). ``make signoff`` ended at 22:52 with exit status 2::

    signoff: SIGNOFF OPEN rex_tap (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
    signoff: SIGNOFF FAIL rex_top (not signed off): 28 passed; failed: record; open: mutants, levels; not applicable: frozen, rebuilt, faults
    signoff: failed: rex_top

Every project script passed (status 0 in ``build/signoff_status/``): utilization, scan-flush, compare-netlists, four-state, loop-bound, current-density and flat timing (func at slow: setup +0.041 ns, hold +0.126 ns; func at fast: hold +0.031 ns; shift passes at both). Counting the stop, the run took 2 hours 29 minutes before it (19:06 to about 21:35) and 1 hour 5 minutes after it.

The top's sign-off run. Setup +0.041232 ns at slow, hold +0.031301 ns at fast, every mode and corner; worst clock slew 94.86 ps at typical; IR drop 0.114% (VDD) and 0.094% (VSS); DRC with the kit's main decks, LVS, gate simulation (24 of 24), antenna, routing and the rest pass. The record failed on one figure::

    FAIL  record       15 of 16 items passed, 0 s
            fail excepted_endpoints: 20, recorded as 28 (within 0.02)

Cause: the figures in ``runs/signoff.csv`` were the fourth release run's, and the antenna margin's diodes and the rounds that followed them changed the layout, so the count of endpoints whose worst path an exception changes went from 28 to 20, and setup from +0.070 to +0.041 ns (within the check's 2% of the period). The top's figures were recorded from this build with ``signoff run signoff/rex_top.toml --record --only slack,routing,exceptions,placement,power,constrained -D build=build -D tap_report=build/signoff/rex_tap/report.json --out build/signoff/rex_top_record -j 4`` (``12 figures were written to runs/signoff.csv``) and committed as commit 389eb43, and the clone was moved to that commit before its release bars.

Release bars, hand-off and the strict antenna check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's release bars (``signoff run signoff/rex_top.toml --release -D build=build -D tap_report=build/signoff/rex_tap/report.json --out build/signoff/rex_top_release -j 5``, 23:00 to 23:26)::

    SIGNOFF FAIL rex_top (not signed off): 29 passed; failed: mutants, levels; not applicable: frozen, rebuilt, faults

with the same figures as the plain run. The partition's release bars (before the stop, ``-j 3``) gave ``SIGNOFF FAIL rex_tap (not signed off): 29 passed; failed: mutants``. So under the release bars both levels fail on what the pending list holds open and nothing else: the mutant bars of both levels, and the top's levels check, which follows the partition.

``make antenna-strict`` (22:53 to 23:28): ``ANTENNA STRICT PASS rex_tap: no marker on any of the deck's 31 rules in 9.5 minutes`` and ``ANTENNA STRICT PASS rex_top: no marker on any of the deck's 31 rules in 25.5 minutes``. The antenna margin of the ECO rounds, built into every round of this run, closes the miss of the fourth release run, and the ``antenna-strict`` pending row was removed.

``make FLOW_THREADS=8 SIGNOFF_THREADS=8 handoff`` (23:00 to 23:09, ``handoff: 32 files in build/handoff``) and ``make -k handoff-check`` (to 23:14, exit 0): every view check passed on both levels and modes, the reference SDC read on its own, and each Liberty view read pessimistic against its netlist with parasitics at every corner of both levels:

=========  =========================  =========================
Corner     Partition, least / most    Top, least / most
=========  =========================  =========================
slow       -0.056 / -0.325 ns         -0.032 / -0.293 ns
typ        -0.053 / -0.242 ns         -0.017 / -0.223 ns
fast       -0.027 / -0.185 ns         -0.007 / -0.167 ns
=========  =========================  =========================

(difference is the Liberty view's slack less the netlist's, over 16 comparisons in the partition and 14 in the top at each corner).

``make pictures routed-pictures`` drew both levels (the partition's pictures byte for byte the fourth release run's; the top's routed pictures are in doc/figures), and the trial targets, the stage targets, ``check-targets`` and ``cases`` then ran in the same clone, each with exit status 0 (run record README walk-through, section Release runs). The ``-bad`` targets were not run again in this clone; they ran in the fourth release run's.

Sixth release run, a repeat
---------------------------

To show what ``make signoff`` gives from a clean checkout once the top's figures were recorded, a clean clone of commit 06cf1ca (stage inputs those of commit 113034b) was built from an empty folder with ``make -j4 FLOW_THREADS=8 SIGNOFF_JOBS=4 signoff`` from 23:44, at ``/var/cache/pearlfish-rex/release-6``.

The partition was laid out by 00:58, its final DEF byte for byte the fifth release run's, and its sign-off gave ``SIGNOFF OPEN rex_tap (not signed off): 29 passed; open: mutants``.

The top did not repeat. Its logs match the fifth release run's line for line through synthesis, placement, the clock tree and the global route's timing repair, and part at the global route's antenna repair (``repair_antennas -iterations 5 -ratio_margin 20``), which found 131 violations where the fifth release run's found 132 and then inserted 31 diodes against 32. From there the layouts differ: the first timing round's antenna margin placed 4 diodes (6 in the fifth), and the final top has 169,955 components and 819,893 um2 of standard cells (169,994 and 820,149 um2). Both runs used 8 threads; the cause was not found. The partition, whose global route has the same antenna step, repeated exactly.

The top's sign-off run (to 03:19) gave::

    SIGNOFF OPEN rex_top (not signed off): 29 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults

with setup +0.053334 ns at slow and hold +0.030234 ns, and its record check passed against the fifth release run's figures (within 2%). Utilization, scan-flush, compare-netlists, four-state, loop-bound and current-density ended with status 0; flat timing was still running when this record was written, before the working session's landing, so ``make signoff``'s own end and flat timing's verdict in this run are not recorded. From a clean checkout the sign-off target therefore ends with both levels open on the pending list's misses alone. The sixth run's top is not the release's layout, and nothing else was run on it.

Seventh release run, the repaired RTL
-------------------------------------

Both levels were laid out again from the RTL of commit 884ca20, which repairs six faults of release 1.0 (run record RTL repairs after release 1.0). A clean clone of commit 884ca20 at ``/var/cache/pearlfish-rex/release-7/checkout``, with ``build`` a link to an empty folder, ran ``make -j4 FLOW_THREADS=8 SIGNOFF_THREADS=8 build/rex_top/final.gds build/reference/synth.v`` from 01:22. Later commits pulled into the clone change only the bench stimulus, the run records, the documents, ``signoff/pending`` and ``runs/signoff.csv``, none of which a stage reads. The clone's parent folder holds a link to the project's lock, so that the lock check compares the limits.

Partition
~~~~~~~~~

The partition's stages ran from 01:22 to 02:47 at 8 threads: detailed route by 01:49, the first timing round by 02:10, the second by 02:25, the clock ECO by 02:36, the third timing round by 02:45, and the final stage, GDS and views by 02:47. Synthesis gave 41,205 cells (39,604 on the RTL of release 1.0, 4.0% more). The final DEF has 114,529 components (113,999), the standard-cell area is 860,938 um2 (837,362), and the mean register latency at slow in the views is 2.3685 ns (2.3533). Because the synthesized cells moved by more than 2%, the partition's figures were recorded from this build before its sign-off (``signoff run signoff/rex_tap.toml --record --only bench,size,slack,routing,exceptions,placement,power,constrained``, 6 minutes, commit 44fa72c): setup +0.084 ns at slow, hold +0.033 ns at fast, 45.19 mW.

The utilization target check on the routed partition (``flow/check_targets.tcl``, as ``make utilization`` runs it) misses one target: the upper east region is at 64.5%, above the 60% limit (release 1.0: 59.3%). The band is at 56.5%, the lower east region at 56.5% and the main region at 56.0%. The region is a box that the target check measures and the placer fills freely. The standard-cell area grew by 2.8% in all, and where the growth went was not analysed. No layout was run to bring the region under its limit, and the miss is listed in ``signoff/pending``.

The partition's sign-off ran from 02:58 to 03:29 (``make SIGNOFF_JOBS=4 signoff-rex_tap`` in the clone, beside the top's stages)::

    SIGNOFF OPEN rex_tap (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Every check but the mutants passes: the lock, DRC with the kit's extra rules, LVS, gate simulation 24 of 24, coverage 98.72% of lines and 98.98% of branches, IR drop 0.26%, worst clock slew 107.5 ps, and the record. The mutants are 25 of 30 with the same five survivors as release 1.0, and 16 of 20 in control logic. ``python3 scripts/antenna_strict.py`` on the partition's GDS gave ``ANTENNA STRICT PASS rex_tap: no marker on any of the deck's 31 rules in 9.4 minutes``.

Top and the scripts
~~~~~~~~~~~~~~~~~~~

The top's stages ran from 02:47 to 04:30 at 8 threads: global route by 03:04 (its antenna repair inserted 34, 3 and 2 diodes), detailed route by 03:20, the first timing round by 03:41, the clock ECO by 03:52, the second timing round by 04:04, the pixel hold stage by 04:16, the third timing round by 04:26, and the final stage and GDS by 04:30. The first timing round's antenna margin placed no diode (``antenna margin: 0 diodes placed``). The final DEF has 170,424 components, and the standard-cell area is 840,227 um2 (release 1.0: 820,149). Synthesis gave 41,962 cells (41,612). The clock stage delayed the register tree at its root by 0.35 ns, to a mean register latency of 4.34 ns, and ``aclk`` by 9 cells to 4.36 ns.

The top's figures moved beyond the record's 2% (among them the synthesized cells and the endpoints under exceptions, 32 against 20), so the top's sign-off was run with ``--record`` (``signoff run signoff/rex_top.toml --record -D build=build -D tap_report=build/signoff/rex_tap/report.json --out build/signoff/rex_top -j 8``, 04:30 to 04:58), which writes its figures to ``runs/signoff.csv`` and compares none (commit 13b6310)::

    SIGNOFF OPEN rex_top (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults, record

Setup is +0.118 ns at slow and hold +0.031 ns at fast, at every mode and corner. Among the passing checks: clocks (worst clock slew 81.2 ps), IR drop 0.094%, 206.6 mW, DRC with the kit's main decks, LVS, gate simulation 24 of 24, coverage 99.16% of lines and 98.99% of branches, and the bench. The mutants are 23 of 30 with the same seven survivors as release 1.0, and 15 of 20 in control logic. The mean register arrivals are 4.72 ns for ``clk`` and 4.46 ns for ``aclk`` at slow (2.00 and 1.90 ns at fast). The top's release bars were not run.

The project's scripts, each run as its ``make signoff`` step in the clone:

==================  ==========================================================================
Script              Result
==================  ==========================================================================
four-state          passes
loop-bound          passes (63, 73 and 83 cycles at 3, 5 and 7 lags, against 96)
scan-flush          passes, all 20 chains
compare-netlists    passes: identical streams, beat for beat and cycle for cycle (4,608 records)
utilization         fails on the partition: the upper east region at 64.5% (limit 60%)
current-density     passes on both levels (worst Metal1 items at 75.4% and 72.6% of the limit)
flat-timing         passes all four: func at slow setup +0.111 ns, func at fast hold +0.031 ns
==================  ==========================================================================

``python3 scripts/antenna_strict.py`` on the top's GDS gave ``ANTENNA STRICT PASS rex_top: no marker on any of the deck's 31 rules in 27.4 minutes``. ``make handoff``, ``make -k handoff-check`` and the pictures were not run on this build.
