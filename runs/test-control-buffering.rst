Scan enable left as one net
===========================

The first global route of the partition (``flow/global_route.tcl`` on the clock tree database of the trial netlist, RTL of commit 8018dde) finished its routing in 2 minutes 19 seconds with no overflow, and then made no progress for 15 minutes inside antenna repair. A stack of the running process showed a single thread in ``grt::RepairAntennas::checkAntennaViolations``.

A count of the loads of every net on the clock tree database gave the cause::

    7140 scan_en SIGNAL

``scan_en`` reached every scan flip-flop and clock gate through one unbuffered net across the whole partition. Both modes hold it by case analysis (0 in ``func``, 1 in ``shift``), and ``repair_design`` leaves a constant net alone, so neither placement nor the clock tree stage had buffered it. Apart from the slow antenna check, the net breaks the kit's fanout limit of 8, which sign-off judges in every mode.

The placement stages of both levels now lift the case analysis on ``scan_en`` and ``test_mode`` for one more ``repair_design`` and set it again afterwards. On the same database this put 1,277 buffers on three nets, left setup and hold slack unchanged (+0.04 ns and +0.05 ns), and the global route stage then finished with antenna repair in under 10 minutes, with no antenna violation left.

=============================  =============  =============
Figure                         Before         After
=============================  =============  =============
Loads on ``scan_en``           7,140          at most 8
Antenna repair                 over 15 min,   under 10 min,
                               stopped        0 violations
Setup, hold (slow and fast)    +0.04, +0.05   +0.04, +0.05
=============================  =============  =============

On the RTL of commit 8723bdc the partition's placement put 1,313 buffers on ``scan_en``, and the top's 1,157 on its two test controls.
