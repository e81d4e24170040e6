Stages redone by content
========================

Make compares file dates only. When a checkout is laid anew over a kept build folder, every script, constraint and RTL file is newer than the saved databases, so make redid every finished stage. The third pass had to be steered past that with ``make -o``.

Every stage rule of both levels now runs its command through ``redo_if_changed`` in the Makefile, which calls ``scripts/stamp.py``. Before the command runs, the stamp beside the result (``3_pdn.odb.stamp``) is compared with the hashes of the rule's prerequisites and of its recipe, with the build folder, the checkout folder and the thread counts left out of the recipe. An upstream result enters by the run identity in its own stamp, which is drawn anew each time its stage runs. No database is read on the way, and a stage that was redone makes every later stage run again. When the stamp matches, the command is skipped and the dates of the result and of the rule's other outputs are refreshed (the final stage's DEF, netlist and SPEF, and the three Liberty views beside the abstract). Otherwise the old stamps are removed, the command runs, and the new stamps are written only after it has succeeded. The new inputs wait under ``.stamps-pending/`` in the build folder meanwhile, because the sign-off command empties its output folder, where the parasitics rules' results lie. Each stamp also holds its result's hash. It is read only when the result's size or date differs from the stamp, so a touched or copied result keeps its stamp and a result written outside make does not.

Run
---

The run used a fresh copy of the checkout at commit e242e84 and an empty build folder, both in a scratch folder written ``$SCRATCH`` below, with the partition's stages through global placement. The machine's load average was about 16 from other runs, so the times are long. The commands and their ``stamp:`` lines were::

    git archive --prefix=checkout/ HEAD | tar -x -C $SCRATCH
    cd $SCRATCH/checkout
    make BUILD=$SCRATCH/build FLOW_THREADS=3 tap-global-place
    stamp: redo $(BUILD)/rex_tap/synth.v (no stamp)
    stamp: stamped $(BUILD)/rex_tap/synth.v
    stamp: redo $(BUILD)/rex_tap/2_floorplan.odb (no stamp)
    stamp: stamped $(BUILD)/rex_tap/2_floorplan.odb
    stamp: redo $(BUILD)/rex_tap/3_pdn.odb (no stamp)
    stamp: stamped $(BUILD)/rex_tap/3_pdn.odb
    stamp: redo $(BUILD)/rex_tap/4_1_global_place.odb (no stamp)
    stamp: stamped $(BUILD)/rex_tap/4_1_global_place.odb
    stamp: redo $(BUILD)/rex_tap/4_1_modes.ok (no stamp)
    stamp: stamped $(BUILD)/rex_tap/4_1_modes.ok

Every file of the checkout was then touched. Make still found the results out of date (``make -q`` exited 1), but every stage was kept, and afterwards ``make -q`` exited 0::

    find . -type f -exec touch {} +
    make BUILD=$SCRATCH/build FLOW_THREADS=3 tap-global-place
    stamp: keep $(BUILD)/rex_tap/synth.v (inputs and recipe unchanged)
    stamp: keep $(BUILD)/rex_tap/2_floorplan.odb (inputs and recipe unchanged)
    stamp: keep $(BUILD)/rex_tap/3_pdn.odb (inputs and recipe unchanged)
    stamp: keep $(BUILD)/rex_tap/4_1_global_place.odb (inputs and recipe unchanged)
    stamp: keep $(BUILD)/rex_tap/4_1_modes.ok (inputs and recipe unchanged)

The same touch with ``FLOW_THREADS=2`` kept every stage too. A copy of the build folder made with ``cp -r``, which gives every file a new date, kept every stage after one hash of each result::

    cp -r $SCRATCH/build $SCRATCH/build-copy
    find . -type f -exec touch {} +
    make BUILD=$SCRATCH/build-copy FLOW_THREADS=3 tap-global-place
    stamp: $(BUILD)/rex_tap/synth.v has a new date, its content matches its stamp
    stamp: keep $(BUILD)/rex_tap/synth.v (inputs and recipe unchanged)
    ...
    stamp: $(BUILD)/rex_tap/4_1_modes.ok has a new date, its content matches its stamp
    stamp: keep $(BUILD)/rex_tap/4_1_modes.ok (inputs and recipe unchanged)

One byte was added to a comment of the power grid script (``# Connect cell and SRAM supply pins.``). The power grid and the stages after it were redone, and synthesis and floorplan were kept::

    make BUILD=$SCRATCH/build FLOW_THREADS=3 tap-global-place
    stamp: keep $(BUILD)/rex_tap/synth.v (inputs and recipe unchanged)
    stamp: keep $(BUILD)/rex_tap/2_floorplan.odb (inputs and recipe unchanged)
    stamp: redo $(BUILD)/rex_tap/3_pdn.odb (flow/rex_tap/pdn.tcl changed)
    stamp: stamped $(BUILD)/rex_tap/3_pdn.odb
    stamp: redo $(BUILD)/rex_tap/4_1_global_place.odb ($(BUILD)/rex_tap/3_pdn.odb changed)
    stamp: stamped $(BUILD)/rex_tap/4_1_global_place.odb
    stamp: redo $(BUILD)/rex_tap/4_1_modes.ok ($(BUILD)/rex_tap/4_1_global_place.odb changed)
    stamp: stamped $(BUILD)/rex_tap/4_1_modes.ok

To make a recipe fail, ``error "stand-in failure after the database is written"`` was appended to the same script, after its ``write_db``. The database and its stamp were both gone afterwards, and ``.stamps-pending/`` was empty::

    make BUILD=$SCRATCH/build FLOW_THREADS=3 tap-pdn
    stamp: redo $(BUILD)/rex_tap/3_pdn.odb (flow/rex_tap/pdn.tcl changed)
    Error: pdn.tcl, 40 stand-in failure after the database is written
    make: *** [Makefile:80: $SCRATCH/build/rex_tap/3_pdn.odb] Error 1
    make: *** Deleting file '$SCRATCH/build/rex_tap/3_pdn.odb'

With the line taken out again, the next build redid the power grid for want of a stamp, and the two stages after it with it. A changed recipe (an ``echo`` added to the mode check's rule in the copy's Makefile) redid only the mode check once the checkout was touched (``stamp: redo $(BUILD)/rex_tap/4_1_modes.ok (recipe changed)``).

The views rule has four outputs. It was run on a copy of the third pass's routed partition and its sign-off parasitics in a second build folder, with ``-o`` on both so that make would not rebuild them::

    make BUILD=$SCRATCH/views-build FLOW_THREADS=3 -o .../final.odb -o .../slow_1p08V_125C.spef tap-views
    stamp: redo $(BUILD)/rex_tap/rex_tap.lef (no stamp)
    stamp: stamped $(BUILD)/rex_tap/rex_tap.lef
    touch flow/rex_tap/views.tcl; make ... tap-views
    stamp: keep $(BUILD)/rex_tap/rex_tap.lef (inputs and recipe unchanged)
    rm $SCRATCH/views-build/rex_tap/rex_tap_fast.lib; touch flow/rex_tap/views.tcl; make ... tap-views
    stamp: redo $(BUILD)/rex_tap/rex_tap.lef ($(BUILD)/rex_tap/rex_tap_fast.lib missing)
    stamp: stamped $(BUILD)/rex_tap/rex_tap.lef

When the views were kept, the abstract and all three Liberty views got new dates, the abstract first (22:38:54.160 against .167 for the Liberty views). Last, ``make flow-ci`` ran in the copy with an empty ``HOME`` and met every target, after the mode check was redone for its recipe (changed back).

The sign-off command refuses an output folder that holds files it did not write, unless the folder has its own marker, and it empties a folder that has one. The parasitics rule of the final stage was run on a fresh copy of the checkout at commit 96f2058, in the second build folder with its copied parasitics removed (``SIGNOFF_THREADS=3``, 186 s). A comment line added to ``signoff/rex_tap.toml`` then redid the extraction with the old stamp in the command's folder, which was removed before the command ran::

    stamp: redo $(BUILD)/rex_tap/final_parasitics/parasitics/slow_1p08V_125C.spef (signoff/rex_tap.toml changed)
    SIGNOFF PARTIAL rex_tap (not signed off): 1 passed; not run: lock, design, ...
    stamp: stamped $(BUILD)/rex_tap/final_parasitics/parasitics/slow_1p08V_125C.spef

A sign-off run by hand into the stamped folder (``signoff run signoff/rex_tap.toml --only parasitics -D stage=final ... -j 3``) passed and emptied the folder, stamp included, so the next build redid the extraction for want of a stamp.

Results
-------

.. list-table::
   :header-rows: 1

   * - Case
     - By file dates (before)
     - By content (after)
     - Time after
   * - First build into an empty folder
     - five stages run
     - five stages run
     - 301 s
   * - Every checkout file touched
     - five stages run again
     - none run
     - 1.5 s
   * - The same with two threads instead of three
     - five stages run again
     - none run
     - 1.5 s
   * - Build folder copied without its dates, checkout touched
     - five stages run again
     - none run
     - 1.9 s
   * - One byte in a comment of ``pdn.tcl``
     - power grid and the two stages after it
     - the same three, synthesis and floorplan kept
     - 236 s
   * - ``pdn.tcl`` fails after writing its database
     - database deleted
     - database and stamp deleted
     - 6 s
   * - A recipe changed, checkout touched
     - five stages run again
     - the mode check alone
     - 16 s
   * - Views, ``views.tcl`` touched
     - abstract and three Liberty views written again
     - none written
     - 0.7 s
   * - Views, one Liberty view removed and ``views.tcl`` touched
     - all four written again
     - all four written again
     - 116 s
   * - Parasitics, a comment added to ``signoff/rex_tap.toml``
     - extraction run again
     - extraction run again
     - 207 s
   * - Parasitics, ``signoff/rex_tap.toml`` touched
     - extraction run again
     - none run
     - 1.5 s

The "before" column is what make does by dates alone, from ``make -q`` and the first build. The old Makefile was not run again.

Not checked
-----------

Only the partition's first five stages, its views and its final parasitics ran under the stamps. The other 30 wrapped rules (placement through hand-off, the GDS, the other parasitics rules, the whole top and the reference synthesis) were only expanded with ``make -n`` after main's changes were merged. ``.ci/run`` as a whole was not run, because it starts the sign-off command with eight threads.

The stamps cover the rule's prerequisites and its recipe. They do not cover the installed tools, the kit, the environment read by the scripts, or a file that a script sources without being listed as a prerequisite, and make's dates missed those in the same way. Make still starts a rule only for a result older than one of its inputs, so an edit to a recipe alone is seen at the next such build. Results from before this change (``build2``) have no stamps, so their next build redoes every stage that make finds out of date.
