The first row of a geometry swapped in during a line in progress
================================================================

This record covers one fault of ``rtl/rex_tracking.v`` that every bench run passed on the RTL of commit fd7d5a3, and the bench part that now shows it at the ports of ``rex_top``. No RTL was changed.

The fault, line 345::

    right:  wire [4:0]  last_row = cfg_mask_rows[4:0] - 5'd1;
    fault:  wire [4:0]  last_row = cfg_mask_rows[4:0] + 5'd1;

What the line does
------------------

A bank swap restarts each tap's residue, the count of ended lines of the geometry modulo its mask rows. A tap whose line is in progress at the swap keeps the old geometry for that line, so its residue restarts at rows - 1 (``last_row``), and the line's end takes it to 0 for the new geometry's first line. An update that starts while that line is still open takes ``last_row`` as the base of the row that it streams for the new geometry's first line. By the specification (section Strip correlator, mask row m = (n - n_g - 2 + round(oy)) mod rows for line n) that row is rows - 2 + round(oy). With the fault the base is rows + 1 and the row two further on.

At the line's end both readings step to 0 while rows is 30 or less, so the fault changes nothing but a row streamed while the line is open. For 31 or 32 rows the five-bit sum wraps, and the residue after the line would differ as well.

Why no run showed it
--------------------

A probe copy of the RTL printed every stream that started while a line from before a swap was open, and the streamed rows of the right and the faulty RTL, over all twelve runs (``signoff run signoff/rex_top.toml --only design,bench``, 4 threads, in scratch checkouts that were then removed). Only run ``swap`` streams in that window, and only where the loop is enabled at a swap:

=========================  ====  ===========  ===========  ===================================
Part, swap                 rows  right row    faulty row   rows of the mask that hold bits
=========================  ====  ===========  ===========  ===================================
``swap``, second geometry  6     4            0            1
``swap``, third geometry   12    10           0            1 and 7
``dropped``, first swap    10    8 (tap 2)    0 (tap 2)    4 and 9
=========================  ====  ===========  ===========  ===================================

The masks of these parts hold bits only in the lattice rows, and in each case both rows are empty, so neither reading measures in that line and every offset, read and record is the same. In part ``dropped`` the follow-up streams replace the row of taps 0, 1 and 3; tap 2's row is streamed while its line is still open, and that line then ends. On the faulty RTL every run gave BENCH PASS (``PASS bench 16 of 16 items passed, 18 s``).

The new part
------------

Part ``open_swap``, the fourth part of run ``swap``, makes a geometry's streamed first row carry the lattice row. It sets up the lattice of x origin 4, x pitch 8, y origin 2 and y pitch 5 rows with a 10-row mask of period 8, enables the loop in line 1 and sends 20 lines of 512 pixels back to back on a scene that drifts 0.02 pixel and 0.005 row a line. It loads the same lattice as a geometry whose first line is 14 and requests the swap in line 12, so the swap takes place at the start of line 13 with every tap's line in progress. The update of line 12 then streams the row for line 14 while line 13 lasts: row 8, which holds the lattice row of line 12, so every tap measures in line 14. With the fault the row is 0, which holds none. The part reads the offsets, ``OFFSET_COMMON_X`` and ``STATUS`` in lines 13 and 14 and again in lines 15 and 16, and ``BANK`` in line 14.

The generator checks the part's premise and stops if it fails: the geometry starts at line 14, the row for line 14 is streamed between the swap and the first end of line 13 (cycles 8,097 to 8,177 of the part), and all four taps measure in line 14. With the lattice moved one row down, the check fails as it must::

    RuntimeError: the taps that measure in line 14 are []

The part adds 12,053 cycles, 65 register operations and 512 records; run ``swap`` now lasts 359,892 cycles, and the twelve runs 1,069,678. ``make cases`` changes nothing else.

Results
-------

On the faulty RTL with the new cases (``signoff run signoff/rex_top.toml --only design,bench``, 4 threads)::

    FAIL  bench        15 of 16 items passed, 18 s
            fail run/test=swap: BENCH FAIL operation 453: read of 060 returned 00000052, expected 0000008b under mask ffffffff (9 errors in all)

Operation 453 reads tap 0's x offset in line 15, after the update of line 14: the faulty RTL measured nothing in line 14, so its x offset stays at 0x52 where the right one moves to 0x8b, and the y offsets read 0x14 against 0x1b.

On the RTL of commit fd7d5a3 with the new cases, ``signoff run --only lock,design,bench,coverage`` passes on both levels (4 threads): the top's bench 16 of 16 items in 28 s and coverage in 31 s, the partition's bench 15 of 15 in 36 s and coverage in 31 s.

What was not run
----------------

``make ci`` passed in a clean clone of commit c75e128, run without ``HOME`` (15 min 44 s); its mutants check on the top gives 23 of 30 and 16 of 20 in control logic, as before the part, since no mutant of that draw lies in this line. The gate simulation was not run on the new cases, and the eleventh release run's sign-off records come from the cases before this part. No geometry of 31 or 32 rows is swapped in a line in progress by any run, so a fault that shows only in the residue's wrap at those row counts is not shown by the bench; this fault is shown by the stream instead.
