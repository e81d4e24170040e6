Partition placement and the band region
=======================================

The partition was placed at full size (three line-buffer SRAMs, 34,000 cells less synthesis buffers) on an outline of 1,230 x 1,607 um, derived from the measured cell area at 56% utilization outside the SRAMs and their halos. The stages are ``make tap-synth`` to ``make tap-place`` (OpenROAD, 8 threads, slow and fast corners loaded, placement parasitics, 5% derates, 0.25 ns setup uncertainty, ideal clocks).

The first placements, without a fence, came within 0.03 ns of timing (RTL of commit cae146d) but missed the region target of design review finding R7 in the band between SRAMs L0 and L1. The targets script reported, at global placement on the working tree's RTL of 01:27::

    target MISSED: region band at 39.9% is within 10 points under 56%

The placer filled the band only with what was pulled there, because the line buffer's write and read registers that the plan puts in the band were free to spread into the east column. An exclusive fence over the band (``flow/fence.tcl``), with three 10 um channels left open, now holds the line buffer's logic and its registers for L0 and L1. L2's read registers and the line buffer's output registers stay free, so that they sit next to L2 and to the units they feed. The first fenced run left 182 tie and repair cells unplaceable (DPL-0034, DPL-0036); the fence script now adds every cell that lands inside the fence to its group before each legalization.

=============  ====================  ====================
Region         Before (no fence)     After (fence, placed)
=============  ====================  ====================
band           39.9%                 56.7%
east_lower     48.0%                 46.1%
east_upper     47.7%                 47.7%
main           51.5%                 50.5%
=============  ====================  ====================

The placed partition (RTL of commit f87329d, placed at 02:25) meets the slow corner with 0.00 ns of worst slack and no negative total. The five worst paths all run from ``u_resampler.s1_first`` to correlator accumulator bits: synthesis merged the correlator's own line-start register with the resampler's, and the repaired net is a chain of eleven small buffers (about 4.3 ns) to 600 accumulator bits.

Left open: east_lower sits 0.1 points above its lower bound, so a small change can make it miss. No global route was run, so the congestion map and overflow of this floorplan are not known yet. Hold was not analysed with a clock tree.
