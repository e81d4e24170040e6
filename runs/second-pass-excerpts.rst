Second-pass report excerpts
===========================

These lines are from the whole sign-off runs of the second pass: the partition on the layout of commit 5cf2a05, the top on its routed database of the same flow without an ECO (bench of commit af9610a). The partition's figures are final for this pass; the top's DRC had not ended when they were taken.

Partition, worst paths
----------------------

::

    setup_slack_func_slow_1p08V_125C_ns   0.40836
    hold_slack_func_fast_1p32V_m40C_ns    0.061664
    fail slew/func/slow_1p08V_125C: 28 pins over; worst u_linebuf.g_sram[2].u_sram.u_macro/A_DIN[29] 1.777 ns (at most 0.5952)
    fail slew/func/typ_1p20V_25C: 403.53 ps (at most 150), u_linebuf.g_sram[1].u_sram.rd_data[13]$_DFFE_PP_/CLK; 2 of 7238 pins over

Top, worst paths
----------------

::

    fail setup/func/slow_1p08V_125C: -0.49009 ns (at least 0), g_station[0].u_sum_middle_station.data_out[7]$_DFF_PN0_/Q to u_tracking.tap[0].left[5]$_DFFE_PN0P_/D; 137 of 14073 endpoints miss, by 24.75 ns in all
    fail hold/func/slow_1p08V_125C: -0.23358 ns (at least 0), u_tap2/stat_overflow to g_station[2].u_outbound_station.data_out[31]$_DFF_PN0_/D; 31 of 14069 endpoints miss, by 3.262 ns in all
    fail hold/func/fast_1p32V_m40C: -0.11387 ns (at least 0), u_tap2/corr_data[16] to g_station[2].u_outbound_station.data_out[16]$_DFF_PN0_/D; 40 of 14069 endpoints miss, by 2.3 ns in all

Global route congestion
-----------------------

Partition (``build/rex_tap/global_route.log``)::

    Metal2          135972         93562           68.81%             0 /  0 /  0
    Metal3          234270        123941           52.91%             0 /  0 /  0
    Total          1113885        359012           32.23%             0 /  0 /  0

Top (``build/rex_top/global_route.log``)::

    Metal2          318844        108572           34.05%             0 /  0 /  0
    Metal3          534331        223553           41.84%             0 /  0 /  0
    Total          2577467        585222           22.71%             0 /  0 /  0

DRC, routing and antennas
-------------------------

::

    rex_tap  FAIL  drc          3 of 4 items passed; the failure is the stale pending row rex_tap:drc, the deck found nothing
    rex_tap  FAIL  antenna      net11457 on Metal3 at place10882/A (ratio 288.70, at most 200.00)
    rex_top  FAIL  routing      rules/Metal_Spacing/TopMetal1: net17923 and pix0_data[2] at 718.275 194.000 um
    rex_top  FAIL  antenna      5 nets, up to 1056.97 on g_station[0].u_inbound_station.data_out[145] at hold17155/A

Static IR drop
--------------

::

    rex_tap VDD  Worstcase IR drop: 2.76e-03 V   Percentage drop  : 0.23 %
    rex_top VDD  Worstcase IR drop: 1.39e-03 V   Percentage drop  : 0.12 %
