Pearlfish-REX interface specification
=====================================

This document gives what you see at the ports and registers of ``rex_top``, fully enough to verify the block from outside. The processing behind them is described in the Pearlfish-REX specification.

Ports
-----

===========================  =====  ======  ======  ==============================================
Port                         Dir    Bits    Clock   Meaning
===========================  =====  ======  ======  ==============================================
``clk``                      in     1               core clock, 8.47 ns
``aclk``                     in     1               AXI clock, ``clk`` divided by 2
``rst_n``                    in     1       async   core reset, active low
``aresetn``                  in     1       async   AXI reset, active low
``pixK_valid``               in     1       clk     pixel valid, tap K = 0 to 3
``pixK_line_start``          in     1       clk     column 0 of a line
``pixK_data``                in     12      clk     pixel
``rec_valid``                out    1       clk     a beat of two record slots
``rec_data``                 out    96      clk     slot 0 in bits 47:0, slot 1 in 95:48
``rec_ready``                in     1       clk     the base caller takes the beat
``axi_awaddr``               in     12      aclk    write address
``axi_awprot``               in     3       aclk    ignored
``axi_awvalid``              in     1       aclk    write address valid
``axi_awready``              out    1       aclk    write address taken
``axi_wdata``                in     32      aclk    write data
``axi_wstrb``                in     4       aclk    byte strobes
``axi_wvalid``               in     1       aclk    write data valid
``axi_wready``               out    1       aclk    write data taken
``axi_bresp``                out    2       aclk    write response, OKAY or SLVERR
``axi_bvalid``               out    1       aclk    write response valid
``axi_bready``               in     1       aclk    write response taken
``axi_araddr``               in     12      aclk    read address
``axi_arprot``               in     3       aclk    ignored
``axi_arvalid``              in     1       aclk    read address valid
``axi_arready``              out    1       aclk    read address taken
``axi_rdata``                out    32      aclk    read data
``axi_rresp``                out    2       aclk    read response, OKAY or SLVERR
``axi_rvalid``               out    1       aclk    read data valid
``axi_rready``               in     1       aclk    read data taken
``scan_en``                  in     1               scan shift enable
``test_mode``                in     1               test mode, bypasses reset synchronizers
``scan_in``                  in     20              scan chain inputs
``scan_out``                 out    20              scan chain outputs
===========================  =====  ======  ======  ==============================================

The pixel ports have no back-pressure. A line start without ``pixK_valid`` is ignored, so it neither starts a line nor counts for a bank swap. When a line ends, and when it is dropped or overlong, is given in the Pearlfish-REX specification, section Pixel input and lines. ``rec_valid`` and ``rec_data`` hold until ``rec_ready`` is high at a rising edge of ``clk``. A core reset is the one exception, since it clears them at ``clk`` edge 4 whether or not the beat was taken (see Resets). The record format is given in the Pearlfish-REX specification, section Records and output FIFO. A beat with one record carries it in slot 0 and has slot 1 all zero, so the present bit of slot 1 is clear. Between beats, while ``rec_valid`` is low, ``rec_data`` keeps the last beat, and it is all zero while the core logic is held in reset (see Resets).

Timing at the ports
-------------------

The port budgets below are given at the slow corner in functional mode.

=================================  ===========================  ========================
Ports                              Budget outside the block     Clock
=================================  ===========================  ========================
``pixK_*``                         input delay 3.4 ns           ``clk``
``rec_valid``, ``rec_data``        output delay 3.8 ns          ``clk``
``rec_ready``                      input delay 3.8 ns           ``clk``
``axi_*``                          input and output 8.5 ns      ``aclk``
=================================  ===========================  ========================

A record whose window reaches a column that its line delivers appears at ``rec_data`` at most 48 cycles after that column's pixel enters the block, as long as ``rec_ready`` stays high. For a window that reaches the right neighbour's columns, column 511 of its own tap counts. A record whose window needs a column that a short line did not deliver is made when the line ends, and no bound applies to it.

At the densest legal lattice, a stall of ``rec_ready`` of up to 150 cycles loses no record, provided the block has drained the previous stall. The merge drains two records a cycle against at most one produced, so a stall of S cycles is drained S cycles after ``rec_ready`` returns. A longer stall can drop records. The merge and the station registers hold a few records besides the 40 of each tap, so the exact number dropped in a longer stall is not specified.

The AXI handshake runs as follows.

* ``axi_awready`` and ``axi_wready`` rise together for one ``aclk`` cycle once both ``axi_awvalid`` and ``axi_wvalid`` are high. ``axi_arready`` rises for one cycle after ``axi_arvalid``.
* One transfer is served at a time. The next address is taken only once the previous response has been taken.
* A write is offered once both ``axi_awvalid`` and ``axi_wvalid`` are high. A read offered while a write has only one of them high is served first.
* When a write and a read are both offered, the kind that was not served last goes first, so writes and reads alternate. After an AXI reset the read goes first.
* A transfer acts in the core exactly once, in the first ``clk`` cycle of the ``aclk`` cycle after it is taken.
* Address bits 1:0 and the ``prot`` bits are ignored.

Registers
---------

Addresses are byte addresses of 32-bit words. Unused bits read 0. An address that holds no register reads 0 and ignores writes, with an OKAY response. A write to a read-only (RO) or clear-on-read (RC) register is ignored and answered OKAY, and it clears nothing. SLVERR is given only to a transfer refused during a pending swap (see Bank swap) and to a transfer cut off by a core reset (see Resets). Byte strobes are honoured in the registers. A mask word half (bits 15:0 or 31:16) is written when both of its byte strobes are set. A write with every strobe clear changes nothing and is answered OKAY, unless a swap is pending and it is one that the swap refuses (see Bank swap).

=============  =====================  ======  ============================================================
Address        Name                   Access  Fields
=============  =====================  ======  ============================================================
0x000          ``CTRL``               RW      [0] loop enable
0x004          ``BANK``               RW      write [0] = 1 requests a bank swap, refused while one is
                                              pending; read [0] swap pending, [1] active bank
0x008          ``STATUS``             RC      [3:0] FIFO overflow, [7:4] mask late, [11:8] line error,
                                              [15:12] skip, each one bit per tap; [16] illegal geometry
                                              (live, not cleared, resets to 1); [17] offset saturated,
                                              or the x yaw sum or a y remainder bounded; [18] illegal
                                              pitch in use (live, not cleared)
0x00C          ``DROP_COUNT``         RC      [15:0] records dropped by full FIFOs, saturating
0x010          ``LINE_ERROR_COUNT``   RC      [15:0] lines dropped or overlong, all taps, saturating
0x014          ``SKIP_COUNT``         RC      [15:0] cluster rows and clusters skipped or abandoned, saturating
0x020          ``LATTICE_X0``         RW, S   [19:0] x origin, unsigned, 1/256 pixel, global columns
0x024          ``LATTICE_PX``         RW, S   [15:0] x pitch, 1/256 pixel
0x028          ``LATTICE_Y0``         RW, S   [15:0] y origin, unsigned, 1/256 row
0x02C          ``LATTICE_PY``         RW, S   [15:0] y pitch, 1/256 row
0x030          ``MASK_GEOMETRY``      RW, S   [8:0] mask x period (1 to 256), [21:16] mask rows (1 to 32)
0x040          ``LEVELS``             RW      [11:0] saturation level, [27:16] dark level
0x044          ``WINDOW``             RW      [10:0] first global column, [26:16] last global column
0x048          ``CURVATURE``          RW      [25:0] curvature threshold
0x04C          ``MARGIN``             RW      [23:0] peak margin
0x050          ``GAIN``               RW      [2:0] jitter gain shift g, [10:8] yaw gain shift h
0x060 + 8K     ``OFFSET_X``           RO      [15:0] tap K's x offset, signed, 8 fractional bits
0x064 + 8K     ``OFFSET_Y``           RO      [15:0] tap K's y offset
0x080          ``OFFSET_COMMON_X``    RO      [15:0] common x offset
0x084          ``LINE_COUNT``         RO      [15:0] accepted lines of tap 0 whose sums were sent
                                              to the loop, modulo 65536
0x0FC          ``ID``                 RO      0x52455801
0x400 - 0x7FC  ``MASK``               RW      word (address - 0x400) / 4 of the inactive mask bank,
                                              refused while a swap is pending
=============  =====================  ======  ============================================================

RC registers are cleared by the read that returns them. Each read returns and clears only its own register, so a ``STATUS`` flag and its counter read in two transfers need not agree. S marks a shadow register. A write goes to the shadow copy, and a read returns the shadow copy. A write to a shadow register is refused while a swap is pending. A bank swap copies the shadow registers into the active geometry, and the shadow keeps its value, so a read after the swap still returns what was last written. Every register resets to 0 except ``STATUS`` bit 16, which resets to 1 because the reset geometry of zeros is illegal. A ``BANK`` write requests a swap only when bit 0 is 1 and byte strobe 0 is set. A write of 0 to bit 0 does nothing, and bit 1 and the other bits are ignored.

``STATUS`` bit 16 is the register port's own check of the active geometry. It changes one ``clk`` cycle after the swap that makes a geometry active, while ``BANK`` bits 0 and 1 change together at the swap itself. ``STATUS`` bit 18 comes from the partitions. It is set while some tap runs its line in progress on an x or y pitch below the minimum given in the Pearlfish-REX specification, section Lattice, so that this tap makes no records for the line. A tap takes the geometry at its line starts, so after a swap bit 18 reflects the new geometry only once every tap has started a line on it. A tap that has not started a line since the core reset does not count, so bit 18 is 0 until the first line start even though the reset geometry is illegal. Bit 18 covers the pitches only. While the active mask period or row count is illegal, which bit 16 shows, no records are made either. The two checks are kept in separate bits because bit 16 tells you at once whether the settings that you made active are legal, while bit 18 tells you when an illegal pitch stops and starts the records of a tap.

The offset registers return the 16-bit value in bits 15:0 with bits 31:16 at zero, and show the offsets after the last loop update, which are in force two lines later. At each loop update the x and y offsets of every tap and ``OFFSET_COMMON_X`` change together on one ``clk`` edge. The port takes no snapshot, so offsets read in separate transfers can come from two updates. ``LINE_COUNT`` counts a line when its last correlation sum reaches the tracking loop, within 45 cycles after the line's last pixel. A line that ends less than 5 ``X`` cycles after the end of the last line whose sums were sent, with ``X`` = ``CORR_LAGS_X`` (25 cycles at 25 lags), is not sent, so it is not counted either (16 lines of 20 cycles count 8). Reading a mask word that was never written since power-up returns an undefined value.

The settings take effect at different times.

=======================================  =============================================================
Register                                 Takes effect
=======================================  =============================================================
``LEVELS``                               on every pixel that enters 2 or more cycles after the write
                                         acts, and on no earlier pixel
``WINDOW``                               at each tap's next line start
``CTRL``                                 at each tap's next line start for the mask-late check, and
                                         when the last tap's last sum of a line reaches the loop for
                                         the loop update
``CURVATURE``, ``MARGIN``, ``GAIN``      at the steps of each loop update that use them
Shadow registers and ``MASK``            at the bank swap
=======================================  =============================================================

A setting that takes effect at a line start applies to a tap's line if the write acts more than 6 cycles before that line start reaches the tap's pins, and from the tap's next line if it acts more than 12 cycles after. In between the order is free. Taps whose line starts are apart can therefore switch on different lines.

The table gives the latencies at the ports in ``clk`` cycles. A write acts in the cycle given under Timing at the ports, and a pixel or line start enters in the cycle in which it is at the pins. Line n ends with its last pixel, or, when it ends at the next line start, one cycle before that line start, and the latest tap is the one whose line n ends last. W is the number of words in a mask row, ceil(period / 32), or 8 for a period of 0 or above 256. A row is in time for a tap's line start that enters at or after the cycle given, and an earlier line start can raise mask late.

=====================================  ===============================================================
Event                                  Latency
=====================================  ===============================================================
``LEVELS`` write                       applies to pixels that enter 2 or more cycles after it acts
Offset registers at a loop update      new from 46 + 5 ``X`` cycles after line n ends at the latest
                                       tap (71 at 25 lags)
Mask row of an update                  in time from 57 + 5 ``X`` + 4 W cycles after line n ends at
                                       the latest tap (114 at 25 lags and W = 8), and 4 W cycles
                                       later when a stream of a loop enable or its follow-up is
                                       ahead of it
Mask row at a loop enable              in time from 45 + 4 W cycles after the write acts
Mask row of the follow-up              in time from 20 + 8 W cycles after the last line start that
                                       it waits for enters
Line error of an overlong line         in ``STATUS`` and its counter 5 cycles after the 513th pixel
                                       enters
Line error of a dropped line           5 cycles after the line start that ends it enters
Mask late                              8 cycles after the line's second pixel enters
Skipped rows of a line                 from 10 cycles after the line ends, one a cycle
=====================================  ===============================================================

An event shows in ``STATUS`` and in its counter in the same cycle, and a read that acts in that cycle or later returns it. Overflows, skipped clusters and abandoned rows have no cause at the pins, so no latency is given for them. The loop latencies assume that the loop is enabled when the sums of line n arrive, and that those sums are sent (see ``LINE_COUNT`` above).

``CTRL`` bit 0 is sampled for the loop update at one cycle, when the last tap's last sum of the line reaches the loop. ``CURVATURE``, ``MARGIN`` and ``GAIN`` are read at the steps of the update that use them, so a write that acts while an update runs, from the last pixel of a line at the latest tap until the new offsets are out (at most 96 cycles), may apply to all, part or none of that update. Several of these registers written in separate transfers can also reach one update partly. To change them together, write them while the loop is disabled, or more than 96 cycles after the last pixel of a line and before the last pixel of the next.

An update that has started runs to the end, including its mask stream, even if you disable the loop meanwhile. Only a change of ``CTRL`` bit 0 from 0 to 1 starts the streaming of first rows. Writing 1 while the loop is enabled streams nothing.

Bank swap
---------

Writing 1 to ``BANK`` bit 0 requests a swap and sets the pending bit. A line start counts for the request if it reaches the tap's pins more than 6 cycles after the request acts, and does not count if it came more than 12 cycles before. In between the order is free. The start of a line that is later dropped counts as well. The swap takes place once every tap has shown a line start that counts and no mask stream is queued or in flight. Each tap uses the new bank and geometry from its first line start after the swap. A swap can therefore take place in a line that is then dropped, and the first accepted line of the new geometry then takes the dropped line's number. If no line has started since the core reset, the swap takes place at once. ``BANK`` reads the new state 9 cycles after the last line start that counts enters, or 2 cycles after the request acts if that is later. A stream that is queued or in flight then delays the swap, at the latest to the cycle from which the row of the last such stream is in time (see the latencies under Registers).

When every tap's start of line L comes more than 6 cycles after the request, all four taps therefore switch at line L + 1. A request that acts while the taps' starts of one line are still arriving can make two taps switch one line apart. To avoid it, request a swap more than 12 cycles after the last tap's line start and more than 6 cycles before the first tap's next one.

The swap does not wait for the record output. Records already made are sent as usual. Clusters of the old lattice still waiting at a tap's first line start with the new geometry are abandoned (Pearlfish-REX specification, section Resampler), and from that line the tap makes records of the new lattice only. Streams are requested only by the loop update of each line, once each by a loop enable and its follow-up, and by the follow-up that a dropped line at a swap calls for (Pearlfish-REX specification, section Mask stream). A swap is therefore held back by at most those few streams after its last line start, and never for good while lines arrive.

While a swap is pending, the register port refuses every transfer that would touch what the swap switches: ``MASK`` reads and writes, ``BANK`` writes and shadow-register writes. A refused transfer is answered at once with SLVERR, changes nothing, and returns 0 if it is a read. Every other transfer, shadow-register reads among them, is served as usual. To load the next mask and geometry after a swap request, you poll ``BANK`` until bit 0 reads 0, and you repeat every write that got SLVERR.

A swap waits for line starts, so a swap requested while the camera is stopped stays pending until lines start again or a core reset clears it. The register port stays free meanwhile.

Concurrent requests
-------------------

The table gives the outcome wherever two requests can meet on one address or resource.

===============================  ==================================================================
Resource                         Outcome
===============================  ==================================================================
Line-buffer SRAM, write and      They never meet on one address. Column 0 is held in flip-flops,
read port                        and the write of column c follows its read by one cycle. The SRAM
                                 wrapper asserts this.
Mask banks, register port and    They never share a bank. The register port uses the inactive bank
mask streamer                    and the streamer the active one. A stream request in the swap
                                 cycle reads the new bank.
Mask banks during a swap         Mask reads and writes are refused with SLVERR while the swap is
                                 pending, so none reaches a bank that is about to change roles.
A pending swap and a refused     The core judges a transfer by the pending bit in the ``clk`` cycle
transfer in one cycle            in which the transfer acts. A transfer that acts in the cycle in
                                 which the swap takes place is still refused.
A read and a change of the       The read returns the value before the change. This holds for
register in one cycle            ``BANK`` at a swap, for the offsets at a loop update and for
                                 ``LINE_COUNT`` as it counts.
A setting and a line start, or   The order is free when the write acts from 6 cycles before to 12
a swap request and a line start  cycles after the line start reaches the tap's pins (see Registers
                                 and Bank swap).
Loop settings and a running      A ``CURVATURE``, ``MARGIN`` or ``GAIN`` write that acts while an
update                           update runs may apply to all, part or none of it (see Registers).
Mask streamer                    One stream runs at a time. Loop updates go first, then the streams
                                 at a loop enable, then the follow-up streams. A request that
                                 arrives during a stream is queued, and a later request of the same
                                 kind replaces the queued one.
Merge                            It takes at most one record per tap per cycle, from two different
                                 taps, round-robin. Each tap's order is kept. The order between
                                 taps is free.
Output FIFO                      A FIFO is full when it holds 32 records at the start of a cycle. A
                                 record that arrives then is dropped, even if one leaves in the
                                 same cycle.
Register port                    One transfer is served at a time, and a write and a read offered
                                 together are served in turn (see Timing at the ports). A ``BANK``
                                 write during a pending swap is refused and requests no second
                                 swap.
A reset and a transfer in        The outcome depends on the edge at which the reset is sampled, and
flight                           is one of those given under Resets.
A core reset and a beat on the   A beat with ``rec_valid`` and ``rec_ready`` high at a rising edge
output                           of ``clk`` is taken, up to and including edge 4 of the reset. From
                                 edge 4 on ``rec_valid`` is low, and ``rec_ready`` may take any
                                 level while the core is in reset.
Clear-on-read and an event in    The read returns the value before the event, and the event stays
one cycle                        for the next read. A counter cleared in that cycle restarts at
                                 that cycle's event count.
Events of several taps in one    They add together in the counters, which stop at 65535.
cycle
===============================  ==================================================================

Mask stream contents
--------------------

Rows stream as zeros until the first swap after a core reset, because the bank that is active after the reset is taken as unwritten. A mask x period of 0 or above 256 streams 8 words per row.

Resets
------

Each reset is sampled by two flip-flops on the clock of the logic that it resets, ``rst_n`` on ``clk`` and ``aresetn`` on ``aclk``, so that both its assertion and its release act on clock edges. Both clocks must run while either reset is low, and each reset must stay low for at least two cycles of its clock. At power-up you must assert both resets.

A reset of one domain first stops the other domain from taking anything from it across the register port, and clears its own domain two of its clock edges later. The other domain keeps running. No port accepts a transfer while the logic behind it is in reset. The table counts rising edges of the named clock, from the first edge at which the reset port is sampled at its new level (edge 1).

=====================  ========  ====  =================================================================
Reset port             Clock     Edge  Outcome
=====================  ========  ====  =================================================================
``rst_n`` falls        ``clk``   2     From its next ``aclk`` edge on, the register port answers with
                                       SLVERR every transfer that it has taken and not yet answered,
                                       and raises no further ready.
``rst_n`` falls        ``clk``   4     The top's core logic is cleared. ``rec_valid`` is low,
                                       ``rec_data`` is zero and the AXI ready outputs are low from here
                                       on.
``rst_n`` falls        ``clk``   6     The partitions are cleared, and pixels are ignored from here on.
``rst_n`` rises        ``clk``   4     The top's core logic leaves reset, and the register port takes
                                       transfers again.
``rst_n`` rises        ``clk``   7     The partitions leave reset.
``aresetn`` falls      ``aclk``  2     The core acts on no further transfer, and the AXI interface
                                       raises no further ready.
``aresetn`` falls      ``aclk``  4     The AXI interface is cleared, and every AXI output is low from
                                       here on.
``aresetn`` rises      ``aclk``  4     The AXI interface leaves reset.
=====================  ========  ====  =================================================================

A transfer that is in flight when one reset falls has the following outcome.

=========================  ================================================================================
Reset alone                Outcome
=========================  ================================================================================
``rst_n``                  A transfer without a response by ``clk`` edge 2 gets SLVERR, with read data 0,
                           even if the core has acted on it. The datapath, the registers and the tracking
                           loop are cleared at edge 4, so no write survives, except that a mask write may
                           or may not have reached the SRAM. The mask contents survive, and the offsets,
                           filters and active bank return to 0. Every record not yet sent is discarded. A
                           response already on the bus stays until it is taken. A transfer offered but not
                           yet taken gets no ready and no response while the core is in reset, and is taken
                           after it leaves reset.
``aresetn``                The core keeps running, and the registers keep their values. A transfer that
                           the core has not acted on by ``aclk`` edge 2 never acts, and a write either has
                           acted in full or not at all. A transfer that has acted may lose its response,
                           and a clear-on-read that has acted loses its data. A transfer taken at ``aclk``
                           edge 2 never acts and gets no response, so a manager that keeps running through
                           the reset must give it up. A transfer offered while the AXI interface is in
                           reset is taken after it leaves reset.
=========================  ================================================================================

A line start in the first 16 cycles after ``rst_n`` rises may be ignored, so send the first line start later. Pixels before the first line start are ignored. Records of the line in progress when ``rst_n`` falls may appear before the reset or not at all.

After ``rst_n`` rises, the first transfer can act at the earliest in the ``clk`` cycle that ends at edge 8, once the partitions have left reset. Register writes, ``MASK`` accesses, a swap request and a loop enable therefore act as in normal operation. A swap request then takes place at once, because no line has started since the reset.

When both resets are low together, each clears its own domain as it does alone. A transfer in flight then loses its response, because the AXI interface is cleared, and whether it acted in the core is free. The register port takes a transfer only once both domains have left reset, so the two resets may be released in either order.

If a ``BANK`` write loses its response in a reset, read ``BANK`` before you repeat it. A repeated write after the swap has taken place requests a second swap, which swaps the banks back.

When ``test_mode`` is 1, each reset port acts at once on its own domain, with no synchronizer or delay, because scan controls the resets. ``rst_n`` then clears the top's core logic and the partitions, and ``aresetn`` the AXI interface. The logic of each domain is cleared by a falling edge of its synchronized reset, so in simulation you should hold each reset high for at least four cycles of its clock before you first assert it.
