Top placement and the tracking loop's pipeline
==============================================

The top was placed at full size on an outline of 5,004 x 1,920 um (about 2.6 to 1), with the four partitions as blocks in a row along the south edge, 20.16 um channels between them, and the strip of top logic and the two mask SRAMs along the north edge (``make top-place``, on the partition's abstract and its slow and fast views).

With the tracking loop as first written (commit 87c43ab, placed at 00:32 on the working tree's RTL of 00:14), the placed top missed the slow corner::

    worst slack max -1.53
    tns max -9.51

The worst path ran from ``u_tracking.step[7]`` to ``u_tracking.qualified[1]``, 9.38 ns against 7.85 ns required, through about 45 cells and two long wires (0.10 pF and 0.25 pF): the qualification compared both curvatures with the threshold and tested the margin with the 5X-scaled peak and the running total within two cycles. One flop, ``step[0]``, also loaded all eight dividers (480 loads).

The loop was re-pipelined (commit f87329d): one tap a cycle through a five-stage qualification with at most one add or compare a stage, the fit set-up and the jitter, yaw and offset arithmetic split the same way, and no control register driving more than 32 loads. The loop now takes 24 cycles from the last sum to new offsets instead of 17, which leaves 36 cycles of the 96-cycle bound at 25 lags. The bench passes unchanged.

=========================  ===========  ===========
Figure                     Before       After
=========================  ===========  ===========
Worst setup slack, slow    -1.53 ns     +0.27 ns
Total negative slack       -9.51 ns     0.00 ns
Cells (synthesis)          41,014       41,309
Standard-cell area         not kept     687,511 um2
=========================  ===========  ===========

The worst path is now the register port's address decode from ``aclk`` into the ``clk`` shadow registers (+0.27 ns), which is single-cycle at 8.47 ns by design.

Left open: the synthesized top has 41,309 cells against the size check's 42,000 (1.5 times the specification's 28,000), and about 32,700 without synthesis buffers against the plan's 14,000. No global route, clock tree or hold analysis was run.
