RTL repairs after release 1.0
=============================

Six faults of the RTL of release 1.0 (commit 389eb43) against the specification and the interface specification were repaired together, so that both levels could be laid out once more from one RTL. Each repair comes with bench stimulus that fails on the RTL of release 1.0 and passes on the repair. The repairs were merged at commit 884ca20.

The sign-off command allows at most twelve bench runs, and the bench already had twelve. A run can therefore now hold several parts, each generated alone and starting with both resets low for eight cycles, as every run does (``join`` in ``model/cases.py``). The expected records of a joined run come from the model run over the whole stimulus, so the SRAM contents that a part inherits from the part before it are modelled too. Each part's own generator checks run on the part alone.

Faults and repairs
------------------

==========================  ==========================================  ===================================================
Fault                       Cause and repair                            Bench stimulus
==========================  ==========================================  ===================================================
Offsets applied one line    The partition took every loop update for    Run ``short``, second part ``gaps``: early updates
early after idle cycles,    its next line start. After a gap, a         after idle cycles of 120 to 400, a one-pixel line
an overlong line or a       dropped line or an overlong line's idle     lasting 140 to 300 cycles, an overlong line 120 to
dropped line                time, the update of line n arrives before   300 pixels past its 512th, and a gap with a one-pixel
                            line n+1 starts and was used for line n+1.  line in it, with the loop on and taps up to 16 cycles
                            It is now held (``update_ofs_*`` in         apart
                            ``rex_tap``) until line n+1 has its second
                            pixel. The correlator's early window base
                            reads the same registers. The loop's own
                            record of the offsets in force was already
                            right.
Seam columns of a row that  A seam burst counted only if it ended       Run ``swap``, second part ``late``: rows due after
becomes due after skipped   after its row was armed, so a row armed     19, 13, 1 and 0 skipped rows in the first line of a
rows taken from a later     late threw away its own line's burst. The   geometry, with taps 0 and 2 starting 16 cycles late
line, or lost               flag is now cleared at the tap's own line   and owning seam windows
                            start of that parity.
Clusters skipped after the  The generator spent two cycles on each      Run ``swap``, second part ``late``, and run ``edges``
first-line search, past     candidate and the capture lost the column   (regenerated, since the model's search figures
the documented 22 (24)      that passed in its entry cycle. The         changed)
cycles                      generator now checks one candidate a
                            cycle, the search makes one probe a cycle,
                            a row due during the search holds it for
                            one cycle, and the capture takes the
                            column of its entry cycle.
AXI ready raised at         The ready registers sampled the             Run ``axi_reset``: eight AXI resets with the manager
``aclk`` edge 2 of an AXI   synchronized request, which falls at edge   running, a read and a write offered at edge 2, raised
reset                       2 itself. The readies and the handshake     at edge 1 or waiting behind a response, at both
                            are now masked with it.                     ``aclk`` phases
Records made while the      The partitions judge the pitches only. At   Run ``short``: ten lines each on period 0, period 267
active mask period or row   a swap to an illegal mask period or row     and period 193 with 38 rows
count is illegal            count, the register port now sends them a
                            y pitch of 0, and keeps ``STATUS`` bit 18
                            on the pitches that you set.
A ``WINDOW`` write in       The line buffer compared every pixel with   Run ``short``: ``WINDOW`` written 262 cycles into a
mid-line changed the rest   the window as it stood. The window is now   line, and written back four lines later
of the line                 latched at the line-start pixel.
==========================  ==========================================  ===================================================

On the RTL of release 1.0
-------------------------

The bench and cases of commit 884ca20 were run on the RTL of commit 000b0ab (``signoff run signoff/rex_top.toml --only design,bench``, in a work tree of that commit with the new ``tb/``, ``model/`` and ``tests/cases/``). Four runs fail and eight pass::

    axi_reset  BENCH FAIL an AXI ready is high while the AXI interface is held in reset (awready 0 wready 0 arready 1) (2 errors in all)
    edges      BENCH FAIL tap 2 records 3784 to 3784 never arrived before record 3785, the first of them: epoch 0 line 175 last column 16, ... (7 errors in all)
    short      BENCH FAIL tap 0 received a record that is not in order in epoch 0 (next expected record 256: epoch 0 line 72 ...)
    swap       BENCH FAIL tap 1 records 7168 to 7168 never arrived before record 7169, the first of them: epoch 1 line 527 last column 32, ... (22 errors in all)

A run stops at its first failing part, so each repair was also shown alone on the old RTL while it was made:

* ``gaps`` alone: ``tap 0 record 64 mismatch ... line 11 ... intensity 30407; received ... intensity 30020`` (1,536 errors), and each of its four kinds of early update alone fails too.
* ``late`` alone: 22 errors, among them ``tap 2 record 6747 reached rec_data 549 cycles after its pixel``, and a ``SKIP_COUNT`` read of 0x1A where 0x13 was expected. With the new generator but the old seam flag it fails on the seam alone (``tap 0 ... intensity 4729`` where 4809 was expected).
* ``axi_reset``: each of the eight resets alone raises a ready in reset and then hangs the transfer (``did not complete within 20000 cycles``).
* ``short`` with the old register port only: a record of line 42, made under period 0. With the old line buffer only: 118 mismatches from the two ``WINDOW`` writes (flags 4 where 0 was expected).

On the repaired RTL, all twelve runs pass at both levels, and coverage passes (``signoff run ... --only design,bench,coverage``; RTL simulation 16 s on the top). The bench takes 1,010,814 core cycles over the twelve runs, up from 667,000.

What the repairs give
---------------------

The catching-up after the search is now exact, and the specification's section Known limitations states it: the first owned cluster takes columns from 12 cycles after pixel 0 (13 when its row became due during the search), a row due after k skipped rows outside a search from k + 2 cycles (k + 1 from cluster 0), and every cluster of the first line whose columns entered 15 (17) or more cycles after pixel 0 is made. The model predicts exactly which clusters are made and which are given up and counted, so ``edges`` and ``late`` check every record and every ``SKIP_COUNT`` read.

The new logic lies on these paths, none of them timed before the layout: in the lattice generator, a registered distance through a 14-bit compare into about 80 flip-flops, and 22-bit additions of the pitch from registers; in the resampler, ``cluster_x0`` through the column clamp and a 9-bit compare into the enables of 132 capture flip-flops; in the register port, one AND gate on each ready output and a compare of the shadow mask geometry into ``cfg_lattice_py``; in the line buffer, a 2:1 multiplexer ahead of each window compare; in each partition, 49 more flip-flops for the held update.

Not run
-------

* The repairs were run at the default 25 lags only, except the offsets repair, whose run ``gaps`` also passes at 35 lags (``CORR_LAGS_X`` = 7, a scratch copy with every case regenerated; every run but ``edges`` passes there, and ``edges`` cannot be generated at 35 lags, because its generator finds no legal sparse lattice).
* ``make loop-bound`` gives 63, 73 and 83 cycles at 15, 25 and 35 lags on the offsets repair alone, as before it.
