Top survivors in the line window and the pitch flag
===================================================

On the RTL of commit 884ca20, which takes ``WINDOW`` at each line start and keeps the register port's own check of the mask geometry apart from the partitions' pitch flags, the top's mutants check leaves nine survivors in its draw over all modules. Two of them lie in that new code: mutant 2 in tap 0's latched last window column and mutant 10 in the register port's ``tap_illegal``. Both change what you see at the ports of ``rex_top``, so each got a new part in an existing bench run. The other survivors were argued before (``signoff/pending``) and were left as they are.

The check ran in its own output folder at 4 threads::

    signoff run signoff/rex_top.toml --only mutants --out DIR -j 4

Before the change (bench and cases of commit 5307eff, 1,623 s)::

    fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent, 1 set aside)
    pass control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent, 1 set aside)
    2,all,survived,,"rtl/rex_linebuf.v:71: bit 2 of the value after 'end else if (start) begin' inverted, in the logic of u_tap0.u_linebuf.line_window_last (Yosys's $mux, pin Y, bit 2 of 11)"
    10,all,survived,,"rtl/rex_axi_regs.v:531: bit 2 of '~line_mask_illegal' stuck at 0 in '~line_mask_illegal & stat_illegal', in the logic of u_axi_regs.tap_illegal (Yosys's $and, pin A, bit 2 of 4)"

After the change (1,145 s)::

    fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
    pass control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent, 1 set aside)
    2,all,caught,test=seam,"rtl/rex_linebuf.v:71: bit 2 of the value after 'end else if (start) begin' inverted, in the logic of u_tap0.u_linebuf.line_window_last (Yosys's $mux, pin Y, bit 2 of 11)"
    10,all,caught,test=core_reset,"rtl/rex_axi_regs.v:531: bit 2 of '~line_mask_illegal' stuck at 0 in '~line_mask_illegal & stat_illegal', in the logic of u_axi_regs.tap_illegal (Yosys's $and, pin A, bit 2 of 4)"

Every other verdict of both draws is unchanged, and the seven survivors left in the draw over all modules are the ones that ``signoff/pending`` argues.

Last window column of tap 0 (mutant 2)
--------------------------------------

The mutant inverts bit 2 of the next value of ``line_window_last`` in tap 0 on every clock edge, not only at a line start. The register therefore takes the last column with bit 2 inverted at each line start and toggles that bit in every cycle after it. Pixel 0 compares against ``WINDOW`` itself, so the mutant changes the outside flag of the tap's other pixels that arrive an odd number of cycles after the line start and lie between the last column and that column with bit 2 inverted. Tap 0 holds global columns 0 to 511, and every earlier case kept the last column at 1688 or above while lines arrived.

The new part ``window`` of run ``seam`` sets ``WINDOW`` to global columns 8 to 300 before its first line, on a lattice of x origin 1.5 and pitch 8 with the loop off. Column 300 has bit 2 set, so the mutant flags columns 297 and 299 as outside. Cluster 37 of each row has its window on columns 296 to 299, inside the window, and the clusters next to it lie wholly inside and wholly outside. The part adds 7,525 cycles and 512 records. On the mutant's bench the run fails at the first record of cluster 37::

    BENCH FAIL tap 0 record 1365 mismatch: expected epoch 1 line 6 last column 299, present 1 tap 0 edge 0 flags 0 row 0 column 37 intensity 19093; received present 1 tap 0 edge 0 flags 4 row 0 column 37 intensity 19093 (2 errors in all)

Illegal pitch flag of tap 2 (mutant 10)
---------------------------------------

``STATUS`` bit 18 is the OR of the running taps' ``tap_illegal``. While the mask geometry is legal, each tap's bit is the pitch flag that the partition sends (``stat_illegal``). The mutant drops tap 2's flag in that case, so bit 18 changes only when tap 2 runs a line on an illegal pitch and no other running tap does.

In normal operation, where every tap delivers the same lines with line starts at most 16 cycles apart, no read shows this. Every tap takes the geometry at its start of the same line, so tap 2 can be alone only from its own line start to the others', and the interface specification gives no latency for bit 18 from a line start (the model rejects a read within 32 cycles of one). A swap that makes the taps switch a line apart needs a request that acts more than 12 cycles after tap 2's line start and more than 6 cycles before the others', which takes more than 18 cycles of skew.

The interface specification defines the bit tap by tap, though, and counts a tap only from its first line start after the core reset. The new part ``lone_tap``, the first part of run ``core_reset``, uses that. It makes an x pitch of 4.5 pixels with a legal mask geometry (period 8, 5 rows) active before any line, and then only tap 2 delivers three lines, so ``STATUS`` must read 0x00050000 in each of them (bit 16 as well, because the register port's own check covers the pitches). The other taps deliver the same three lines afterwards, because the model takes only runs in which every tap accepts the same number of lines. The part makes no records, so it comes first in the run, where the bench can still count the epochs from the records of the last one. It adds 4,357 cycles. On the mutant's bench::

    ERROR cycle 1032: operation 16: read of 008 returned 00010000, expected 00050000 under mask ffffffff
    BENCH FAIL operation 16: read of 008 returned 00010000, expected 00050000 under mask ffffffff (3 errors in all)

Figures
-------

=======================  ==================  ==================
Draw                     Before              After
=======================  ==================  ==================
all modules (bar 26)     21 of 30 (70%)      23 of 30 (77%)
control logic (bar 14)   15 of 20 (75%)      15 of 20 (75%)
=======================  ==================  ==================

The 12 runs now hold 1,032,175 cycles against 1,020,293 before, 8.74 ms of simulated time against 8.64 ms. Their summed simulation time on this machine was 19.3 s before and 19.4 s and 20.1 s in two runs after, which is within the spread between runs.

What was not run
----------------

After the change, ``signoff run --only design,bench`` passes on both levels, with every run giving BENCH PASS (19 s for the top's bench and 18 s for the partition's at 4 threads). The partition's mutants check, coverage and the gate-level simulation were not run again on the new parts. The argument that normal operation cannot show mutant 10 comes from reading the RTL and the specification, and no run was built for it.
