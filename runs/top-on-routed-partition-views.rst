Top on the routed partition's views
===================================

The third pass lays the top out again from its floorplan, on the routed partition's abstract, Liberty views and latency (flow of commit 5e4fc3e), and gives both levels a second ECO round. It was built in a second build folder (``make BUILD=build2``), so that the second pass's top could finish its DRC run in the first. The partition's database up to its first ECO round is the second pass's (layout of commit 5cf2a05); its views were written again from the new final database.

Pixel nets over the partitions
------------------------------

On the second pass's top, the net of the port ``pix0_data[2]`` (at x = 772.7 um on the south edge) ran to a hold buffer in the strip, 1.6 mm north, and back to the partition's pin at x = 772.2 um, 10 um above the port. Read from the routed database::

    pix0_data[2] port -> 772700 0
       ANTENNA_39/A 761180 1637310
       hold17913/A 761085 1642220

Repair buffers on the pixel nets can only stand in the strip, since the channel under the partitions has no rows. Those detours were the top's signal wires on TopMetal1, over the partitions, where the detailed router of the second pass spent 82 iterations and left its last markers, where the ECO's route did not converge (11 to 31 violations, all on TopMetal1) and where sign-off found its one spacing marker (``net17923`` against ``pix0_data[2]``). The floorplan now sets the 56 pixel nets dont_touch. Global-route demand on TopMetal1 fell from 19,398 to 351, and the detailed route of the new top ended at no violation in 10 iterations (5 before the antenna round), against 82 before::

    [INFO DRT-0199]   Number of violations = 16572.
    [INFO DRT-0199]   Number of violations = 3157.
    [INFO DRT-0199]   Number of violations = 2256.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

The partitions must then meet hold at these pins on the top's clock alone, which the next section is about.

Partition clocks by measurement
-------------------------------

The top's tree hangs each partition's clock pin on an early branch, so that its registers (2.42 ns behind the pin at slow) land at the top's mean register latency. The procedure chose the branch by its driver's arrival and left out the new buffer and its wire. With the routed partition's views, the first tree put tap 3's pin at 2.18 ns for a target of 1.38 ns (0.67 ns of it in the buffer beside the pin and the wire to it), and the pixel inputs, now without repair, missed hold after the tree::

        0 |       0 |       0 |            0 |    +0.0% |  -0.510 | -95.113 | u_tracking.copies[8]$_DFF_PN0_/SCD
    final |       0 |      39 |            0 |    +0.0% |  -0.380 |  -8.657 | u_tap3/pix_data[6]

    u_tap3/pix_data[6] (rex_tap)            3.99    3.61   -0.38 (VIOLATED)

``attach_macro_clocks`` (``flow/clock.tcl``) now measures the pin after each hook-up and moves the buffer to a branch earlier or later by the error, up to five tries. That alone brought tap 1 to 1.31 ns, but tap 0, 2.1 mm from the clock port, reached 1.86 ns at best. A chain of buffers every 200 um (the tree's buffer distance) from the branch to the pin brought taps 1 to 3 to 1.38, 1.42 and 1.52 ns, and tap 0 to 2.04 ns, 0.66 ns late even from the port's own net. The top's stage then delays the register tree at its root by that lateness plus 50 ps (eight sg13g2_buf_8: one delay cell overshot by 0.41 ns), which takes the registers' mean from 3.80 to 4.48 ns at slow, and hangs the partitions again::

    clock: clk delayed by 8 cells to a mean register latency of 4.48 ns (target 4.46 ns)
    clock: u_tap0 clk on clk_root_delay_net_5 through 12 chain buffers and macro_clock_buffer_0, pin at 2.08 ns for a target of 2.06 ns
    clock: u_tap1 clk on delaynet_63_clk through 6 chain buffers and macro_clock_buffer_1, pin at 2.01 ns for a target of 2.06 ns
    clock: u_tap2 clk on clknet_1_0_1_clk through 3 chain buffers and macro_clock_buffer_2, pin at 2.08 ns for a target of 2.06 ns
    clock: u_tap3 clk on clk_root_delay_net_3 through 10 chain buffers and macro_clock_buffer_3, pin at 2.08 ns for a target of 2.06 ns

The mask SRAMs' pins landed at 3.85 and 3.82 ns for a target of 3.88 ns. The pixel inputs left the worst hold list after the tree (worst hold -0.30 ns at ``u_tracking.stream_row[17]``, estimated parasitics), and global route ended at -0.00 ns setup and -0.07 ns hold, with no overflow. The same procedure ran on the partition's placed database as a trial (not kept: the partition's layout of this pass keeps its second-pass tree), and hung the three line-buffer SRAMs within 30 ps of their target.

The 0.68 ns added at the top's root adds 5% of itself to each derated clock path that the partitions' pins and the top's registers do not share.

New nets in the ECO
-------------------

The ECO stage reads the sign-off command's per-corner parasitics. Nets that repair made or split had none, and the timer judged them with no wire at all (``[WARNING EST-0027] no estimated parasitics. Using wire load models.``). The 1.78 ns slew at L1 and L2's ``A_DIN[29]`` of the second pass came from such a net: the first round's ``load_slew15138``, a sg13g2_buf_1, drove 450 um of wire to both SRAMs' pins. The ECO now estimates every net from the placement and reads the extracted wires over the estimates once the incremental global route has started (before it, repair stopped with ``[ERROR EST-0104] inconsistent parasitics state``); the slack it reads is unchanged (0.28 ns setup and 0.03 ns hold on the partition's first round, with and without the estimates).

A second round on the first round's extracted parasitics (``6_2_eco``) took the partition's worst slew at the SRAM inputs from 1.777 to 0.882 ns (L2's ``B_ADDR[7]``), but 27 pins stayed over at slow and the two capacitance items stayed at 309 and 302 fF: repair_design reported 25 slew and 13 capacitance misses and inserted two buffers. On ``B_ADDR[7]`` a sg13g2_buf_4 drove 0.35 pF with a 0.57 ns edge, and the wire added 0.19 ns and took the edge to 0.88 ns at the pin::

     2    0.35    0.57    0.47    4.51 ^ place10809/X (sg13g2_buf_4)
                  0.88    0.19    4.70 ^ u_linebuf.g_sram[2].u_sram.u_macro/B_ADDR[7] (RM_IHPSG13_2P_512x32_c2_bm_bist)

The stage now puts a sg13g2_buf_4 beside each macro input that is over its slew limit at slow, and a sg13g2_buf_8 beside each driver over its capacitance limit (``buffer_limit_misses`` in ``flow/eco.tcl``). On the partition's second round it placed 26 and 2.

Ports
-----

The top's placement now buffers its ports (``buffer_ports -inputs -outputs``: 80 input and 146 output buffers) ahead of global placement, for sign-off's port buffer check. The pixel nets, dont_touch since the floorplan, get none, and sign-off still counts 59 ports without a buffer: 56 pixel ports, since it counts the partition's pin as logic, and 3 others whose names were not read out (its list shows the first five).

The top's ECO and a second round
--------------------------------

The top's first ECO round, on the sign-off command's parasitics of the routed database, started at -0.55 ns setup and -0.05 ns hold (the ECO's own reading with its margins), inserted 50 buffers for slew, capacitance and fanout, 31 for setup (-0.039 ns left, ``RSZ-0062``) and 80 for hold, 166 cells in all. Its detailed route went from 2,240 violations to none in four passes, where the second pass's ECO had not converged in 50. Its first run stopped at the final placement check (``[WARNING DPL-0011] Padding check failed (4).`` on the four partitions): the stage had unlocked the partitions with the cells it had locked, and a trial on the routed top that set them PLACED reproduced the failure. The stage now leaves macros' status alone, and the second run saved the database.

On the sign-off command, the top's first round gave setup -0.118 ns on one endpoint and met hold in func, but missed hold in shift on the reset port's bypass into its synchronizer (-0.291 ns at slow), left the scan enable's net at 4.14 ns of slew at the tracking loop's search gates (case analysis holds scan_en at 0 in every repair) and left five mask SRAM outputs at up to 79 fF against 64 (the capacitance step skipped macros' pins). A second round (``6_2_eco``) releases the test controls for slew and capacitance repair, buffers macro outputs too, and puts a delay cell ahead of each reset synchronizer's first stage. It added 45 cells (6 buffers for slew and capacitance, 5 beside drivers over their load, 1 hold buffer, 2 delay cells ahead of the reset synchronizers) and routed clean in four passes (475, 78, 60, 0 violations). Judged by ``signoff run --only slack,electrical,clocks,antenna,routing,placement,structure,equiv -D stage=6_2_eco``::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_mask_store.u_bank1.u_macro/A_DOUT[22] 68.17 fF (at most 64)
    fail setup/func/slow_1p08V_125C: -0.34828 ns (at least 0), u_tracking.copies[14]$_DFF_PN0_/Q to u_tracking.curvature_x[4]$_DFF_PN0_/D; 2 of 14075 endpoints miss, by 0.3869 ns in all

Shift hold and every slew item passed. The worst path runs through an o21ai_1 that drives 114 fF at a 1.71 ns edge and then a string of 14 sg13g2_buf_1 ``rebuffer`` cells::

     1  113.6485    1.7098    1.3511    7.1253 ^ _40029_/Y (sg13g2_o21ai_1)
     1    5.6075    0.0513    0.1386    8.5845 ^ rebuffer18757/X (sg13g2_buf_1)
     ...
     1    6.5050    0.0553    0.1145   10.1145 ^ rebuffer18744/X (sg13g2_buf_1)

The first round's worst path has the same gate and a string of 13 (``rebuffer18626`` to ``rebuffer18638``). Setup repair builds such strings and then fails on them; removing them was not tried. The hand-off stays at the first round.

Figures
-------

===========================================  ===========================  ===========================
Sign-off                                     Second pass                  Third pass
===========================================  ===========================  ===========================
Top setup, func slow (ns)                    -0.490 (137 endpoints)       -0.118 (1 endpoint)
Top hold, func slow / fast (ns)              -0.234 / -0.114              +0.149 / +0.036
Top hold, shift slow (ns)                    -0.234                       -0.291 (reset bypass)
Top slew misses at slow                      16 pins, up to 2.694 ns      29 pins, up to 4.142 ns
Top capacitance misses at slow               32 pins, up to 369 fF        5 SRAM outputs, up to 79 fF
Top ports without a buffer                   163                          59
Top antenna nets                             5                            0
Top routing markers                          1 (TopMetal1 spacing)        0
Top macros check                             fails (early abstract)       passes
Top LVS                                      stops (no partition run)     passes
Top DRC (kit's main decks)                   not finished                 4,136 M2.b and 16 NW.b markers
Top clock slew over 150 ps (typical)         2 pins, 295 ps               1 pin, 197 ps
Partition setup / hold (ns)                  +0.408 / +0.062              +0.445 / +0.065
Partition slew misses at slow                28 pins, up to 1.777 ns      1 pin, 0.634 ns
Partition capacitance misses                 2 (309 fF)                   0
Partition antenna nets                       1                            0
Flat timing, func slow setup / hold (ns)     -1.075 / -0.385              -0.270 / -0.010
===========================================  ===========================  ===========================

Commands
--------

The third pass was built beside the second, in a second build folder, so that the second pass's top could keep its DRC run. The partition's folder took a copy of the second pass's stages up to its first ECO round. Make decides by file dates, and several scripts changed under stages that they did not concern this time, so stages were run with ``make -o`` for the files that were not to be remade, for example::

    make BUILD=build2 -o build2/rex_tap/6_1_eco.odb build2/rex_tap/final.gds build2/rex_tap/rex_tap.lef
    make BUILD=build2 -o build2/rex_tap/rex_tap.lef -o build2/rex_tap/rex_tap_slow.lib \
        -o build2/rex_tap/rex_tap_fast.lib -o build2/rex_tap/rex_tap_typ.lib TOP_FINAL_STAGE=6_1_eco build2/rex_top/final.gds
    signoff run signoff/rex_tap.toml -D build=build2 --out build2/signoff/rex_tap -j 5

The partition's views were written again from its new final database; the abstract is the same file as the one that the top was laid out on (its obstructions are the outline), and the mean register latency moved from 2.4193 to 2.4197 ns at slow. Two runs were lost on the way: an edit of ``flow/eco.tcl`` while the partition's second round was running ended that run with ``[ERROR STA-0341] incomplete command at end of file`` after its detailed route, and a make run that lacked one ``-o`` started to rebuild the partition's clock tree and was stopped before it wrote the database.

The top's DRC
-------------

With the kit's main decks only (``[decks] extra_rules = false``), the third pass's top took 95 minutes and failed on 4,136 Metal2-space and 16 NWell-space markers, every one at the shared edge of the line-buffer SRAMs L1 and L2 in each partition (run record Third pass: report excerpts). The partition's settings place L1 (R0) at y = 353.55 um and L2 (MX) at 573.32 um, one SRAM height apart, so the two kit macros abut and their Metal2 and NWell shapes stand 0.01 um apart across the edge. The partition's own runs take the SRAMs as the kit's black boxes and pass; the top checks them inside the partition's GDS. The cure is a gap of at least 0.62 um between L1 and L2 in the partition's floorplan, which needs the partition laid out again.
