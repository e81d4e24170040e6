The partition's upper east region
=================================

The seventh release run's routed partition (the repaired RTL of commit 884ca20) missed one target that release 1.0 met: the upper east region, the box from (700.29, 400.26) to (1,224.96, 819.45) um east of the SRAMs L1 and L2, was at 64.5% against the 60% limit. This record finds where its area came from and tries a remedy, each trial from the seventh release run's ``3_pdn.odb`` through the clock tree stage at 4 threads. The regions here are measured by the cells' centres, fill and decap aside (a short OpenROAD script kept outside the tree); ``flow/check_targets.tcl`` counts each cell's overlap instead, which gave the routed lower east region 56.5% against 56.6% here.

Where the area came from
------------------------

The region's cell area at each stage of the seventh release run, with the other regions (um2, and the share of the region's area):

================  =================  =================  =================  =================
Stage             band               lower east         upper east         main
================  =================  =================  =================  =================
global placement  44,690 (52.2%)     104,292 (50.1%)    118,644 (53.9%)    474,767 (48.1%)
placement         45,926 (53.6%)     107,013 (51.4%)    122,543 (55.7%)    492,321 (49.8%)
clock tree        47,401 (55.4%)     117,243 (56.4%)    141,159 (64.2%)    550,618 (55.7%)
global route      47,820 (55.9%)     117,635 (56.6%)    141,745 (64.4%)    552,543 (55.9%)
routed (final)    48,334 (56.5%)     117,666 (56.6%)    141,870 (64.5%)    553,069 (56.0%)
================  =================  =================  =================  =================

Two things made the region the densest. Global placement already left it 5.8 points above the main region. The placer pads every cell by one site on each side (``-pad_left 1 -pad_right 1``), which adds about 6% to a scan register (16.8 um wide) and about half to a two-input gate, so a region of registers is at the density target in the placer's reckoning while its real cell area is higher than that of a region of small gates. The region held 1,059 of the resampler's registers (67,251 um2) and 312 of the correlator's (19,813 um2), 40% of its area. Then the clock tree stage, which builds the tree and repairs setup and hold, added 18,616 um2 there (8.5 points) against 5.9 points in the main region, because the tree follows the registers: in the routed region 15,372 um2 are clock buffers, 8,392 um2 of them 185 ``sg13g2_buf_16`` branch buffers of the resampler's gated clocks.

Trials
------

=====  ===========================================================  ================================================================
Trial  Change to global placement or the clock tree                 Outcome
=====  ===========================================================  ================================================================
1      a partial blockage over the region leaving 50% to cells      the placer diverged (GPL-0305); with the blockage, cells need a
                                                                    density of 0.65 against the target of 0.59
2      the same, leaving 35%                                        stopped in global placement (cells need 0.67); its log was
                                                                    overwritten by trial 5 before its message was read
3      ``-tree_buf sg13g2_buf_8`` for the clock tree                no change: every stage's region areas equal the seventh release
                                                                    run's to the square micron, the branch buffers stay ``buf_16``
4      a blockage leaving 84%, density target 0.62                  stopped (GPL-0301): the placer counts the blockage's covered
                                                                    share in the fenced band's own figure too, which read 118.3%
5      a blockage leaving 80%, density target 0.62                  stopped the same way, the band at 144.6%
6      a blockage leaving 88%, density target 0.61                  placed; the band's figure read 100.07% and placement went on
=====  ===========================================================  ================================================================

Trial 6, through the clock tree stage (um2, and the share):

================  =================  =================  =================  =================
Stage             band               lower east         upper east         main
================  =================  =================  =================  =================
global placement  44,674 (52.2%)     107,864 (51.9%)    104,724 (47.6%)    485,827 (49.2%)
placement         45,805 (53.5%)     110,789 (53.3%)    108,038 (49.1%)    503,668 (51.0%)
clock tree        47,461 (55.4%)     120,291 (57.8%)    120,327 (54.7%)    562,215 (56.9%)
================  =================  =================  =================  =================

The clock tree stage's worst setup slack after its repair was -0.03 ns, as in the seventh release run, and its total negative slack -0.03 ns against -0.06 ns; before the repair the worst slack was -0.23 ns against -0.42 ns. The standard-cell area after the stage was 850,295 um2 against 856,421 um2 (OpenROAD's design area less the SRAMs). The band's cells cannot reach the blockage, since their fence lies elsewhere, and the band's area came out within 16 um2 of the seventh release run's. Set-placement padding by cell type was tried as another way to give registers more room: the placer ignores it (the movable area it reported fell from 838,377 to 698,370 um2 with only ``set_placement_padding -global`` in place of its own padding), so it was stopped at global placement.

Trial 6 went into the flow at commit 42336f8 (``placement_blockages`` and ``placement_density_margin`` in ``flow/rex_tap/settings.tcl``; the blockage is removed after global placement). The eighth release run laid out both levels with it (run record Release run, section Eighth release run).

Left open: the blockage rests on the placer counting its share in the band's figure without stopping at 100.07%. A larger blockage, or a few more cells in the band, stops global placement with GPL-0301, which is a loud failure and not a silent one. The lower east region took most of what left the upper east region (57.8% after the tree).
