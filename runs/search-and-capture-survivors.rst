Survivors in the repaired search and capture
============================================

On the repaired RTL (run record RTL repairs after release 1.0), the partition's mutants check draws the same 30 mutants over all modules, with the same five survivors. Its control draw keeps 15 of 20, and two of its five survivors lie in code that the repairs changed: the lattice generator's previous candidate (mutant 90) and the resampler's capture data (mutant 94). A new part of run ``short`` now catches mutant 94. Mutant 90 changes no record that the specification defines, for the reason given below.

Both checks ran in their own output folder at 4 threads, and the lines below are the command's items::

    signoff run signoff/rex_tap.toml --only mutants --out DIR -j 4

Before the change (bench and cases of commit 1808f58, 416 s)::

    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    pass control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)
    note: survivor 90 (control): rtl/rex_lattice.v:457: u_lattice.check_stop stuck at 0 as the condition of 'if (check_stop) begin', in the logic of u_lattice.generator_x_previous
    note: survivor 94 (control): rtl/rex_resampler.v:734: 'capture_enter ? offer_take[entry_index] : slot_take[entry_index]' stuck at 1, in the logic of u_resampler.capture_data

After the change (383 s)::

    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    pass control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
    94,control,caught,test=short,"rtl/rex_resampler.v:734: 'capture_enter ? offer_take[entry_index] : slot_take[entry_index]' stuck at 1, in the logic of u_resampler.capture_data"

Every other verdict of the draw is unchanged.

Capture data of window slot 2 (mutant 94)
-----------------------------------------

The mutant writes the sweep's row pair into slot 2 of the captured cluster, which holds the window's column x0 + 1, on every edge of the cluster clock instead of only when that column passes. The compute buffer reads a captured slot when the window's last column passes, so the record changes only when a cluster waits two or more cycles after its third column and the sweep presents another pair in between. Columns that follow each other give no such wait, because windows lie at least four columns apart and a cluster is computed in four cycles. A pixel gap does give the wait. In a gap, though, the line buffer repeats the last column vector, because the SRAM read data holds, so the pair does not change. It changes only where a row's stored length ends at the gap, because that row then reads filled (0x8000).

The new part ``held`` of run ``short`` builds that case with the loop off. It uses the lattice of part ``short`` (x origin 4.6 pixels, x pitch 8, rows at 2.75 + 5i), so in every tap clusters 2 and 5 have their slot 2 at local columns 21 and 45.

=====  ======  ================================================================
Line   Pixels  Role
=====  ======  ================================================================
3      22      lower row of cluster row 0
6      512     extracts row 0 from lines 2 and 3, one-cycle gap after column 21
7      46      upper row of cluster row 1
11     512     extracts row 1 from lines 7 and 8, one-cycle gap after column 45
=====  ======  ================================================================

Every other line of the part is 512 pixels long, and each line starts 512 or 513 cycles after the one before, so the 26-cycle seam rule holds. The part adds 9,479 cycles and 512 records to run ``short``, which now simulates 911 us against 830 us before, about 0.3 s more on this machine. On the mutant's build, the run fails at the first of these records in all four taps, since the command puts the mutant in every copy of the partition::

    BENCH FAIL tap 0 record 1026 mismatch: expected epoch 2 line 6 last column 22, present 1 tap 0 edge 0 flags 8 row 0 column 2 intensity 17615; received present 1 tap 0 edge 0 flags 8 row 0 column 2 intensity 8219 (8 errors in all)

Previous candidate of the lattice generator (mutant 90)
-------------------------------------------------------

The mutant loads ``generator_x_previous`` with the candidate at which the generator stops, where the design keeps the candidate before it. The register is read in one place only. When a search finds its first owned cluster and that cluster is not cluster 0, ``track_x`` takes it as the tracked candidate before the first owned one. Every row start loads the register, and so does every checked candidate that does not stop the generator. The stop's value is therefore read only when a search finds its cluster at the first check after its probes. The probes end on the last candidate that lies below the tap by the common x offset that they used, so that first check can find a cluster only if the generator's common x offset changed after the probes. The generator takes a new common x offset only when a row becomes due, and the offset is fixed for a whole line, so the search would have to run past the next line start. The search ends about 12 cycles after pixel 0 of the first line of a geometry (specification, section Known limitations). Reaching the mutant therefore needs a first line of a geometry that ends at the next line start before its search does, a different common x offset in the line after it, and a cluster row due in that line. In tap 0 it also needs a common x offset more than one pitch above the lattice's x origin, because tap 0 searches only when cluster 0 lies below it, and the register is read only when the cluster found is not cluster 0.

No run whose records the specification defines meets these conditions. The specification times the search only inside the first line of a geometry, and a line shorter than 26 cycles leaves the seam records of the lines around it undefined (section Pixel input and lines). The model also treats a row that is due in the second line as due outside a search, and expects first clusters that the design would give up while it is still searching. Note that in that case the unmutated design's ``track_x`` is stale as well, because the probes never load ``generator_x_previous``. The README lists this as a weakness found by reading the RTL.

Figures
-------

=======================  ==================  ==================
Draw                     Before              After
=======================  ==================  ==================
all modules (bar 26)     25 of 30 (83%)      25 of 30 (83%)
control logic (bar 14)   15 of 20 (75%)      16 of 20 (80%)
=======================  ==================  ==================

What was not run
----------------

After the change, ``signoff run --only design,bench`` passes on both levels, every run giving BENCH PASS (25 s for the partition's bench at 4 threads, 22 s for the top's). The top's mutants check, coverage and the gate-level simulation were not run again on the new part. The argument for mutant 90 comes from reading the RTL, and no run was built to reach it.
