Repairs of the wide-pitch search and the swap in a dropped line
===============================================================

Two faults of the RTL of commit 79d77f2 against the specification were found with simulations at the ports of ``rex_top``. Both give wrong or lost record data in legal use. They were repaired together in commit fd7d5a3, and both levels were laid out again from it in the ninth release run (run record Release run). Each repair has bench stimulus that fails on the RTL of commit 79d77f2 and passes on the repair.

Faults and repairs
------------------

==========================  ==========================================  ===================================================
Fault                       Cause and repair                            Bench stimulus
==========================  ==========================================  ===================================================
Taps 1 to 3 end the         The first probe's owner distance in the     Run ``seam``, third part ``search``: three
first-line search past      lattice generator (``owner_probe``) added   geometries with the loop off, x pitches of 59.84,
their own clusters and      only bits 20:0 of the search step, and      37.30 and 106.23 pixels, cluster 0 in tap 0, so taps
make no records of the      every later probe's distance is derived     1 to 3 search in each first line; every record of the
geometry, whenever bit 13   from the one before. With bit 13 of the     first row is checked in every tap
of the x pitch is set       pitch set, the step has bit 21 set, and
(32 to 64 pixels, 96 to     the first probe below 2^20 read 8,192
128 and so on)              columns low and was kept. The distance
                            now adds bits 21:0, so it is exact modulo
                            2^22, which is exact for every probe that
                            can be kept (below 2^20).
Every mask row of a new     A swap set the residue of a tap with a      Run ``swap``, third part ``dropped``: two swaps that
geometry one line late      line in progress to rows - 1, taking that   take place in one-pixel lines lasting 200 cycles, on
when the swap takes place   line as the old geometry's last. A dropped  a still scene with rows with bits every 5 of 10, the
in a line that is then      line sends no end, so the first accepted    taps 4, 0, 16 and 9 cycles late (tap 2's dropped
dropped                     line of the new geometry was counted as     start is the last that counts). The first swap is
                            its second. A line start with no end since  the first after the core reset with the loop on, so
                            the swap now restarts the residue at 0      that the update of line 7 streams a row while the
                            (``swap_dropped`` in ``rex_tracking``). A   dropped line lasts and the follow-up streams it
                            row streamed for the line after the         again. The loop is stopped across the second and
                            dropped one while it lasts took it as       enabled again in the first line of the new geometry
                            accepted, so the top streams that row
                            again as a follow-up once the drop shows
                            (``restream``).
==========================  ==========================================  ===================================================

The reference model put a swap at the next accepted line start and did not count the start of a dropped line, which is the numbering of the faulty RTL, so no case could tell the two apart. The model now counts every valid line start, as the interface specification's section Bank swap does, and refuses a case in which the taps would switch on different lines or a tap's next start comes within 32 cycles of the swap. A row streamed before the first swap after a core reset is taken as all zeros, as the interface specification gives it, where the model refused it before. Every case was generated again with the new model, and only ``swap`` changed.

A model of the search arithmetic alone, over 200,000 random pitches, origins and common offsets, gave 98,220 wrong probe distances with the old sum and none with the new. The other distances that the search and the candidate steps carry from cycle to cycle were read: each is a sum modulo its own width that no kept candidate exceeds.

The bench's records of earlier parts
------------------------------------

A run's parts are joined with a reset of both domains, and the bench checked records strictly (in order, none missing) only after the run's last reset, so a record lost in an earlier part passed as lost at a reset. Each part ends with a drain tail before the join's reset, so its last epoch must keep every record. The generator now writes ``strict.hex`` beside each case, marking the last epoch of each part that reads back no FIFO overflow, and the bench checks those epochs as it checks the last one, and fails on a missing or malformed file. Epochs that a part's own mid-traffic reset ends (``core_reset``, ``yaw``) keep the tolerance. This makes the earlier parts of ``short``, ``core_reset``, ``swap`` and ``seam`` strict, and no drain tail needed lengthening (the least margin is 402 cycles, in ``seam``'s part ``window``). On scratch inputs the new check fails where the old bench passed: the RTL of commit 79d77f2 with ``search`` moved to the front of ``seam`` (``tap 1 record 0 never arrived ... column 8 intensity 21967``, 80 records that the old bench allowed lost), and one expected record of ``short``'s first epoch doubled. Start latency and the line-cycles figure are still measured in the last epoch only.

On the RTL of commit 79d77f2
----------------------------

The bench and cases of commit 3245542 were run on the RTL of commit 79d77f2 (``signoff run ... --only design,bench`` in a work tree of that commit with ``rtl/`` from commit 79d77f2). At both levels ``seam`` and ``swap`` fail and the ten other runs pass::

    seam  ERROR cycle 97407: tap 1 record 1449 never arrived: expected epoch 2 line 12 last column 61, present 1 tap 1 edge 0 flags 0 row 0 column 8 intensity 21967
    seam  ERROR cycle 97407: tap 1: 26 records never arrived in epochs that must keep every record, the first in epoch 2
    swap  ERROR cycle 336682: operation 340: read of 064 returned 00000096, expected 00000016 under mask ffffffff
    swap  BENCH FAIL operation 340: read of 064 returned 00000096, expected 00000016 under mask ffffffff (1040 errors in all)

In ``seam`` taps 1, 2 and 3 miss 26, 28 and 26 records, every record of theirs in all three geometries. In ``swap`` all 1,040 errors lie in part ``dropped``. A scratch variant with only the second swap in a dropped line also fails on the old RTL (``read of 064 returned 00000179, expected 000000f9``).

On the repaired RTL all twelve runs pass at both levels, and coverage passes at both levels (``--only lock,design,bench,coverage``, bench 42 s on the top). ``swap_dropped`` is reached by both swaps in all four taps. The follow-up that ``restream`` asks for sits on an ``else`` arm that line coverage does not show. With that request taken out of the repaired RTL (a scratch copy), ``swap`` fails in part ``dropped``: ``operation 339: read of 060 returned 00000000, expected 0000001b`` (788 errors in all).

Not covered
-----------

* The repair also computes the row of the line in progress at a swap, which an update streams to a tap that has ended a line since the delivered one, as if that line will be dropped. A tap is that far ahead at an update only after a line shorter than the loop's minimum line length (specification, section Tracking loop), so no case reaches that arm.
* The failing input with a one-pixel line of 64 cycles lies below the loop's minimum line length, so ``dropped`` uses lines of 200 cycles. With the loop on across such a swap, the row of the first line of the new geometry is streamed in the line before the dropped one, from the old bank (specification, section Known limitations), and the model refuses such a case. The second swap therefore has the loop stopped across it.
* The model's loop enable ignores dropped line starts, so an enable during a one-pixel line is modelled as falling between lines. No case does this.
* The new logic lies on these paths, none of them timed before the layout: in the lattice generator, one more bit into the 22-bit probe sum; in the tracking loop, a 2:1 multiplexer ahead of the stream row sum and eight flip-flops.
