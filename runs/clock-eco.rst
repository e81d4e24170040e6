Clock ECO on the fourth pass
============================

The fourth pass left three clock faults that only the routed levels showed: two of the partition's L1 read registers saw 307 ps of clock slew at typical against 150, five of the top's tracking-loop registers 303 ps, and the top's tracking-loop curvature paths missed setup by 0.319 ns. A new stage, ``flow/clock_eco.tcl``, mends them on the routed databases of the fourth pass (default build folder), and the ECO now takes out strings of rebuffer cells. This record gives the tools' lines, the causes and the figures before and after.

Causes
------

*Far sinks.* Every register clock pin over 0.12 ns at typical, read on each level's routed database with the sign-off command's parasitics::

    partition  0.310 u_linebuf.g_sram[1].u_sram.rd_data[29]$_DFFE_PP_/CLK  drv clkbuf_6_19_0_clk_regs/X (sg13g2_buf_8) loads 5  drv@461280 820260 pin@556320 340200
    partition  0.186 u_linebuf.b_pixel[12]$_DFF_PN0_/CLK                   drv clkbuf_6_16_0_clk_regs/X (sg13g2_buf_8) loads 6  drv@618720 824040 pin@605760 309960
    top        0.304 u_tracking.tap[0].parity$_DFFE_PN0P_/CLK              drv clkbuf_3_4_0_u_tracking.tap[0].search_clock/X (sg13g2_buf_8) loads 6  drv@3200640 1890000 pin@2105280 1886220
    top        0.249 u_tracking.tap[1].parity$_DFFE_PN0P_/CLK              drv clkbuf_3_2_0_u_tracking.tap[1].search_clock/X (sg13g2_buf_8) loads 6  drv@2865600 1769040 pin@2146560 1878660

(locations in database units, 1,000 to the um; three more top pins from 0.189 to 0.215 ns). Each register hangs straight on a branch net, not a leaf, and stands 500 to 1,100 um from the branch's buffer. In the partition the band's branch buffers all stand at y = 820 to 828 um, just north of the SRAM stack, because the tree's branch points fell over the SRAMs and were legalized past L2; ``clknet_6_19_0_clk_regs`` carries 0.28 pF of wire from there down to the band. The leaf buffers on such branches restore the edge; a register on the branch itself does not.

*Gated branches.* The mean arrival at slow of each clock gate's registers on the top, with the sign-off command's parasitics::

    port (ungated)                       n= 1921 mean 5.359
    u_tracking.u_loop_gate.u_gate        n= 1821 mean 4.815
    u_tracking.tap[0..3].u_search_gate   n=  289 each, mean 5.001 to 5.103
    u_merge.g_tap[3].g_slot[0..7]        n=   45 each, mean 4.852 to 4.910
    u_merge.g_tap[0..2].g_slot[0..7]     n=   45 each, mean 4.996 to 5.170

The tree builder balanced the gated branches against the ungated tree to within 0.56 ns. The failing path launches at ``u_tracking.copies[16]`` (ungated, 5.345 ns) and captures at ``u_tracking.curvature_y[15]`` behind the loop gate (4.313 ns with the derate), so the path lost about 1.0 ns to skew. A trial that put five ``sg13g2_buf_8`` ahead of the loop gate's clock pin, on the routed top with placement estimates under the extracted wires, moved the worst setup slack from -0.48 to -0.21 ns and left hold misses of up to -0.17 ns on scan inputs of the loop's registers, which hold repair takes.

*Rebuffer strings.* The same path carries 12 ``sg13g2_buf_1`` rebuffer cells in a row behind the nand3 ``_39428_``, 1.24 ns of its delay, with 1.22 ns of hold slack through them at fast, so they do nothing for hold. ``remove_buffers`` had stopped the fourth pass's ECO twice with GRT-0703 under the incremental global route. Moving each string's loads to its input net pin by pin and destroying the string's cells and nets lets the global router see each change: a trial on the top's first ECO round took out 71 cells in 4 strings and closed the incremental global route without an error::

    eco: took out 71 rebuffer cells in 4 strings
    bypass test: global route done

Fix
---

``flow/clock_eco.tcl`` opens a routed stage in shift mode with the sign-off command's parasitics of it, as the timing ECO does, and:

* moves each register clock pin that stands more than 250 um from its driver (100 um in the top, from the second try below) with an edge over 0.15 ns at slow to the nearest leaf net of the same clock root and polarity within 150 um, with room under the fanout limit of 8 and a driver arrival within 0.3 ns of the pin's; where none is near, it lays a chain of ``sg13g2_buf_8`` from the driver to the register, at most 250 um apart (the first try put them 250 um apart from the driver, the second spaces them evenly with the last beside the register);
* in the top only, delays each clock gate of ``clk`` whose registers' mean arrives more than 0.10 ns ahead of the ungated registers' mean, by ``sg13g2_buf_8`` cells at the gate's clock pin, about 0.10 ns each, measuring again after each round (up to three);
* repairs hold in shift, then setup and hold in func, legalizes the new cells, closes the incremental global route, routes, protects gates over the antenna ratio and fills.

The ECO rounds (``flow/eco.tcl``) now take out strings of three or more rebuffer cells in this way before their repairs. Their shared procedures moved, unchanged, to ``flow/eco_procs.tcl``.

Partition
---------

Stage ``6_3_clock`` on the second ECO round::

    clock: u_correlator.f_pixels\[40\]$_DFF_PN0_ stood 630 um from its driver; moved to clknet_leaf_254_clk_regs, 127 um away
    clock: u_correlator.f_pixels\[53\]$_DFF_PN0_ stood 469 um from its driver; moved to clknet_leaf_254_clk_regs, 106 um away
    clock: u_correlator.holding\[112\]$_DFF_PN0_ stood 314 um from its driver; moved to clknet_leaf_3_u_correlator.hold_clock, 110 um away
    clock: u_correlator.holding\[114\]$_DFF_PN0_ stood 379 um from its driver; moved to clknet_leaf_3_u_correlator.hold_clock, 105 um away
    clock: u_linebuf.b_pixel\[12\]$_DFF_PN0_ stood 519 um from its driver; moved to clknet_leaf_261_clk_regs, 34 um away
    clock: u_linebuf.g_sram\[1\].u_sram.rd_data\[29\]$_DFFE_PP_ stood 582 um from its driver; moved to clknet_leaf_282_clk_regs, 21 um away
    clock: 6 register clock pins stood more than 250.0 um from their drivers with edges over 0.15 ns at slow

Hold repair added one buffer; the route ended with no violation and no antenna miss. On the result no register clock pin is over 0.12 ns at typical, and sign-off's clocks and slack checks pass. Its electrical check failed on one pin that the stage's route had moved::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_linebuf.g_sram[2].u_sram.u_macro/B_ADDR[8] 0.5991 ns (at most 0.5952)

where the second round had left none over. A third timing round, ``6_4_eco``, runs on the clock stage's extracted wires, and the partition hands off from it. It buffered that input at the pin (``eco: buffered 1 macro inputs over their slew limit``), added 3 hold buffers, found no rebuffer string, and routed with no violation. On its result sign-off's electrical, clocks and slack checks pass.

Top
---

Stage ``6_2_clock`` on the first ECO round::

    clock: u_tracking.pair\[1\].u_divider_x.remainder\[4\]$_DFF_PN0_ stood 640 um from its driver; fed through 2 chain buffers
    clock: u_tracking.tap\[0\].parity$_DFFE_PN0P_ stood 1092 um from its driver; fed through 4 chain buffers
    clock: u_tracking.tap\[1\].parity$_DFFE_PN0P_ stood 821 um from its driver; fed through 3 chain buffers
    clock: u_tracking.tap\[2\].total_low\[6\]$_DFF_PN0_ stood 456 um from its driver; moved to clknet_3_0_0_u_tracking.tap\[2\].search_clock, 96 um away
    clock: u_tracking.u_loop_gate.u_gate, 1821 registers at 4.815 ns, 0.558 ns early: 5 buffers
    clock: u_tracking.u_loop_gate.u_gate                     1821 registers at a mean of 5.303 ns

with 123 buffers at 38 gates in all (the 32 merge slots' gates 2 to 5 each, the search gates 2 or 3 and one more on tap 3's, the count gate 2), which brought every gate's mean to within 0.09 ns of the ungated registers' 5.373 ns. Hold repair then added 61 buffers, and setup repair, with its 0.05 ns margin, stopped at +0.04 ns on placement estimates for the changed nets (RSZ-0062). The route ended with no violation, and 4 diodes. The stage's saved stamp was discarded: the partition's views were written again while the stage ran, and its stamp would have named them, though the stage read the earlier ones. A second timing round, ``6_3_eco``, runs on the clock stage's extracted wires, with the rebuffer strings taken out first, and the top hands off from it.

First try. The second timing round took out the 71 rebuffer cells in 4 strings, added 32 hold buffers in shift mode, and hung each partition's clock pin 0.33 to 0.43 ns later, with two or three ``sg13g2_buf_8``, since the balance had raised the registers' mean (``eco: u_tap0/clk arrives at 2.359 ns for 2.708 ns``, then 2.690 after 2 buffers). Its route ended with no violation and no antenna miss. Sign-off's ``--only parasitics,slack,clocks,electrical`` on the result::

    FAIL  electrical   19 of 20 items passed, 157 s
            fail pending/*: nothing fails under the pending row rex_top:electrical: remove the row
    FAIL  slack        42 of 43 items passed, 161 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row rex_top:slack:setup/func/slow_1p08V_125C: remove the row
    OPEN  clocks       14 of 16 items passed, 353 s
            fail slew/func/typ_1p20V_25C: 209.31 ps (at most 150), u_tracking.tap[0].history[0]$_DFF_PN0_/CLK; 2 of 6471 pins over
    figures: period_ns=8.47 setup_slack_ns=0.3083 hold_slack_ns=0.042607

Setup went from -0.319 to +0.308 ns and the electrical miss at ``u_tap0/cfg_lattice_px[14]`` is gone; the two FAIL lines are the pending rows that the pass left stale. The two registers left over 150 ps stand 215 um from their branch's buffer, inside the stage's 250 um distance, on a search gate's branch that drives seven loads. The top's distance is now 100 um, and a chain's last buffer stands beside its register, so that a register nearer than the chain spacing gets one buffer. The top's clock stage and second timing round were run again with that change.

Second try. The clock stage on the first ECO round, with the top's 100 um distance::

    clock: u_tracking.pair\[1\].u_divider_x.remainder\[4\]$_DFF_PN0_ stood 640 um from its driver; fed through 3 chain buffers
    clock: u_tracking.tap\[0\].history\[0\]$_DFF_PN0_ stood 223 um from its driver; moved to clknet_leaf_45_u_tracking.tap\[0\].search_clock, 57 um away
    clock: u_tracking.tap\[0\].history\[12\]$_DFF_PN0_ stood 117 um from its driver; fed through 1 chain buffers
    clock: u_tracking.tap\[0\].parity$_DFFE_PN0P_ stood 1092 um from its driver; fed through 5 chain buffers
    clock: u_tracking.tap\[1\].parity$_DFFE_PN0P_ stood 821 um from its driver; fed through 4 chain buffers
    clock: u_tracking.tap\[2\].total_low\[6\]$_DFF_PN0_ stood 456 um from its driver; moved to clknet_3_0_0_u_tracking.tap\[2\].search_clock, 96 um away
    clock: 6 register clock pins stood more than 100.0 um from their drivers with edges over 0.15 ns at slow

The balance was as in the first try (123 buffers at 38 gates), hold repair added 61 buffers, setup repair stopped at +0.04 ns on estimates (RSZ-0062), and the stage added 197 cells and 4 diodes and routed with no violation. The second timing round took out the same 71 rebuffer cells, added 31 hold buffers in shift mode, hung the partitions' pins with 2, 2, 2 and 3 ``sg13g2_buf_8`` (2.666 to 2.748 ns for a target of 2.706 ns), buffered 41 nets for slew and fanout, and routed with no violation and one diode. Sign-off's ``--only parasitics,slack,clocks,electrical`` on the result::

    FAIL  electrical   19 of 20 items passed, 132 s
            fail pending/*: nothing fails under the pending row rex_top:electrical: remove the row
    FAIL  slack        42 of 43 items passed, 134 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row rex_top:slack:setup/func/slow_1p08V_125C: remove the row
    FAIL  clocks       16 of 17 items passed, 268 s
            fail pending/slew/*: nothing fails under the pending row rex_top:clocks:slew/*: remove the row
    figures: period_ns=8.47 setup_slack_ns=0.30487 hold_slack_ns=0.042427

Every item of the three checks passes but the pending rows that they leave stale, which are removed.

Build folder
------------

The stages ran in the fourth pass's build folder. The ECO's procedures moved to ``flow/eco_procs.tcl`` and the rebuffer strings' removal came into ``flow/eco.tcl`` and ``flow/repair.tcl`` after the partition's first two rounds, the top's clock tree and the top's first round had run, so those results were kept with ``make -o``; a rebuild from the checkout runs the removal in every round, which these results lack. The partition's clock stage ran before the top's distance and the chain spacing changed in ``flow/clock_eco.tcl``. It laid no chain, and the partition's distance is unchanged, so the change does not concern it, but its stamp no longer matches the script; it was kept with ``make -o``.

Whole runs and the project's checks
-----------------------------------

On these layouts (partition ``6_4_eco``, top ``6_3_eco``):

* The partition's whole sign-off run: ``SIGNOFF OPEN rex_tap (not signed off): 29 passed; open: mutants``. Setup +0.314 ns, hold +0.052 ns, worst clock slew 105.7 ps at typical, IR drop 0.23%, DRC with the kit's extra rules clean (49 minutes), LVS clean, gate simulation 24 of 24, mutants 25 of 30 (the same draw and survivors as before).
* The top's whole run: ``SIGNOFF FAIL rex_top (not signed off): 28 passed; failed: record; open: mutants, levels``. Setup +0.305 ns, hold +0.042 ns, worst clock slew 95.8 ps, IR drop 0.13%, DRC (main decks) and LVS clean with the partition as a black box, gate simulation 24 of 24, mutants 23 of 30. The record check compared the run with ``runs/signoff.csv``, which held the third pass's figures (setup -0.118 ns, hold -0.291 ns); a second whole run with ``--record`` wrote this pass's figures there and reads ``SIGNOFF OPEN rex_top (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults, record``, with the same figures. Levels is open because the partition's report says OPEN.
* ``make flat-timing``: func at slow passes (setup +0.106 ns, hold +0.082 ns), shift at slow passes; func and shift at fast fail by 2 ps of hold at two of ``u_tap3``'s pixel input registers (``signoff/pending``, row flat-timing). The worst setup path at slow runs inside the top, from a station to ``u_tracking.tap[1].left[23]``, where the sign-off command reads +0.305 ns on the same path. OpenROAD with the partitions' Liberty views and the same parasitics also reads +0.106 ns (launch clock 5.4315 against 5.3934 ns, data 7.118 against 6.984 ns), with about 1% more capacitance on every net and 0.3% to 1.5% more delay in every stage. The sign-off command reads the cell Liberty of the flow scripts' platform folder (``sg13g2_stdcell_slow_1p08V_125C.lib``, revision 0.1.3 of June 2025), while the flow and the project's scripts read the kit's own under ``$PDK_ROOT`` (revision 0.1.4 of November 2025), which differs in pin capacitances among other lines (7,066 lines of ``diff``). OpenROAD with the platform folder's Liberty in place of the kit's reads this path as sign-off does, to the picosecond (data arrival 12.3775 ns, slack +0.3049 ns), so the whole difference is the library's revision.
* ``make scan-flush`` passes on all 20 chains; ``make compare-netlists`` passes (4,608 records, 2,383 stream entries, worst latency 24 cycles on both kits); ``make current-density`` passes (64.7% and 58.6% of the Metal1 limit); ``make utilization`` meets every target (regions 54.4% to 59.3%).
* ``make handoff`` builds every view once its Liberty clean-up accepts the 0.6 ns edge limit that the partition's views give the supply ports too (it stopped with ``liberty: found 0 supply pins``). ``handoff-views`` passes; ``handoff-timing`` fails as before: the Liberty views read up to 0.329 ns (partition) and 0.432 ns (top) optimistic at input setup at slow.
