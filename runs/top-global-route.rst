Top global route and the strip's height
=======================================

The first global route of the top (RTL of commit 8723bdc, outline 5,004 x 1,920 um, strip 290 um high, placement density 0.65) first made no progress: the router gave up the clock nets' wider rules one net at a time, and ran all 20 of its extra iterations again after each::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_84_clk
    [INFO GRT-0102] Start extra iteration 1/20

With the rules taken off the clock nets before routing, it ended with a large overflow and a slack far below the placed one::

    Metal3          352431        235396           66.79%            14 /  1 / 5578
    Metal5          478890        238423           49.79%            15 /  2 / 15717
    TopMetal2       176970         56979           32.20%             5 /  1 / 9057
    Total          1804276        807539           44.76%            40 / 22 / 44054
    worst slack max -7.90
    worst slack min -2.50

Of the 17,066 overflowing gcells in the congestion report, 16,500 lie between x = 2,500 and 4,000 um, from the strip down across partitions 2 and 3, where only TopMetal2 crosses a partition. Most carry the tracking loop's internal nets, its clock-tree branches, and the station registers' nets to partitions 2 and 3 (``u_inbound_station.data_out``, 6,191 gcells). The loop's 24,000 cells had been packed into about a fifth of the strip's length, and their wires spilled out of the strip over the partitions.

The strip was made 170 um taller, to 460 um (die 5,004 x 2,090 um, about 2.4 to 1), with the mask SRAMs moved up with the north edge, and the placement density lowered from 0.65 to 0.50, so that the top's cells fill about 40% of the strip. On the second floorplan the placed slack rose from -0.14 to +0.25 ns, the clock tree stage ended at +0.01 ns of setup and +0.05 ns of hold, and global route had no overflow::

    Metal3          534331        223521           41.83%             0 /  0 /  0
    Metal5          720415        199628           27.71%             0 /  0 /  0
    Total          2577467        592386           22.98%             0 /  0 /  0
    worst slack max -0.12
    worst slack min -0.08

==============================  ================  ================
Figure                          Strip 290 um      Strip 460 um
==============================  ================  ================
Placed setup slack              -0.14 ns          +0.25 ns
Setup, hold after the tree      -2.34, +0.01 ns   +0.01, +0.05 ns
Global-route overflow           44,054            0
Setup, hold at global route     -7.90, -2.50 ns   -0.12, -0.08 ns
==============================  ================  ================
