Fourth pass: spaced SRAMs, port buffers and test-control trees
===============================================================

The fourth pass lays both levels out again from their floorplans, in a new build folder (``make`` with the default ``BUILD=build``). The partition's RTL is that of the third pass (its synthesized netlist is identical); the top's RTL adds STATUS bit 18, which carries the partitions' ``stat_illegal`` outputs through the stations (commit f127f28). The partition was built on the flow of commits f792ffe to 33bb2b5; the top was laid out up to its route on the partition's early views (``TOP_VIEWS=build/rex_tap/early``, from the partition's clock tree), and its ECO reads the routed partition's views.

SRAM spacing
------------

At the top, the kit's DRC found 4,136 M2.b and 16 NW.b markers where SRAMs L1 (R0) and L2 (MX) abutted inside each partition. The partition's own runs take its SRAMs as black boxes and could not see them. The floorplan target script (``flow/check_targets.tcl``) now fails on any two macros closer than 1 um. On the third pass's placement it reads::

    target MISSED: macros u_linebuf.g_sram\[1\].u_sram.u_macro and u_linebuf.g_sram\[2\].u_sram.u_macro stand 0.00 um apart, at least 1 um

Every SRAM now stands on a row boundary (y = 3.78, 366.66 and 589.68 um), which puts L1 and L2 3.25 um apart, the first row boundary more than the 0.62 um of NW.b above L1. The band between L0 and L1 is 13 um taller (123 um between the halos), since the third pass routed it at 61.0%, and the outline is seven rows taller (1,229.76 x 1,632.96 um, 2,008,149 um2 against the ceiling of 2,010,000). On the new global placement the script reads::

    target met: macros u_linebuf.g_sram\[1\].u_sram.u_macro and u_linebuf.g_sram\[2\].u_sram.u_macro stand 3.25 um apart, at least 1 um
    target met: region band at 50.0% is at most 60%
    target met: region east_upper at 51.5% is at most 60%

Port buffers
------------

Both levels have a stage that puts a ``sg13g2_buf_4`` at every port but the clocks, placed at the pin, and keeps the port's net from repair (``flow/ports.tcl``; ``4_2_ports`` on both levels). ``buffer_ports`` skips ports tied to a constant and nets that are kept from repair; those get a buffer of their own. The partition got 353 buffers (3 of them on the constant record bits ``clu_data[25:27]``), the top 290 (8 beside ``buffer_ports``). The top's pixel ports keep both of their buffer's nets kept, and their buffers stand in a row laid under each partition's pixel pins, 2.52 um below the partition, so that each pixel net still runs straight up from its port. The top buffers its ports after its scan chains are stitched, because the stitcher joins the scan ports' own nets (it stopped with ODB-0373 on a kept ``scan_en``). The mask SRAMs' 64 outputs get a buffer at their pins in the same stage.

Three tries failed before the stage held: with the buffers themselves kept from repair, ``repair_design`` could not buffer a logic net in front of one (RSZ-3006); the supply nets reach every buffer's supply pins, and the first version marked them kept too, so that every later ``global_connect`` skipped them (ODB-0379); and ``buffer_ports`` took the pixel ports once their nets were freed and left the net from the buffer to the partition's pin open to repair.

Test-control trees
------------------

``scan_en`` and ``test_mode`` are held by case analysis in both modes, so timing repair never saw their loads, and the third pass left 29 clock-gate enables at up to 4.14 ns of slew. The top's new stage ``4_3_test_tree`` builds each as a tree by recursive bisection of its sinks, with the kit's fanout of 8, repeats its long wires with the controls free, and fails on any standard-cell pin over 1.0 ns of slew in shift mode (40% of the enables' 2.5 ns limit). The clock stage rebuilds the trees over the clock gates that repair cloned. The stage's own check stopped the first two tries::

    test_tree: test_tree_scan_en_3_1/A slew 3.214880 ns
    test_tree: _42886_/B slew 4.535098 ns

since the trunk buffers stood at their loads' centres 2.5 mm from the port's buffer, and ``test_mode``'s eleven loads spanned the die on one net. With ``repair_design -slew_margin 60`` on the trees::

    test_tree: scan_en reaches 7686 pins, worst slew 0.617 ns against 1.0
    test_tree: u_tap0/test_mode (a partition's pin, held to its own limit by sign-off) slew 1.306178 ns

Hold in both modes
------------------

Hold was repaired on the func constraints only, so the third pass's top missed shift-mode hold by 0.291 ns on ``rst_n`` into its synchronizer, whose bypass only shift mode times. The ECO now opens its stage in shift mode alone, repairs hold there, and then reads the func constraints over the shift ones for every other repair; the other order would keep func's hold exception on the reset ports. On the partition's first round the shift-mode pass put 24 buffers on scan inputs that missed by up to 0.037 ns::

        0 |       0 |       0 |            0 |    +0.0% |  -0.037 |  -0.054 | u_resampler.g_seam[21].word[13]$_DFF_PN0_/SCD
    final |       0 |      24 |            0 |    +0.0% |   0.030 |   0.000 | u_lattice.row_fy[7]$_DFFE_PN0P_/SCD

A first version also repaired shift-mode hold in the top's clock stage, with the shift constraints read over the func ones. There they found 1,129 scan-input endpoints down to -0.477 ns, which shift mode alone does not show (the third pass's sign-off passed shift hold but for the reset bypass), and the 1,054 buffers that repair put there took func setup from +0.031 to -0.61 ns. The clock stage now repairs hold in func only, and was run again.

Rebuffer strings and the partitions' clock pins
-----------------------------------------------

The third pass's worst top path ran through an ``o21ai_1`` at a 1.71 ns edge and 18 ``buf_1`` rebuffer cells in a row, about 1.9 ns of delay on a setup path. The clock stage and the ECO now take out every string of three or more rebuffer cells (``flow/repair.tcl``), clear the wire of the net that is left, and repair setup again, so the driver is sized. The ECO also hangs each partition's clock pin on the routed partition's latency, with buffers at the pin, because the early views read 2.56 ns where the routed partition reads less (0.17 ns less on the third pass).

Partition results
-----------------

The partition routed clean in the detailed router's first pass (0 violations, 0 antenna violations), and its two ECO rounds added 80 and 13 cells. The first round's shift-mode hold repair is described above; in func it buffered 32 SRAM inputs over their slew limit and 7 drivers over their load. Its second round, on the first round's extracted wires, started at -0.07 ns of setup and found nothing left at the SRAM inputs. The second round was lost once and run again from the first round's database: ``flow/eco.tcl`` was edited while it ran, and OpenROAD, which reads a script as it goes, stopped on a shifted line after it had saved the database (``invalid command name "gestion.rpt"``), so make deleted the result.

The whole sign-off run (``signoff run signoff/rex_tap.toml -D build=build``) says FAIL only for the pending row of the electrical check, which nothing fails any more, and OPEN for mutants and clock slew::

    SIGNOFF FAIL rex_tap (not signed off): 27 passed; failed: electrical; open: mutants, clocks; not applicable: frozen, rebuilt, levels, faults
            fail pending/*: nothing fails under the pending row rex_tap:electrical: remove the row
            fail slew/func/typ_1p20V_25C: 306.86 ps (at most 150), u_linebuf.g_sram[1].u_sram.rd_data[29]$_DFFE_PP_/CLK; 2 of 7238 pins over

.. list-table::
   :header-rows: 1

   * - Partition
     - Third pass
     - Fourth pass
   * - Outline
     - 1,229.76 x 1,606.50 um
     - 1,229.76 x 1,632.96 um (2,008,149 um2)
   * - Closest SRAMs (L1 to L2)
     - 0.00 um
     - 3.25 um
   * - Standard-cell area (fill aside)
     - 827,375 um2
     - 837,282 um2
   * - Regions (band, lower east, upper east, main)
     - 61.0%, within 54.8% to 61.0%, 60.2%
     - 54.4%, 54.6%, 59.3%, 55.3%
   * - Setup, hold (sign-off, worst of every mode and corner)
     - +0.445, +0.065 ns
     - +0.302, +0.051 ns
   * - Electrical
     - 0.634 ns of slew at L2's A_DIN[16] against 0.595; 101 ports without a buffer
     - passes
   * - Clock slew at typical
     - 404 ps on 2 pins
     - 307 ps on 2 pins (L1's read registers in the band)
   * - Mutants
     - 24 of 30
     - 25 of 30, with the bench of this pass
   * - DRC with the extra rules, LVS, antenna, routing, IR drop, power
     - pass
     - pass (power 44.6 mW)

The two clock pins hang straight on a level-6 branch whose buffer stands at x = 461, y = 820 um, north of the SRAM stack and 480 um from them: the tree builder's branch point fell over the SRAMs and was legalized beyond L2. A buffer in the band for that branch, or a tree whose branch points stay off the SRAMs, is the fix, and neither was tried. The routed partition's mean register latency is 2.354 ns at slow (the sign-off command's ``mean_clock_arrival`` with its own parasitics), 0.205 ns less than the early views' 2.559 ns. Over the 7,250 register clock pins at slow, the arrival runs from 2.23 ns (1st percentile) through 2.48 ns (median) to 3.12 ns (99th percentile) and 3.15 ns at most; one pin has no arrival (-INF in the report), which was not traced. The top's clock plan counts from the mean, so this 0.9 ns spread falls on the partition's own budgets.

Top
---

The top was laid out on the partition's early views up to its route, so that it could start while the partition routed. The clock stage hung the partitions' pins as on the third pass and again delayed the register tree at its root, here by 0.85 ns (mean latency 4.64 ns at slow), since tap 0's pin could not be reached before 2.00 ns for a target of 1.20 ns. It ended at +0.03 ns of setup and +0.01 ns of hold with estimated parasitics. The route was clean after its antenna round (26 nets, then none).

The ECO read the routed partition's views and the sign-off command's parasitics of the route. In shift mode alone it found hold misses down to -0.47 ns and put 7 buffers there. The partitions' clock pins arrived 0.21 to 0.39 ns early for the routed partition's latency (2.354 ns) and were hung again within 25 ps::

    eco: u_tap0/clk arrives at 2.009 ns for 2.400 ns
    eco: u_tap0/clk arrives at 2.411 ns for 2.400 ns after 3 buffers

In func, ``repair_design`` buffered 410 nets (639 buffers), most of them for the new 0.6 ns edge limit at the partitions' inputs, and setup repair stopped at -0.172 ns with its 0.05 ns margin on ``u_tracking.curvature_y[24]`` (RSZ-0062). The round added 988 cells. The abstract's antenna areas showed 140 nets over the ratio after the round's first route; 187 diodes, and two more rounds, cleared them. A first try of the round stopped when it took out strings of rebuffer cells under the incremental global route (GRT-0703), twice, the second time with the strings' wires cleared first; the ECO now leaves the strings to the clock stage. A buf_2 into a partition's 0.13 pF clock pin overshot its target by up to 0.24 ns in that try, so the pins are hung with buf_8.

The top's sign-off checks of this pass (``signoff run signoff/rex_top.toml -D build=build --only slack,electrical,clocks,antenna,routing,macros,placement,grid,corners,parasitics,sdc,constrained,exceptions``, and ``--only drc`` in a folder of its own) read::

    fail setup/func/slow_1p08V_125C: -0.31934 ns (at least 0), u_tracking.copies[16]$_DFF_PN0_/Q to u_tracking.curvature_y[15]$_DFF_PN0_/D; 5 of 14105 endpoints miss, by 0.6043 ns in all
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_tap0/cfg_lattice_px[14] 0.6304 ns (at most 0.6)
    fail slew/func/typ_1p20V_25C: 302.93 ps (at most 150), u_tracking.tap[0].parity$_DFFE_PN0P_/CLK; 5 of 6471 pins over

.. list-table::
   :header-rows: 1

   * - Top
     - Third pass (first ECO round)
     - Fourth pass (first ECO round)
   * - Setup, func, slow
     - -0.118 ns on 1 endpoint
     - -0.319 ns on 5 endpoints (tracking loop)
   * - Hold, shift
     - -0.291 ns (reset bypass)
     - passes
   * - Electrical
     - scan-enable slew to 4.14 ns on 29 pins, mask SRAM outputs to 79 fF, 59 ports without a buffer
     - 1 partition input at 0.630 ns against the views' new 0.6 ns
   * - Clock slew at typical
     - 197 ps on 1 pin
     - 303 ps on 5 pins (tracking loop)
   * - Antenna
     - passes, without the partitions' pins
     - passes, with the partitions' pins
   * - DRC (main decks)
     - 4,136 M2.b and 16 NW.b markers inside the partitions
     - none (590 rules; the partition as a black box that its own run passed)
   * - Standard-cell area
     - 783,774 um2
     - 814,455 um2

The setup miss is the tracking loop's again: the clock stage took out the rebuffer strings (none were left after it), but the loop's gate ``u_tracking.u_loop_gate`` still clocks 1,821 registers late against the loop's free registers, and no second ECO round was run. The top's LVS, power, IR drop, gate simulation, levels and the project's flat timing, current density and hand-off checks were not run on this pass's top before the pass was recorded; its flat timing follows.

What failed or went unchecked
-----------------------------

Besides the lost and restarted runs above: a settings edit for the test-control trees made make start the top's floorplan again, and the floorplan and power grid that it had written in the first seconds, from the same inputs but the tree settings, were given back their old dates (2_floorplan 22:33:50, 3_pdn 22:33:55) rather than run again. The top's first build on the early views also began to rebuild the partition's port stage, since the early views hang on the partition's stages, and was stopped within 30 seconds; the top's stages then ran with ``make -o`` on the early views and on the partition's results, whose inputs had changed only in ways that did not concern them (``flow/ports.tcl`` in code that the partition does not run, the top's RTL, ``flow/eco.tcl`` after the partition's rounds). ``flow/ports.tcl`` and ``flow/repair.tcl`` were given dates before the stages that used them for the same reason. None of this pass's results before the content stamps came in (commit fe56b71) have stamps.

Flat timing
-----------

``make flat-timing`` on this pass's sign-off netlists and parasitics (the partition's whole run and the top's checks above) fails on one path inside the top and passes everywhere else::

    flat timing FAIL: worst setup slack -0.481 ns is negative
    flat timing FAILED in mode func at corner slow_1p08V_125C: 1 faults
    flat timing PASSED in mode shift at corner slow_1p08V_125C
    flat timing PASSED in mode func at corner fast_1p32V_m40C
    flat timing PASSED in mode shift at corner fast_1p32V_m40C

.. list-table::
   :header-rows: 1

   * - Func, slow
     - Third pass, flat
     - Fourth pass, flat
     - Fourth pass, with the partitions' Liberty views (sign-off)
   * - Worst setup
     - -0.270 ns (tracking loop)
     - -0.481 ns (tracking loop, ``u_tracking.copies[16]`` to ``curvature_y[15]``)
     - -0.319 ns on the same path
   * - Worst hold
     - -0.010 ns (u_tap0's output into station 0)
     - +0.122 ns
     - passes
   * - u_tap0 output hold
     - -0.010 ns
     - +0.353 ns
     - passes
   * - Least partition crossing setup
     - +0.833 ns (u_tap3 input)
     - +1.439 ns (u_tap3 output)
     - passes

Every crossing of a partition's edge now passes flat. On the third pass, station 0's register was clocked 0.95 ns after u_tap0's output register, whose partition clock pin had been hung at the top's mean latency while the station, at the strip's west end, stood late against that mean; the output's hold then rested on the register's clock-to-output alone. This pass puts a port buffer between them on both sides and hangs the partitions' pins on the routed partition's latency, and the same path holds by 0.353 ns. The setup miss is inside the top: the flat clock reaches the tracking loop's launch register later than its capture register, and the Liberty-view timing reads the same path 0.16 ns better. Why the two analyses differ on a path that crosses no partition was not traced.
