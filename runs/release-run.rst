Release run
===========

The release run is ``make signoff`` in a clean clone with an empty build folder, followed by ``signoff run --release`` on both levels. It has not finished. From an empty folder the flow takes longer than one working session on this machine, and a session's end stops every run, so it goes on from its content stamps (``scripts/stamp.py``) in the next session. This record says what ran where and what was not run.

Folder and commits
------------------

The clone is ``/var/cache/pearlfish-rex/release/checkout``, with ``build`` a link to ``/var/cache/pearlfish-rex/release/build``, which was empty at the start. Nothing was copied into it from another build folder.

* Started in the clone at commit 597169f with ``make signoff`` (``FLOW_THREADS`` 8). It stamped the partition's synthesis, floorplan, grid, placement, clock tree and global route (08:09 to 08:53), and the session's end stopped it in the partition's detailed route. Its synthesized partition netlist, placed partition and partition after the clock tree were compared with the default build folder's (run record README walk-through, partial, section Release run, started).
* Resumed at 09:28 the next day, after ``git pull`` moved the clone to commit 9ae1932, whose changes from 597169f are documents, run records, ``signoff/pending`` and the ``[[corner]]`` entries of both sign-off configurations; the clone was clean (``git status`` showed nothing). The build folder was where the first part left it. ``make FLOW_THREADS=8 build/rex_tap/final.gds build/rex_tap/rex_tap.lef`` took the stamped stages through global route as current and ran the rest of the partition: detailed route (46 minutes), the two timing rounds, the clock ECO, the third timing round, the final stage, the GDS and the three Liberty views with the abstract.
