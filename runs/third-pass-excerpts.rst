Third pass: report excerpts
===========================

Short excerpts of the third pass's runs (``make BUILD=build2`` on the flow of commits 5e4fc3e and c87fc43, RTL 8723bdc, bench of af9610a). The diagnosis behind each change is in the run record Top on the routed partition's views.

Sign-off verdicts
-----------------

Partition, whole run (``signoff run signoff/rex_tap.toml -D build=build2``), first and second time (the second after the stale antenna row was removed)::

    SIGNOFF OPEN rex_tap (not signed off): 26 passed; open: mutants, clocks, electrical; not applicable: frozen, rebuilt, levels, goals, faults


    SIGNOFF FAIL rex_tap (not signed off): 25 passed; failed: antenna; open: mutants, clocks, electrical; not applicable: frozen, rebuilt, levels, goals, faults
    FAIL  antenna      1 of 2 items passed, 269 s
            fail pending/*: nothing fails under the pending row rex_tap:antenna: remove the row
    PASS  drc          3 of 3 items passed, 3052 s
    PASS  lvs          10 of 10 items passed, 1066 s

The antenna check failed only on the stale pending row; the row is removed.

Top, every check but drc and mutants, then power, IR drop, LVS and levels with the partition's report::

    SIGNOFF FAIL rex_top (not signed off): 18 passed; failed: macros, routing, antenna, power, ir, record; open: slack, clocks, electrical; not applicable: frozen, rebuilt, faults; not run: mutants, drc, lvs, levels
    SIGNOFF FAIL rex_top (not signed off): 7 passed; failed: routing, lvs, levels; open: slack; not applicable: record; not run: lock, design, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, drc, corners, parasitics, clocks, electrical, constrained, rebuilt, goals, faults

In the first, macros, routing and antenna failed only on pending rows that this pass made stale, and power and IR drop stopped because the partition's run had not yet written its report (``error run: macro.report: there is no file build2/signoff/rex_tap/report.json``); record had no row for the top yet. In the second, power and IR drop pass, routing and LVS fail only on stale pending rows, and levels fails because the partition's run says FAIL::

    FAIL  lvs          11 of 12 items passed, 1037 s
            fail pending/inside/rex_tap: nothing fails under the pending row rex_top:lvs:inside/rex_tap: remove the row
            note: black boxes, not checked inside: rex_tap (passed in build2/signoff/rex_tap/report.json)
    FAIL  levels       0 of 1 items passed, 0 s
            fail rex_tap: build2/signoff/rex_tap/report.json says FAIL

Top DRC, the kit's main decks (``signoff run signoff/rex_top.toml -D build=build2 --only drc``)::

    FAIL  drc          3 of 5 items passed, 5724 s
            fail rule/M2.b: 4136 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (4172.81, 583.40) in rex_top, (4311.47, 583.40) in rex_top, (4380.55, 583.40) in rex_top and 4133 more
            fail rule/NW.b: 16 of '5.1.NW.b : Min. NWell space or notch (same net). NWell regions separated by less than this value will be merged. is 0.62 um' at (700.06, 583.40) in rex_top, (414.51, 583.40) in rex_top, (3199.90, 583.40) in rex_top and 13 more
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

Every marker is an edge pair 0.01 um wide at y = 583.395 and 583.405 um, the shared edge of SRAMs L1 and L2 in each partition (partition y 573.32 um plus its 10.08 um offset); for example ``(699.67,583.395;700.45,583.395)|(700.45,583.405;699.67,583.405)``. The partition's own back deck finds 1,035 such M2.b markers and 4 NW.b1, and its drc check passes since its SRAMs are the kit's black boxes there.

Top levels, with the partition's second run::

    OPEN  levels       0 of 1 items passed, 11 s
            fail rex_tap: build2/signoff/rex_tap/report.json says OPEN

Worst paths (top)
-----------------

::

    setup/func/slow_1p08V_125C: -0.1176 ns (at least 0), u_tracking.copies[14]$_DFF_PN0_/Q to u_tracking.curvature_x[5]$_DFF_PN0_/D; 1 of 14075 endpoints miss
    hold/shift/slow_1p08V_125C: -0.29148 ns (at least 0), rst_n to u_core_reset_sync.stage[0]$_DFF_P_/D; 1 of 14073 endpoints miss
    hold/shift/fast_1p32V_m40C: -0.16657 ns (at least 0), rst_n to u_core_reset_sync.stage[0]$_DFF_P_/D; 2 of 14073 endpoints miss
    slew/func/slow_1p08V_125C: 29 pins over; worst clone_1_u_tracking.tap[3].u_search_gate.u_gate/SCE 4.142 ns (at most 2.507)
    capacitance/func/slow_1p08V_125C: 5 pins over; worst u_mask_store.u_bank0.u_macro/A_DOUT[15] 79 fF (at most 64)

Func hold at the top is +0.149 ns at slow and +0.036 ns at fast. The partition: setup +0.445 ns, hold +0.065 ns (fast), every mode and corner.

Congestion (top global route)
-----------------------------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          310147        108696           35.05%             0 /  0 /  0
    Metal3          521886        223113           42.75%             0 /  0 /  0
    Metal4          570759         32238            5.65%             0 /  0 /  0
    Metal5          703485        197544           28.08%             0 /  0 /  0
    TopMetal1         224799           351            0.16%             0 /  0 /  0
    TopMetal2         192932          4565            2.37%             0 /  0 /  0

The second pass's TopMetal1 demand was 19,398.

IR drop
-------

Top, static, with ideal supplies on its TopMetal2 pins::

    Worstcase IR drop: 1.34e-03 V
    Percentage drop  : 0.11 %

Partition: 0.23% (2.737 mV) on VDD.

Flat timing (func, slow)
------------------------

::

    worst setup                      -0.270
    worst hold                       -0.010
    setup total negative             -0.430
    u_tap0 output hold               -0.010
    u_tap3 input setup                0.833
    u_tap3 output setup               0.995

Current density (top, VDD)
--------------------------

::

    VDD    Metal1       246498       0.3207       0.7289          1     72.9 at (1265.015, 1897.56)
    VDD    TopVia2        3908        1.229       0.6145         10      6.1 at (66.28, 833.78)
    VDD    Via4           4124       0.3414      0.06828        0.4     17.1 at (2702.2, 1632.96)
