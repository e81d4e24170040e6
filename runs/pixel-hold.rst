Pixel hold and the kit's Liberty at sign-off
=============================================

After the clock ECO the fourth pass had two faults between the levels: flat timing missed hold by 2 ps at the fast corner at two of ``u_tap3``'s pixel input registers, and the sign-off command read the cell Liberty of another revision than the flow and the project's scripts (run record Clock ECO on the fourth pass). This record gives the tools' lines, the causes, the fixes and the figures before and after. Every run here was made in the default build folder on the fourth pass's layouts (partition RTL of commit 8723bdc, top RTL of commit f127f28, bench of commit d04941c); the flow is that of commit 09be4ab, with the sign-off configurations of commit 9ae1932.

Causes
------

*Pixel hold.* Flat timing (``make flat-timing``, fast corner, ``func``) on the sign-off netlists and parasitics of the clock ECO's layouts::

    1.960    1.960   clock network delay (propagated)
    0.000    1.960 v input external delay
    0.003    1.963 v pix3_data[2] (in)
    0.042    2.005 v input15090/X (sg13g2_buf_4)
    0.042    2.047 v u_tap3/input11758/X (sg13g2_buf_4)
    0.239    2.287 v u_tap3/hold14600/X (sg13g2_dlygate4sd3_1)
    2.336    2.336   clock network delay (propagated)
    0.050    2.386   clock uncertainty
   -0.097    2.289   library hold time
                    -0.002   slack (VIOLATED)

The same path on the top's database with the partitions' fast Liberty view and the same parasitics, one corner loaded (a scratch OpenROAD session)::

    1.994    1.994   clock network delay (propagated)
    0.000    1.994 v input external delay
    0.003    1.997 v pix3_data[2] (in)
    0.043    2.040 v input15090/X (sg13g2_buf_4)
    1.150    1.150   clock network delay (propagated)
    0.050    1.200   clock uncertainty
    0.735    1.935   library hold time
                     0.105   slack (MET)

The view reads 0.107 ns more. Referred to the partition's pin, flat timing requires the data at 2.007 ns (2.289 less the 0.282 ns inside the partition) and the view at 1.935 ns: 0.072 ns, which matches the 5% derates on the partition's own clock path (1.19 ns at fast) and data path (0.28 ns) that an arc with one value for early and late analysis leaves out. The other 0.034 ns is the budget's reference: the top's constraints count the pixel budget from the register nearest the clock's mean arrival (1.994 ns), flat timing from its own reference register (1.960 ns). The top's hold repair never saw the miss, because on the views every partition input reads at least 0.105 ns, and the pixel nets are kept from repair between the port buffer and the partition's pin in any case. In the same session with the slow corner loaded too, the pin read 0.126 ns: the reference register is chosen over the loaded corners, and with two it moved by 0.021 ns at fast.

*Liberty revision.* The sign-off command reads the cell Liberty of the flow scripts' platform folder (revision 0.1.3), the flow, flat timing and the hand-off the kit's own under ``$PDK_ROOT`` (revision 0.1.4); the top's worst in-top path read +0.305 ns at sign-off and +0.106 ns in flat timing (run record Clock ECO on the fourth pass). The SRAMs' Liberty files of the two folders differ only in their comment lines.

Fixes
-----

* The sign-off configurations of both levels name the kit's cell Liberty at each of the three corners (``[[corner]]`` with ``lib``). On the partition's unchanged database, ``signoff run signoff/rex_tap.toml --only timing`` (a copy of the configuration with the corners, 6 minutes) passed all 8 timing groups and read ``setup_slack_ns=0.1391 hold_slack_ns=0.030735``, where the platform folder's revision had given +0.314 and +0.052 ns.
* A new top stage, ``6_4_pixel`` (``flow/rex_top/pixel_hold.tcl``), after the second timing round, on the sign-off command's parasitics of ``6_3_eco``, with the fast corner alone loaded. It holds every partition input to 0.15 ns of hold slack at fast on the views (the 0.107 ns above and the ECO rounds' hold margin of 0.03 ns, rounded up). A pixel pin under it gets, at its port buffer, the next of ``sg13g2_dlygate4sd1_1``, ``sd2_1`` and ``sd3_1`` until it reaches the target, in place, since the first two are as wide as the ``sg13g2_buf_4``. Any partition input that stays under the target, or that is not a pixel pin, fails the stage ahead of routing. The stage then legalizes, routes the touched nets, checks antennas and fills, as the timing rounds do. Setup at these pins is left to sign-off; they had 2.8 ns at slow. ``make pixel-hold-bad`` runs the stage with a target of 0.5 ns and shows it failing::

      pixel hold FAIL: 100 partition inputs under 0.5 ns of hold slack at fast
      pixel-hold-bad: the stage failed on a target of 0.5 ns, as it must

After this pass the stage was widened (commit 3a51bb9): a partition input other than a pixel pin that is under the target gets a ``sg13g2_dlygate4sd1_1`` ahead of its pin, stepped up through the same cells, where the stage used to fail on it. The estimates are renewed before each insertion, since ``insert_buffer`` stopped with EST-0104 after the pixel buffers had been changed. A trial of the widened stage on the same ``6_3_eco`` with a target of 0.25 ns (saved under another name and deleted) changed 28 pixel buffers, inserted one cell ahead of ``u_tap0/scan_in[0]`` (0.207 to 0.293 ns), legalized and routed it, needed one antenna round, and ended with no routing violation; at the real target no other input is short, so the widened stage does on this layout what the stage of this pass did. The layouts in this record come from the stage as it was at commit 09be4ab.

The first try loaded both corners and changed 7 buffers; it was stopped during its route once the 0.021 ns above showed, and the stage now refuses any corner but fast.

Stage ``6_4_pixel``
-------------------

::

    pixel hold: u_tap0/pix_data[0] hold 0.128 -> 0.181 ns at fast, setup 4.117 ns at fast, input15044 sg13g2_buf_4 -> sg13g2_dlygate4sd1_1
    pixel hold: u_tap3/pix_data[2] hold 0.105 -> 0.157 ns at fast, setup 4.139 ns at fast, input15090 sg13g2_buf_4 -> sg13g2_dlygate4sd1_1
    pixel hold: u_tap3/pix_valid hold 0.144 -> 0.201 ns at fast, setup 4.096 ns at fast, input15099 sg13g2_buf_4 -> sg13g2_dlygate4sd1_1
    pixel hold: 12 pixel port buffers changed
    pixel hold: every partition input at 0.15 ns of hold slack or more at fast

Five of tap 0's pixel buffers (``pix_data[0]``, ``[2]``, ``[9]``, ``[10]``, ``[11]``) and seven of tap 3's (the same five, ``pix_line_start`` and ``pix_valid``) became ``sg13g2_dlygate4sd1_1``, each about 0.05 ns slower at fast. No cell was added; the wires of 24 nets were cleared and routed again, the router ended with no violation, and no antenna was found. The stage took 12 minutes at 8 threads.

Flat timing
-----------

``make flat-timing`` with the top's sign-off parasitics of ``final`` (taken from ``6_4_pixel``) and the partition's of its unchanged final database, side by side with the same pin on the views (ns):

=============================  ==================  ==================  =============================
Item, fast corner              Before (clock ECO)  After (pixel hold)  Views, after (stage's reading)
=============================  ==================  ==================  =============================
``u_tap3`` input hold          -0.002              +0.053              +0.157 (``pix_data[2]``)
``u_tap0`` input hold          +0.020              +0.041              +0.179 (``pix_data[2]``)
``u_tap1`` input hold          +0.059              +0.059              unchanged
``u_tap2`` input hold          +0.061              +0.061              unchanged
worst hold, func and shift     -0.002              +0.031              --
=============================  ==================  ==================  =============================

All four runs pass: func and shift at slow with setup +0.106 ns and hold +0.082 ns, as before; at fast, hold +0.031 ns in both modes (inside the top, a station's ``data_out`` to a merge slot register) and setup +2.860 ns. The worst hold is now inside the top, where views and netlist agree.

Whole sign-off runs
-------------------

Both levels were signed off again with ``--record`` on the kit's cell Liberty: the partition's unchanged final database (from ``6_4_eco``) with ``signoff run signoff/rex_tap.toml -D build=build --record``, then the top's final database (from ``6_4_pixel``) with ``-D tap_report=build/signoff/rex_tap/report.json --record``. The figures of the clock ECO's runs, on the platform folder's Liberty, stand beside them.

==================================  ==========================  ==========================
Figure                              Clock ECO, revision 0.1.3   This pass, revision 0.1.4
==================================  ==========================  ==========================
Partition verdict                   OPEN: mutants               OPEN: mutants (28 checks pass)
Partition setup, slow               +0.314 ns                   +0.139 ns
Partition hold                      +0.052 ns                   +0.031 ns (fast)
Partition clock slew, typical       105.7 ps                    107.5 ps
Partition power, typical            44.6 mW                     44.9 mW
Top verdict                         OPEN: mutants, levels       OPEN: mutants, levels (28 checks pass)
Top setup, slow                     +0.305 ns                   +0.106 ns
Top hold                            +0.042 ns                   +0.031 ns (fast)
Top clock slew, typical             95.8 ps                     97.8 ps
Top power, typical                  203.25 mW                   204.7 mW
==================================  ==========================  ==========================

The sign-off command's lines::

    rex_tap  setup/func/slow_1p08V_125C  0.1391 ns (at least 0), u_resampler.s3_column[2]$_DFF_PN0_/Q to u_lattice.generator_x[4]$_DFFE_PN0P_/D
    rex_tap  hold/func/fast_1p32V_m40C   0.030758 ns (at least 0), u_correlator.published_period[2]$_DFFE_PN0P_/Q to u_correlator.position_period[3]$_DFFE_PN0P_/SCD
    rex_top  setup/func/slow_1p08V_125C  0.10581 ns (at least 0), g_station[1].u_sum_middle_station.data_out[23]$_DFF_PN0_/Q to u_tracking.tap[1].left[23]$_DFFE_PN0P_/D
    rex_top  hold/func/fast_1p32V_m40C   0.03136 ns (at least 0), g_station[1].u_outbound_station.data_out[67]$_DFF_PN0_/Q to u_merge.g_tap[1].g_slot[1].slot_data[37]$_DFF_PN0_/D
    SIGNOFF OPEN rex_tap (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN rex_top (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults, record

The top's worst setup path is the one that flat timing reads at +0.106 ns, and its worst hold path the one that flat timing reads at +0.031 ns: on paths inside the top, sign-off and flat timing now agree. Every other check passes on both levels, DRC and LVS included (the partition's with the kit's extra rules). Mutants are unchanged (partition 25 of 30, top 23 of 30), and so the partition stays open and the top's levels check with it.

The project's own checks on the same layouts, with the sign-off runs' netlists and parasitics where they take them: ``make flat-timing`` passes in all four runs (figures above); ``make scan-flush`` passes on all 20 chains; ``make utilization`` meets every target (regions 54.4% to 59.3%, macro spacing 3.25 um, channels 20.16 um); ``make compare-netlists`` passes (4,608 records on both kits, 2,383 stream entries with none differing, worst latency 24 cycles); ``make current-density`` passes (at most 64.7% of the Metal1 limit in the partition and 58.6% in the top). ``make four-state`` and ``make loop-bound`` were not run again, since they read only the RTL, which is unchanged since their last runs.
