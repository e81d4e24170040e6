Clock trees of both levels
==========================

The first clock trees were built on the trial netlist (RTL of commit 8018dde) and then on the RTL of commit 8723bdc, with ``flow/rex_tap/cts.tcl`` and ``flow/rex_top/cts.tcl``. The figures below are slow-corner latencies from estimated parasitics right after the tree.

Partition
---------

The register tree (sink clusters of eight, buffers every 100 um) reached the registers at a mean latency of 2.74 ns on the trial netlist and 3.01 ns on commit 8723bdc. The SRAMs are hung afterwards on a buffer of their own. In the first run on commit 8723bdc they landed late instead of early::

    cts: mean register latency 3.0088510945114564 ns
    clock: u_linebuf.g_sram\[0\].u_sram.u_macro A_CLK, B_CLK on clknet_leaf_308_clk_regs (3.31 ns, target 2.41 ns)

The branch was picked by distance first and latency second, because the two sorts in ``attach_macro_clocks`` were nested the wrong way round. With the order fixed, the same tree gave::

    clock: u_linebuf.g_sram\[0\].u_sram.u_macro A_CLK, B_CLK on clknet_3_3_0_clk_regs (2.37 ns, target 2.41 ns)

A first version could also pick a branch behind a clock gate, which stops the SRAM whenever the gate closes. Only branches that trace back to the clock port through buffers are candidates now.

Top
---

The top's strip runs the whole 5 mm width, and the tree's latency follows the distance from the clock pin:

=====================================================  ====================
Trial (trial netlist or commit 8723bdc)                Mean register latency
=====================================================  ====================
Clock pin 700 um from the west end, buffers 100 um     5.50 ns
Clock pin 700 um from the west end, buffers 200 um     4.75 ns
Clock pin in the middle, buffers 100 um                4.53 ns
Clock pin in the middle, buffers 200 um                4.00 ns
=====================================================  ====================

The last is the flow's setting. Two more faults showed after the tree. The partitions were first hung on a gated branch of the tracking loop, which the ungated rule above now prevents. And ``aclk``'s tree, with 92 registers, reached them at about 1 ns against 4.5 ns for ``clk``, which gave -2.93 ns of setup and -4.02 ns of hold on the paths between the two domains. The root of ``aclk`` is now delayed at its port until its mean matches ``clk``'s::

    clock: aclk delayed by 6 cells to a mean register latency of 3.97 ns (target 4.00 ns)

After that the worst setup path is the tracking loop's clock gate enable, whose gate sits about 2.5 ns ahead of the registers it enables from::

    Endpoint: u_tracking.u_loop_gate.u_gate (rising clock gating-check end-point clocked by clk)
    -2.93   slack (VIOLATED)

Timing repair after the tree brought it to -0.41 ns, with 33 endpoints left, all at that gate. The gate drives 1,821 registers, so its subtree is deep and the gate early. Splitting it into smaller gates, or taking its enable from a register, is the fix that the next RTL change can make.
