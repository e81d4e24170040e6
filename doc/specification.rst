Pearlfish-REX specification
===========================

Pearlfish-REX is the flowcell registration and cluster extractor of the line-scan sequencing instrument chip. It takes four 12-bit pixel streams from the four taps of a TDI line camera, keeps the last six rows of each tap in SRAM, correlates every line against the cluster lattice mask, and closes a tracking loop that returns an x and y offset for each tap. With those offsets it resamples each cluster's intensity and sends 48-bit cluster records, two per beat, to the base caller.

The block is built on IHP SG13G2 at 118 MHz as four identical hardened tap partitions (``rex_tap``, instances ``u_tap0`` to ``u_tap3``, tap 0 at the west) under a shared top (``rex_top``). The same RTL is synthesized flat on sky130hd as the reference netlist. Only the memory and clock-gate wrappers differ between the kits. The reset synchronizer is the same on both.

The ports and registers that you see from outside are given in the Pearlfish-REX interface specification. This document gives the processing that produces them, the clocking, the floorplan and the budgets.

Clocks, resets and modes
------------------------

=========  =========  ==========================================================
Clock      Period     Source
=========  =========  ==========================================================
``clk``    8.47 ns    Core clock port, 118 MHz
``aclk``   16.94 ns   Port, made outside by dividing ``clk`` by 2; its rising
                      edges fall on alternate rising edges of ``clk``
=========  =========  ==========================================================

Paths between ``clk`` and ``aclk`` are synchronous and single-cycle at 8.47 ns, so no synchronizer or multicycle path is needed. Only the AXI4-Lite interface flip-flops, with the synchronizer of its reset, are clocked by ``aclk``. A toggle register on ``aclk``, sampled on ``clk``, tells the core which ``clk`` cycle is the last of an ``aclk`` cycle. Every AXI transfer therefore acts exactly once in the core, and every core event is seen exactly once on ``aclk``.

``rst_n`` (core) and ``aresetn`` (AXI) are active low. Each is synchronized in the top by ``rex_reset_sync``, two flip-flops that sample the port on the clock of the domain that it resets (``clk`` for ``rst_n``, ``aclk`` for ``aresetn``), so that both its assertion and its release act on clock edges. The synchronizer's output is the domain's reset request. The request first closes the other domain's side of the register port, which takes nothing from the resetting domain from its next edge on. Two edges of the domain's own clock later, a two-stage delay register clears the domain. Every register that one domain reads from the other therefore changes on a clock edge, on a timed path, and never while the reading side still takes it. A reset of one domain alone leaves the other running. Its latency at the ports and the outcome of a transfer in flight are given in the interface specification, section Resets.

The core reset then passes through the top's station registers to each partition's ``rst_n`` and is synchronized again inside the partition, so all four partitions enter and leave reset on the same cycle, two cycles after the top's core logic on assertion and three on release. The synchronizers and the delay registers have no reset of their own, because a reset would let them change between clock edges. They settle within four edges of their clock while the reset is low, so both clocks must run during reset. When ``test_mode`` is 1, a multiplexer in the top drives the partitions' ``rst_n`` straight from the ``rst_n`` port, and ``test_mode`` passes each reset port straight to its domain around the synchronizer and the delay registers, because the station and delay registers lie on scan chains.

The block has two modes. In ``func`` the clocks run as above. In ``shift`` the tester drives ``clk`` and ``aclk`` in phase at 40 ns (25 MHz), with ``scan_en`` and ``test_mode`` at 1. Every flip-flop is a scan flip-flop. ``rex_tap`` has four scan chains on ``clk``. The top adds three chains on ``clk`` and one on ``aclk``, and the sixteen partition chains go straight to top ports, for twenty chains in all. No chain ends on a synchronizer's first stage. Every unit that idles is clocked through ``rex_clock_gate``, whose test enable is ``scan_en``.

Pixel input and lines
---------------------

Each tap delivers one pixel per cycle on its port (valid, line start, 12-bit data). There is no back-pressure. A pixel with ``line_start`` set is column 0 of a new line, and ``line_start`` without ``valid`` is ignored. Each later valid pixel is the next column. A line ends with its 512th pixel, or else at the next line start. Pixels after the 512th and before the next line start are ignored and raise the line error. Valid pixels before the first line start after reset are ignored.

A line of fewer than two pixels is dropped. It is counted, raises the line error when the next line start shows that it has ended, and leaves no trace in the line buffer, the correlator or the records. The lattice state and the skipped-row counts are committed only when an accepted line ends, so the work of a dropped line is discarded without being counted. An overlong line raises the line error once, at its 513th pixel. Every other line is accepted. Accepted lines are numbered from 0 after the core reset, in each tap separately. The line in progress has the number of the next accepted line. In normal operation all four taps deliver the same sequence of line lengths, with their line starts up to 16 cycles apart. The block does not check this.

A line's first five columns are passed to the left neighbour while the next lines arrive (see Resampler). The records whose windows reach the right neighbour's columns are therefore defined only while every line, dropped lines included, lasts at least 26 cycles from its line start to the next line start. After a shorter line, the seam records of the lines around it can be made from the columns of another line.

Each pixel gets four flags at the write stage.

=====  ============  ===============================================================
Bit    Flag          Set when
=====  ============  ===============================================================
0      saturated     the pixel is at or above the saturation level
1      dark          the pixel is at or below the dark level
2      outside       the global column (512 x tap + column) lies outside the
                     configured window
3      filled        never at the write stage; see below
=====  ============  ===============================================================

Line buffer
-----------

Three two-port 512x32 SRAMs hold six row slots per tap. Each word holds one column of two slots, 16 bits each (12-bit pixel in bits 11:0 and the four flags in bits 15:12). SRAM k holds slots 2k (bits 15:0) and 2k+1 (bits 31:16). Accepted line n is written into slot n mod 6, which until then holds line n-6.

Column 0 of every slot is kept in flip-flops and never in the SRAMs. This keeps the two SRAM ports apart: port B reads column c of all three SRAMs in the cycle that pixel c arrives, and port A writes column c one cycle later. The write of a line's pixel 0 is committed to the column-0 registers only when its pixel 1 arrives, so a one-pixel line writes nothing. The read and write ports therefore never meet on one address. The 2-port wrapper asserts this.

When pixel c of line n arrives, the line buffer presents the column vector of rows n-1 to n-6 at column c. A row reads as pixel 0 with only the filled flag (0x8000) where its slot has not been written since reset, or where c is at or beyond the row's stored length. Each slot has a valid bit and a stored length (1 to 512) for this. SRAM read data is registered at the SRAM pins and never used in the cycle in which it appears.

The column vectors of line n, one per delivered column, are the sweep of line n. The correlator and the resampler both work on the sweep.

Strip correlator
----------------

``X`` is ``CORR_LAGS_X`` (3, 5 or 7), ``H`` is (``X`` - 1) / 2 and the lag count is 5 ``X``. For accepted line n of tap k, with ``N`` delivered columns, the correlator accumulates, for along-scan lag a = 0 to 4 and cross-scan lag b = 0 to ``X`` - 1 with dx = b - ``H``,

    S[a][b] = sum over c = 0 .. N-1 of P(n - 4 + a, c) x M(c + dx)

where P(r, c) is the 12-bit pixel of row r at column c (0 where the row is filled) and P(n, c) is the arriving pixel. M is one bit of mask row m at column position c + dx:

    M(c') = mask row m, bit ((512 k + c' + round(ox)) mod period)
    m = (n - n_g - 2 + round(oy)) mod rows

Here ox and oy are tap k's offsets in force for line n, n_g is the first accepted line that uses the current geometry (0 after reset, see Lattice), round(o) = floor((o + 128) / 256) is the offset rounded to whole pixels or rows (halves up), period is the mask x period and rows the mask row count. The modulo is the non-negative remainder. Rounding, rather than truncating, keeps a locked loop's peak on the centre lag, which matters at 3 cross-scan lags. Each sum is 24 bits and cannot overflow, since 512 x 4095 is below 2^24.

The sums of line n are forced to zero unless n is 4 or more and the mask row for line n had fully arrived by its line start. When the line ends, the sums move to holding registers and are sent to the top one per cycle in index order i = a ``X`` + b, with ``corr_last`` on the last. Line n+1 accumulates meanwhile. Sums are sent for every accepted line, whether or not the loop is enabled, except a line that ends less than 5 ``X`` cycles after the end of the last line whose sums were sent. The holding registers are still being shifted out then, so that line is not sent and the loop never sees it.

Each along-scan row has its own copy of the pixel register, and each lag column its own copy of the mask window, so no pixel or mask net drives more than about eight loads.

Mask stream
-----------

The mask is held in one of two single-port 256x32 SRAM banks in the top. Row m occupies words 8m to 8m+7, and bit j of a row is bit (j mod 32) of word 8m + j / 32. The mask x period (1 to 256) and the row count (1 to 32) are geometry settings. The rows of the mask that carry bits must be at least 5 rows apart, counted round the row count, as for a legal lattice. With bits in rows closer together, two lines measure against the same offsets, the correction is applied twice and the loop hunts.

After each loop update for line n (see below), the top streams to each tap the row that the tap needs for line n+2, computed from that tap's new y offset: ceil(period / 32) words, the first with ``mask_first``, every word tagged with ``mask_parity`` = (n+2) mod 2. When the loop is enabled (``CTRL`` bit 0 going from 0 to 1), the top streams each tap at once the row for the line after the tap's line in progress, or, for a tap between lines, for the line that starts next, using the current offsets. No update precedes the line after a line that had not started at the enable, so a second stream follows for it. If any tap has no line in progress at the enable, the second stream is issued once every such tap has started its next line. It sends every tap the row for the line after its line in progress, with the offsets current at that moment, and it is cancelled if the loop is disabled first. The same stream is sent when a tap drops the line that was in progress at a bank swap after a row was streamed for the line after it, since that row counted the dropped line as the old geometry's last. While the loop is disabled nothing new is streamed. The order of streams, the rows sent before the first swap and the rows of an unusual period are given in the interface specification.

Each partition keeps the current row and the next row. At each line start it swaps them if the next row has fully arrived with the parity of the new line. Otherwise, while the loop is enabled, it raises the mask-late flag and keeps the current row, and the new line's sums are forced to zero. A partition applies the mask window starting from its own phase, 512 k mod period, shifted by its rounded x offset as the formula above states.

Tracking loop
-------------

The top waits until all four taps have sent the sums of line n. The peak search runs on the sums as they stream in, and no full copy of them is stored. ``CTRL`` bit 0 is sampled when the last tap's last sum arrives. With the loop enabled, the top then computes, for each tap and each axis, from that tap's 5 ``X`` sums S:

1. The peak (a*, b*) is the largest sum. On a tie the lowest index a ``X`` + b wins.
2. The tap qualifies when all of these hold:

   * 1 <= a* <= 3 and 1 <= b* <= ``X`` - 2 (the peak is not on an edge lag);
   * the curvature in x, cx = 2 S[a*][b*] - S[a*][b*-1] - S[a*][b*+1], and in y, cy = 2 S[a*][b*] - S[a*-1][b*] - S[a*+1][b*], are both greater than the curvature threshold;
   * 5 ``X`` (S[a*][b*] - margin) - (sum of all 5 ``X`` sums) > 0, with margin the peak-margin setting (the peak exceeds the mean by more than the margin).

3. For a qualified tap the subpixel fit in 1/256 pixel is, for x with d = S[a*][b*+1] - S[a*][b*-1],

       fx = sign(d) x floor(abs(d) x 128 / cx)

   and for y alike from S[a*+1][b*] - S[a*-1][b*] and cy. Because the peak is the largest sum, abs(d) is at most cx, so abs(fx) and abs(fy) are at most 128 and a division with 8 quotient bits is exact. The correlator measures against the rounded offsets, so the rounding error e = o - 256 round(o) (-128 to 127) of the offsets in force for line n is taken off. The residuals in 1/256 pixel and 1/256 row are

       rx = 256 (b* - ``H``) + fx - e_x
       ry = -(256 (a* - 2) + fy) - e_y

   The y residual has the opposite sign to the lag, because the correlator moves the pixel row and not the mask row.

Each tap holds its first qualified measurement, both residuals and its row position n + round(oy) with the y offset in force for line n, until the held measurements are released. A tap that qualifies again while it holds one keeps the one it holds. Once the measurements of line n are held, they are released if some tap holds one and every tap that holds none has a row position at or beyond the lowest held one. The row positions matter when the mask carries bits only in cluster rows. Taps whose rounded y offsets differ then meet a cluster row in different lines, and jitter and yaw can be separated only after every tap has passed that row. When ``CTRL`` bit 0 is found clear at that sample, the held measurements are dropped.

The released taps form the set Q with n_q members, tap positions p = 2k - 3 (-3, -1, 1, 3). With no release, n_q is 0. For each axis separately, with r the residuals of Q:

* jitter j = floor(sum(r) x A / 65536), where A is 65536, 32768, 21845 or 16384 for n_q = 1, 2, 3 or 4;
* yaw, only when n_q >= 3, s = floor((n_q sum(p r) - sum(p) sum(r)) x B / 65536), where B is 819 when all four qualify and 2731 or 1170 for three, as the denominator n_q sum(p^2) - sum(p)^2 is 24 (taps 0, 1, 2 or 1, 2, 3) or 56 (taps 0, 1, 3 or 0, 2, 3) against 80;
* the filters, with g and h the jitter and yaw gain settings (0 to 7): F_j = F_j + floor((j - F_j) / 2^g), and, only when n_q >= 3, F_s = F_s + floor((s - F_s) / 2^h);
* in x, the common offset cx_common = sat(cx_common + F_j,x), the yaw sum Y = min(max(Y + F_s,x, -85), 85) and every tap's offset o_k,x = sat(cx_common + p_k Y);
* in y, every tap's change c_k = F_j,y + p_k F_s,y + d_k, where d_k is the tap's carried remainder, its step t_k = min(max(c_k, -255), 255), its offset o_k,y = sat(o_k,y + t_k) and its new remainder d_k = min(max(c_k - t_k, -2048), 2047).

sat limits a value to the signed 16-bit range and sets the saturation flag when it does. The flag is also set when the bound of Y or of a remainder acts. Offsets are signed 16-bit numbers with 8 fractional bits. Filter states are held in 12 bits. The residuals lie within 768, so the states do too, and the results are those of the formulas without a bound. With n_q = 0 the filters, cx_common, Y and the x offsets keep their values, and c_k is d_k, so the y offsets still move by their remainders. The update still runs and ``ofs_valid`` still pulses. An update that has started runs to the end, with its mask stream, even if the loop is disabled meanwhile. The loop then streams the mask rows for line n+2, and the new offsets reach every partition, which applies them from the start of its line n+2. The offsets in force for line n are therefore those after the update of line n-2, and 0 for lines 0 and 1. The offsets, filters, Y and the remainders are cleared by the core reset only. The core reset also drops the held measurements.

The x offsets are the common one plus the tap position times Y, which is what the per-tap sums of F_j,x + p_k F_s,x would give without the bound. The bound on Y keeps every tap's x offset within 255/256 pixel of the common x offset, because the seam columns cover no more (see Resampler). A larger x yaw is followed only up to the bound. The step t_k keeps each y offset's change below one row per update, because the resampler needs the rows of a due cluster row to stay inside rows n-6 to n-1 from one line to the next. The remainder carries the rest of the loop's result into the following updates.

The capture range follows from the lags. The correlator can see a displacement of at most ``H`` - 0.5 pixels and 1.5 rows from the rounded offsets in force for the line. Measured from the offsets themselves, the range is smaller on one side by their rounding error, which is up to half a pixel or row. A tap measures only in lines whose mask row carries bits, and its measurement of line n is taken against the offsets after the update of line n-2. With both gains at 0, a drift is therefore followed as long as its change from the last line in which the tap measured, at or before line n-2, to the next such line stays inside that range. Larger gains correct only part of each residual, so they follow less. For a mask whose rows with bits are d rows apart (5 or more, see Mask stream), the lines that measure are about d lines apart, so a steady drift is followed, whatever the rounding error, up to about (``H`` - 1) / d pixels and 1 / d row per line, which is 0.2 pixel and 0.2 row at d = 5 with 25 lags. In y the drift must also stay below 255/256 row per line.

The parabolic fit reads a narrow peak closer to the whole lag than it is. For clusters with a Gaussian profile of 0.75 pixel sigma and a shift of 0.4 pixel, it reads about 0.33 pixel, so the loop settles about 17/256 pixel short of the true shift, without hunting.

The loop's cycle budget is given under Floorplan and sizes. The results of the loop are defined while the loop is enabled when every line lasts, from its start to the next line start, long enough for the mask row of the update two lines before it. With the taps' line starts up to 16 cycles apart, the latency table of the interface specification gives 72 + 5 ``X`` + 4 W cycles for this, where W is the number of words in a mask row (129 cycles at 25 lags and 139 at 35 lags with 8-word rows), and 4 W cycles more for a line whose row follows the stream of a loop enable or its follow-up. A shorter line can start before its mask row or offsets arrive, and then raises mask late.

Lattice
-------

The lattice geometry is double-buffered with the mask banks. Cluster centres lie at x_j = x0 + j px (j = 0, 1, ... while x_j < 2048 x 256) in 1/256 of a global pixel column, and at y_i = 256 n_g + y0 + i py (i = 0, 1, ...) in 1/256 row, where n_g is the first accepted line that uses the geometry. A pixel position plus the offset gives the lattice position, so in tap k cluster (i, j) is seen at column position x_j - ox and row position y_i - oy.

Cluster j belongs to the tap that holds its global column G = floor((x_j - cx_common) / 256) at columns 2 to 511 or at its right neighbour's columns 0 and 1. Tap 0 also takes G = 0 and 1, and tap 3 takes nothing past 2047. Ownership uses the common x offset, which every tap shares, so that neighbouring taps agree on every cluster and none is made twice or lost. A cluster whose G lies outside 0 to 2047 belongs to no tap, so it is neither made nor counted. The x pitch must be at least 4 pixels and at least ``X`` pixels, and the y pitch at least 5 rows, because a smaller pitch than the lag span makes two correlation peaks equal. Other settings are illegal. The register port flags them in ``STATUS`` bit 16 from the swap that makes them active, and no records are made while the active geometry is illegal. Each partition also checks the pitches of its line in progress, which it takes at the line start, and ``STATUS`` bit 18 shows a tap that is running a line on an illegal pitch.

Resampler
---------

At the start of line n, tap k takes the next cluster row i that it has not yet extracted and computes py = y_i - oy with the offsets of line n, y0 = floor(py / 256) and fy = py mod 256. If y0 < n - 6, the row's data has left the buffer. The row is then skipped and counted once in ``SKIP_COUNT``, it sets the tap's skip bit, and the next row is tried. If y0 <= n - 4, row i is extracted in the sweep of line n from rows y0 and y0 + 1, which lie in rows n-6 to n-3. At most one row is extracted in one sweep, and a row that becomes due in the same line as the row before it waits for the next line. The y pitch of at least 5 rows means that normally at most one cluster row is due in one line.

For each cluster j of row i that tap k owns, in increasing j, with px = x_j - ox, x0 = floor(px / 256) and fx = px mod 256, the window is global columns x0 - 1 to x0 + 2. The tracking loop keeps ox within 255/256 pixel of cx_common, so x0 lies within one column of G and the window within G - 2 to G + 3, which for an owned cluster is local columns 0 to 516. Local columns 512 to 516 are the right neighbour's columns 0 to 4, which every partition sends to its left neighbour through the top early in each sweep (rows n-3 to n-6 of five columns, 20 words of 16 bits, tagged with the line's parity). Only at the outer edges of the line can a window column fall outside it. A window column below global column 0 or above 2047 is replaced by the nearest column of the line (column 0 of tap 0 or column 511 of tap 3), and the record is flagged edge. A window column that the sweep did not reach (a short line) reads as zero with the filled flag (0x8000), and so does a neighbour column that did not arrive. Seam columns still come from the neighbour's burst when the own line is short. Clusters that are still waiting when a line ends are made after it has ended. Clusters of the old lattice still waiting at a tap's first line start with the new geometry are abandoned and count once in ``SKIP_COUNT``. Only the few that the resampler has already taken are still made.

The intensity uses a 4-tap cross-scan kernel h(fx) from a table of 16 phases (indexed by fx / 16) and a 2-tap along-scan blend:

    b_m = 256 P(y0, x0-1+m) + fy (P(y0+1, x0-1+m) - P(y0, x0-1+m)),  m = 0 .. 3
    I = clamp(floor((sum over m of h_m b_m) / 2048), 0, 65535)

h is the Keys cubic (a = -0.5) at the phase's centre, t = (floor(fx / 16) + 0.5) / 16 of a pixel, in signed units of 1/128, rounded to nearest with halves away from zero. Tap m sits at distance t + 1, t, 1 - t and 2 - t for m = 0 to 3.

=======  ======  ======  ======  ======
Phase    h_0     h_1     h_2     h_3
=======  ======  ======  ======  ======
0        -2      128     2       0
1        -5      125     8       -1
2        -7      121     16      -1
3        -9      115     24      -2
4        -9      107     34      -4
5        -9      98      44      -5
6        -9      88      55      -6
7        -8      77      66      -7
8        -7      66      77      -8
9        -6      55      88      -9
10       -5      44      98      -9
11       -4      34      107     -9
12       -2      24      115     -9
13       -1      16      121     -7
14       -1      8       125     -5
15       0       2       128     -2
=======  ======  ======  ======  ======

The record's flags are the OR of the flags of the eight pixels used. Two multipliers are shared over four cycles, so one cluster is made every four cycles.

A record reaches ``clu_valid`` at most 17 cycles after the last column of its window has passed on the sweep. The latency from pixel to record at the block's ports is given in the interface specification.

Records and output FIFO
-----------------------

=======  =============  ==============================================================
Bits     Field          Meaning
=======  =============  ==============================================================
47       present        1 for every record; 0 marks an empty slot in a beat
46:45    tap            tap index
44       edge           a window column was replaced by the nearest available column
43:40    flags          OR of the eight pixels' flags (filled, outside, dark,
                        saturated from bit 43 down)
39:28    row            cluster row index i, modulo 4096
27:16    column         cluster column index j
15:0     intensity      I
=======  =============  ==============================================================

Each partition's FIFO holds 32 records. When it is full at the start of a cycle, a record that arrives in that cycle is dropped, counted and flagged. Records cross the partition edge with credit flow control: the top keeps an 8-record buffer for each tap, the partition's credit count is loaded with 8 at reset, and the top returns a credit for each record that the merge takes.

Merge
-----

The merge takes up to two records a cycle from the four tap buffers, at most one from each tap, round-robin. It keeps each tap's order and packs the records into a 96-bit beat with slot 0 (bits 47:0) first. A beat with one record has slot 1 all zero, so its present bit is clear, and is sent at once. The order between taps is free. The record rate and the stall that the buffers absorb are derived under Floorplan and sizes. Records dropped in a longer stall show in the overflow flag and counter.

Register port
-------------

The AXI4-Lite interface (handshakes and responses) runs on ``aclk``. The registers behind it run on ``clk``. The mask memory is written through the port into the inactive bank, and only the inactive bank can be read back. The lattice and mask geometry registers are written into a shadow copy that becomes active with a bank swap. The swap waits for a line start in every tap, so the new bank and geometry apply to one line in all four taps. The interface specification gives the swap rule, the transfers that are refused while it is pending and the outcome of every request that meets another.

Partition boundary
------------------

Every signal that crosses the partition edge is registered inside the partition and again in the top's station register next to it. Paths that run to the middle of the top strip have a second station register.

=========================================================  ===================
Path in the top                                            Station registers
=========================================================  ===================
Sums, line events, status pulses and offsets, between      2
each partition and the middle of the strip
Configuration, mask words, credits and records             1
Seam words, from one partition to its left neighbour       2
Core reset, after the top's synchronizer                   1
Pixel ports                                                none
=========================================================  ===================

The pixel ports go straight from the top's pins to the partitions.

==========================  =====  ======  ===============================================
Port                        Dir    Bits    Meaning
==========================  =====  ======  ===============================================
``clk``, ``rst_n``          in     1       core clock; reset from the top's station
``pix_valid``               in     1       pixel valid
``pix_line_start``          in     1       column 0 of a line
``pix_data``                in     12      pixel
``mask_valid``              in     1       mask word valid
``mask_first``              in     1       first word of a row
``mask_parity``             in     1       parity of the line that the row is for
``mask_data``               in     32      mask word
``ofs_valid``               in     1       new offsets, applied from the next line start
``ofs_x``, ``ofs_y``        in     16      this tap's offsets, signed, 8 fractional bits
``ofs_common_x``            in     16      common x offset, for cluster ownership
``corr_valid``              out    1       correlation sum valid
``corr_last``               out    1       last sum of a line
``corr_data``               out    24      correlation sum
``line_start_seen``         out    1       one-cycle pulse at each line start
``line_end_seen``           out    1       one-cycle pulse at the end of each accepted line
``seam_out_valid``          out    1       seam word to the left neighbour
``seam_out_data``           out    16      seam word
``seam_in_valid``           in     1       seam word from the right neighbour
``seam_in_data``            in     16      seam word
``clu_valid``               out    1       cluster record
``clu_data``                out    48      cluster record
``clu_credit``              in     1       one credit returned
``cfg_tap``                 in     2       tap index
``cfg_bank``                in     1       active bank; a change restarts the lattice
``cfg_lattice_x0``          in     20      x origin, 1/256 pixel, global columns
``cfg_lattice_px``          in     16      x pitch, 1/256 pixel
``cfg_lattice_y0``          in     16      y origin, 1/256 row
``cfg_lattice_py``          in     16      y pitch, 1/256 row
``cfg_mask_period``         in     9       mask x period, 1 to 256
``cfg_saturation``          in     12      saturation level
``cfg_dark``                in     12      dark level
``cfg_window_first``        in     11      first global column inside the window
``cfg_window_last``         in     11      last global column inside the window
``cfg_loop_enable``         in     1       tracking loop enabled
``stat_overflow``           out    1       pulse: a record was dropped
``stat_line_error``         out    1       pulse: a line was dropped or overlong
``stat_mask_late``          out    1       pulse: a mask row missed its line start
``stat_skip``               out    1       pulse: a cluster row or a cluster was skipped
``stat_illegal``            out    1       level: the line in progress has an illegal pitch
``scan_en``, ``test_mode``  in     1       test
``scan_in``                 in     4       scan chain inputs
``scan_out``                out    4       scan chain outputs
==========================  =====  ======  ===============================================

A sweep's seam transfer is a burst of 21 words on consecutive cycles, with ``seam_out_valid`` high throughout and low for at least one cycle between bursts. The first word is a header that carries the line's parity in bit 0 and the number of columns delivered (2 to 5) in bits 3:1. The 20 data words follow, column 0 to 4 and within a column rows n-3 to n-6, each in the line buffer's 16-bit format, with 0x8000 for a column that the sweep did not deliver. Rows n-1 and n-2 are not sent, because no extracted row pair reaches them. The burst starts once column 4 has been read, or at the end of a shorter line, and a burst that is ready while another is being sent waits for it. A burst can start 23 cycles after the previous one. The receiver keeps two bursts, one for each parity. The seam transfer needs lines of at least 26 cycles, as section Pixel input and lines states. A partition's ``cfg_*`` inputs are sampled at its line starts, except ``cfg_tap``, which is static, and the saturation and dark levels, which act on every pixel as it is written. You should change the levels only between lines.

Floorplan and sizes
-------------------

Utilization is the standard-cell area (every placed cell but fill and decap) over the core area outside the macros and their halos, measured on the routed layout. It is 56% in each partition. The outlines below are derived from the planned cell counts. They are derived again from measured area at RTL freeze, when the outline joins the sign-off limits.

==========================================  ==============  =================================================
Item                                        Size            Derivation
==========================================  ==============  =================================================
Partition cells, final area                 475,000 um2     18,000 planned cells with scan, clock tree and
                                                            repair
Partition logic area                        848,000 um2     475,000 um2 at 56%
Line-buffer SRAMs                           452,000 um2     three macros of 685.49 x 219.77 um
Line-buffer SRAMs with 10 um halos          507,000 um2     three of 705.49 x 239.77 um
Partition outline                           970 x 1,400 um  1,355,000 um2, with the width set by the SRAM
                                                            stack and an east column about 270 um wide
Top cells, final area                       365,000 um2     14,000 planned cells
Mask SRAMs                                  99,000 um2      two macros of 416.64 x 118.78 um
Top outline                                 3,980 x         four partitions and three 20 um channels
                                            1,590 um        (3,940 um) and 20 um at each side across, and
                                                            a partition with 10 um above and below it and
                                                            the 170 um strip in height
==========================================  ==============  =================================================

The top outline is 2.5 times as wide as it is tall. The strip holds the top's cells at about 66% of its area outside the mask SRAMs, which the 56% limit for the partitions does not cover.

The counts measured at the first synthesis are much larger. They include the synthesis tool's buffers.

======================================  ==========  ==========  ==========
Level                                   15 lags     25 lags     35 lags
======================================  ==========  ==========  ==========
Partition                               37,300      41,200      44,900
======================================  ==========  ==========  ==========

The top's own logic is about 32,000 cells, of which the tracking loop takes 23,500. Each lag adds about 380 cells to a partition. These counts are more than twice the planned ones, so the outline that follows at RTL freeze will be larger than the one derived above. For the placement trial the outlines were derived again from the measured area at 56%: 1,230 x 1,607 um for the partition and 5,004 x 1,920 um for the top.

``CORR_LAGS_X`` is 5. The legal value nearest the planned 18,000 partition cells is 3, but at 3 cross-scan lags only the centre lag is interior. A tap then qualifies only while the scene lies within half a pixel of the rounded offset, and a loop that lags a drift by any amount loses lock for good at the first half-pixel crossing. The lag count therefore stays at the planned 25.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

At RTL freeze the outlines were derived again from the routed area of the third layout pass (``make BUILD=build2``, RTL of commit 8723bdc). The partition keeps the trial outline's width of 1,229.76 um, which the SRAM stack and the east column set, and grows by whole rows of 3.78 um until its routed cells sit at 56%. The top is the row of partitions with its channels, under a strip as high as its global route needed.

=================================  ==================  ==================================================
Item                               Size                Derivation
=================================  ==================  ==================================================
Partition cells, routed            827,375 um2         third pass, after its second ECO round
Free core area of the trial        about 1,444,000     827,375 um2 at the 57.3% measured on the outline
outline                            um2                 of 1,229.76 x 1,606.50 um
Free core area for 56%             about 1,477,000     827,375 / 0.56
                                   um2
Height to add                      7 rows, 26.46 um    33,500 um2 over the core width of 1,220.16 um is
                                                       27.5 um, or 7.3 rows
Partition outline                  1,229.76 x          about 56.1%, after the 3.25 um gap between L1 and
                                   1,632.96 um         L2 (2,260 um2 with its halos) is taken off
Partition die area                 2,008,149 um2       under the limit of 2,010,000 um2
Top strip                          about 460 um of     at 290 um the strip's global route overflowed by
                                   rows                44,054 gcells around the tracking loop, and at
                                                       460 um it routed with the cells at about 40%
Top width                          5,004.48 um         four partitions and three 20.16 um channels
                                                       (4,979.52 um), 10.08 um at the west edge and
                                                       14.88 um at the east edge
Top height                         2,116.80 um         10.08 um under the partitions, 1,632.96 um, and
                                                       473.76 um for the 10.08 um halo, the strip and
                                                       the 3.78 um core margin
Top die area                       10,593,483 um2      under the limit of 10,610,000 um2, 2.36 to 1
=================================  ==================  ==================================================

The strip's rows are the first place to recover area, once the tracking loop's clock gating and placement are settled. The third pass was laid out on the outlines of 1,229.76 x 1,606.50 um and 5,004.48 x 2,090.34 um. The fourth pass is being laid out on those above.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The three line-buffer SRAMs are stacked against the west edge from the south, each on a row boundary and with a 10 um halo. They are placed only in R0 or MX, because their supply pins are vertical Metal4 stripes that the Metal5 straps must cross, and every signal pin is on one long edge.

=====================================  ==================  ===========  ==========================
SRAM                                   Lower left (um)     Orientation  Pins face
=====================================  ==================  ===========  ==========================
L0, ``u_linebuf.g_sram[0]``            4.80, 3.78          MX           north, into the band
L1, ``u_linebuf.g_sram[1]``            4.80, 366.66        R0           south, into the band
L2, ``u_linebuf.g_sram[2]``            4.80, 589.68        MX           north, into the main region
=====================================  ==================  ===========  ==========================

L0 and L1 face each other across the band, 143.11 um between the macros and 123.11 um between their halos. The band holds the line buffer's write and read registers and the logic that feeds them, fenced in three pieces with 10 um channels between them, which stay open for the clock and repair buffers. L2's read registers stay beside L2. L1 and L2 stand 3.25 um apart, at the first row boundary more than 0.62 um above L1. Abutting, the kit's NWell and Metal2 shapes inside the two macros come within 0.01 um of each other across the shared edge (NW.b asks for 0.62 um, M2.b for 0.21 um), and the top's DRC reads inside the partition's GDS.

The stack blocks every vertical routing layer, so every path between the band and the main region passes its east end. The sweep registers, which join rows from both sides of the stack, are held at the band's east end (x = 705.29 to 905.29 um) during global placement. Left free, the placer put them north of L2, and global routing overflowed across the stack.

The core outside the stack is divided into four regions. Each is held near 56% and none above 60%.

============  =========================================  ================================  ===============
Region        Box (um)                                   Planned contents                  Third pass
============  =========================================  ================================  ===============
band          4.80, 233.55 to 700.29, 356.66             line-buffer registers             61.0%
east lower    700.29, 3.78 to 1,224.96, 400.26           pixel input stage, write staging  54.8%
east upper    700.29, 400.26 to 1,224.96, 819.45         FIFO, lattice generator           60.2%
main          4.80, 819.45 to 1,224.96, 1,629.18         correlator, resampler             55.3%
============  =========================================  ================================  ===============

The third-pass figures are from ``make utilization`` on that pass's routed partition, whose band was 110 um tall and held the second ECO round's 29 buffers. The fourth pass's band is 123.11 um tall.

The pixel pins are on the south edge of the east column, between 760 and 1,160 um from the west edge, in bit order. Every other pin is on the north edge, in groups from west to east: seam out, scan, mask stream, offsets, clock and reset, configuration, correlation sums, line events and status, records and credit, seam in. The seam groups sit at the ends nearest the neighbours that they serve. Every pin is on Metal4. From the fourth pass on, every port but ``clk`` gets a ``sg13g2_buf_4`` at its pin, whose port net is kept from repair.

Top floorplan
~~~~~~~~~~~~~

The four partitions sit in a row along the south edge, R0, at y = 10.08 um and x = 10.08, 1,260.00, 2,509.92 and 3,759.84 um, tap 0 at the west. The channels between them are 20.16 um wide and hold no rows, only the top's wires and straps. Each tap's pixel ports lie directly under the partition's pixel pins. Their nets run about 10 um straight up and are kept from repair, because no row lies near them where a repair buffer could stand. The partitions' views read input hold about 0.1 ns kinder at fast than flat timing, so a pixel hold stage on the routed top gives a pixel port's buffer a delay cell of the same width wherever the views leave under 0.15 ns of hold slack at fast, and puts a delay cell ahead of any other partition input left under that (run record Pixel hold and the kit's Liberty at sign-off); on the fourth pass it changed 12 buffers of taps 0 and 3.

The strip above the partitions holds the top's logic at a placement density of 0.50. At 0.65 the tracking loop packed into about a fifth of the strip's length. The two mask SRAMs stand on the strip's north edge beside the middle, R0, at x = 2,800.32 and 3,237.12 um and y = 1,994.24 um (1,967.78 um on the third pass's lower outline), with their pins facing south into the strip. The clock pins sit in the middle of the north edge, between 2,480 and 2,520 um, and the other north pins in groups from 300 um eastward: scan, resets, cluster output, AXI. From the fourth pass on every port gets a buffer at its pin. The third pass left the 56 pixel ports without one.

Port budgets
~~~~~~~~~~~~

Every signal between a partition and the top is registered on both sides, so each side takes half the period, 4.235 ns, counted from the mean clock arrival of its own registers. The pixel ports have no register in the top. The partition's ``pix_*`` budget is therefore the 3.4 ns outside the block plus 0.4 ns for the top's port and wire, 3.8 ns. The partitions' scan chains also pass the top unregistered, and the top gives its scan ports 3.0 ns in ``func``, which leaves 1.2 ns of the partition's half period for the top's wires. In ``shift`` a partition takes half the 40 ns period at each of its edges (20 ns) and the top a quarter (10 ns) at its own ports, which leaves 10 ns for the top's wires between the two. Every port is driven by a ``sg13g2_buf_4`` and loaded with 20 fF in the constraints of both levels.

SRAM read paths
~~~~~~~~~~~~~~~

Read data is captured in the cycle after the read, as on the sky130 macros, so the pixel-to-record latency in cycles is the same on both kits. The clock-to-output figures below are from the macros' slow-corner Liberty models at a light output load, with the 5% OCV derate.

==============================  =================================================  ===========
Path                            Derivation                                         Left
==============================  =================================================  ===========
Line-buffer read                8.47 ns - 0.25 ns uncertainty - 6.70 ns x 1.05     1.18 ns
Mask-bank read                  8.47 ns - 0.25 ns uncertainty - 5.13 ns x 1.05     2.83 ns
==============================  =================================================  ===========

After the capture flip-flop's setup, about 0.8 ns of the line-buffer read is left for wire and clock skew. Its capture flip-flops therefore sit within 100 um of the SRAM pins with no logic between. The SRAM clock is scheduled early, which the SRAM's data-input hold of 1.03 ns at the slow corner needs anyway. The mask-bank read is captured at the SRAM pins as well.

Clock trees
~~~~~~~~~~~

Every clock tree is built within the kit's fanout limit of 8, with sink clusters of at most eight registers. The registers' mean clock latency is the reference for the port budgets of each level, so the registers on port paths must lie near it.

In the partition the SRAM clocks are taken off the register tree before it is built. Each SRAM is then clocked by a buffer of its own, driven from the ungated branch whose arrival is nearest to 0.6 ns ahead of the registers' mean latency. The lead gives the line-buffer read paths room and covers most of the SRAMs' data-input hold. It adds 0.6 ns to the 1.18 ns left on the line-buffer read, and the paths into the SRAM pins then need only 0.43 ns of their own delay to cover the 1.03 ns hold. On RTL 8723bdc the register tree reached a mean latency of 3.01 ns at slow, with estimated parasitics right after the tree, and the SRAM clock pins were hung at 2.37 ns for a target of 2.41 ns (run record Clock trees of both levels). The partition's views of the third pass record a mean register latency of 2.42 ns at slow from the clock pin, with the sign-off command's parasitics, and the top's tree allows for it.

In the top the clock pins sit in the middle of the north edge, because the strip's registers span the whole 5 mm width. The register tree has buffers at most 200 um apart. Each partition's ``clk`` pin is hung on the ungated branch that arrives the partition's own mean register latency ahead of the top's registers, so that the registers on both sides of the partition edge share one mean. The mask SRAMs are hung 0.6 ns ahead, as in the partition. ``aclk`` reaches far fewer registers than ``clk``, and the two are timed against each other as one synchronous pair, so the root of the ``aclk`` tree is delayed by cells beside its port until its registers' mean latency matches that of ``clk``.

The paragraph above is the design of the third and fourth passes. In the third pass, tap 0's pin, 2.1 mm from the clock port, could not be reached early enough through 200 um buffer chains (0.66 ns late), and the register tree was delayed by 0.68 ns at its root instead, to a mean latency of 4.48 ns at slow. The distribution below replaces it from the fifth pass on.

On the routed levels a clock ECO mends what the tree builder leaves. A register clock pin that stands far from its driver (250 um in the partition, 100 um in the top) with an edge over 0.15 ns at slow moves to a nearby leaf of the same clock root, or is fed through a chain of buffers laid from the driver to it. In the top, every clock gate of ``clk`` whose registers' mean arrival is more than 0.10 ns ahead of the ungated registers' mean is delayed by buffers at its clock pin, since the tree builder balances gated branches against the ungated tree only coarsely (the tracking loop's gate was 0.54 ns early on the fourth pass). The partitions' clock pins are then hung again on the raised mean. Run record Clock ECO on the fourth pass has the figures.

Top clock distribution (fifth pass)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's own mean register latency, ``L_tap``, is fixed by its layout (2.354 ns at slow on the fourth pass's routed partition). A partition's ``clk`` pin must arrive at ``L_top - L_tap``, where ``L_top`` is the top registers' mean latency, so ``L_top`` can be no less than ``L_tap`` plus the latest pin arrival that the distribution can reach. The distribution is therefore built to reach the farthest partition pin early, and the strip's registers are brought to the resulting ``L_top``, not the other way round.

This is the plan after the independent reading of its first version (design review, section Review of the top clock distribution). Each paragraph names the findings that it answers. Nothing in this section has been built, and it describes the plan, not the layout. The fourth pass's top still has the tree of the section Clock trees, mended on the routed database by the clock ECO (run record Clock ECO on the fourth pass).

*Reference and targets (C5, C7, C10, C12).* The clock reference of every port budget, at both levels, is the mean clock arrival of the registers on port paths: in the partition the registers behind its ports, in the top the station registers at each partition's edge and the registers behind the top's ports. ``L_tap`` is the partition's mean at each corner as the views of the partition being assembled record it (``clock_latency_slow.txt``, ``_typ`` and ``_fast`` beside the views), never a figure of an earlier pass. The top's clock stage reads those files, and its target check fails when a view has moved more than 25 ps from the value that the layout used. The station registers of each partition are matched to ``L_top`` within 50 ps, and the rest of the strip's registers within 100 ps.

*Trunk and feed (C4, C8, C13, C14, C16, C17).* ``clk`` enters at the middle of the north edge. The clock ports keep no port buffer, as today; the feed's first ``sg13g2_buf_16`` stands within 20 um of the pin, and from it the feed runs straight down on TopMetal1 (vertical) to the trunk. The trunk runs east and west on TopMetal2 (horizontal) from x = 300 um to x = 4,700 um, so that the end regions' roots lie on it, on the track midway between two of the top's TopMetal2 supply straps (4.0 um wide at a pitch of 60 um), in the second gap above the partitions' north edges, about 90 um above them. That keeps it clear of the partitions' north pins and their escape wiring and over the strip's rows, where its buffers stand. It is routed at the default width with double spacing. Each trunk buffer is a ``sg13g2_buf_16`` on sites kept free for it and its via stack before placement, with a 10 um keep-out around it. The spacing of the trunk buffers is chosen from a sweep of 200, 300, 400 and 600 um on a trunk built alone in the floorplan and extracted by the sign-off command, for the fewest buffers at which the slew at each buffer input stays under 100 ps at slow; on the thick top metal the buffers, not the wire, are expected to set the delay. The trunk is built and extracted first, and tap 0's pin arrival is measured on it; ``L_top`` is then set from that arrival and ``L_tap``, not from an estimate. The clock pins stay in the middle of the north edge, about 200 um east of the midpoint of the four partition pins (x = 2,296 um): the strip's registers span the whole width, and moving the pins west by 200 um would shorten the way to tap 0 by as much as it lengthens the way to the strip's east end. The extra 200 um to tap 0 is half a trunk stage at a 400 um spacing, and the measurement includes it.

*Drops to the partitions (C15).* A drop of one ``sg13g2_buf_16`` within 60 um of each partition's ``clk`` pin takes the pin from the nearest trunk buffer. Each nearer drop is padded with ``sg13g2_buf_16`` and ``sg13g2_buf_8`` cells, the tree's own family, until its pin reaches ``L_top - L_tap`` within 50 ps at slow. The partition's views are written with no driving cell on any port (``flow/rex_tap/views.tcl`` reads the constraints with ``set_driving_cell`` turned off), so their clock arcs are indexed by the input edge and the top times the pin with the edge that the drop gives; the target check reports that edge at every corner and fails above 100 ps at slow.

*Padding once, regions from the placement (C2, C9, C14).* The strip's registers are padded once, at the root of a register trunk that branches from the clock trunk, so that every path inside the strip shares the padding. The regions below that root are drawn from the placement, not cut at fixed lengths: one for the tracking loop and its clock gates, one for each partition's station window, and the rest of the strip in pieces of at most 625 um. Each region's tree comes from the tree builder with sink clusters of eight, and each region root is trimmed by less than the trunk's spread. Clock gates hang on their region's tree like registers, and a gate whose registers' mean arrives more than 100 ps ahead of its region's is delayed at its clock pin, as the clock ECO does on the fourth pass. The mask SRAMs take their clocks from the register trunk ahead of its padding, through a trim of their own, to arrive 0.6 ns ahead of ``L_top`` within 100 ps; the mask SRAMs' own setup and hold are then checked at every corner. SRAM 0 belongs to one region, the one that holds its read registers.

*Corners and hold (C1).* The targets are set at slow and checked at slow, typical and fast with the sign-off command's parasitics. Padding uses buffers of the tree's own family only, so that it scales with the tree between corners. Every path across a partition's edge keeps 50 ps of hold margin at fast beyond the matching tolerance, and the partition's port budgets are derived again for it.

*Derate (C6).* The 5% derate applies to every part of the two clock paths after their common point. On a path between a partition and the top that point is the trunk buffer where the partition's drop and the station region's root part, so the loss is 5% of the two branches' lengths from there, computed for each partition from the built trunk. Each half-period port budget sets aside that loss plus the matching tolerance (50 ps) before the logic's share.

*The AXI clock (C3).* ``aclk`` and ``clk`` enter on separate pins with no common point on the chip. The block assumes that ``aclk`` reaches its pin between 0.10 ns before and 0.10 ns after ``clk`` at every corner (integration guide), and the constraints are to model that window as clock latency of ``aclk`` (a minimum of -0.10 ns and a maximum of +0.10 ns at the pin). ``aclk``'s own tree stands beside the AXI pins and is delayed at its root to ``L_top`` within 50 ps, and hold on every crossing is checked at every corner with the window.

*Scan (C11).* Hold in ``shift`` does not depend on the shift clock's period, so the top's scan chains are ordered within regions, and where a chain must cross from one region to another a lockup latch (``sg13g2_dllrq_1``) stands at the crossing. The scan ports get minimum input and output delays in ``shift``.

*Build order and check (C12).* The clock stage builds, in order: the trunk and feed, its extraction and the measurement of tap 0's pin, ``L_top``, the drops, the register trunk and its padding, the region trees, the SRAM and gate trims, and ``aclk``'s tree. A named check, ``make clock-targets``, reads the routed top with the sign-off command's parasitics at each sign-off corner and reports every target above: each partition pin against ``L_top - L_tap``, each region's and each station group's mean against ``L_top``, the mask SRAMs' lead and ``aclk``'s mean. It fails on any target outside its tolerance, and is shown failing once on a top with one drop left unpadded.

The insertion targets of the first version (tap 0's pin by 0.9 ns, ``L_top`` of 3.3 ns) were not derived and are withdrawn (C4); the trunk's measurement sets them. The sweep was run on the trunk routed alone on the top's grid stage and extracted by the sign-off command (run record Top clock trunk trials, section Routed alone): the worst buffer input edge at slow is 50, 59, 68, 87 and 108 ps at 200, 300, 400, 600 and 800 um, so the spacing is 600 um, with 8 trunk buffers, and tap 0's pin then arrives at 0.944 ns at slow. Laid beside the routed design instead, the same trunk reached 126 to 197 ps, because the design's wiring held the top metal's tracks and the lower layers around the buffers. The trunk must therefore be routed before the rest of the design, with its track and via stacks kept clear: laid before global routing but left to the global router, it went to Metal3 to Metal5 (157 ps), while a global route of the trunk alone on TopMetal1 and TopMetal2, whose guides the design's global route keeps, held it on the top metal through detailed routing, with tap 0's pin at 1.027 ns at slow and every buffer under 100 ps but the two on the root's net (110 ps), which spans 1,200 um. The root therefore gets one buffer for each side, which in the same trial took its nets to 50 and 54 ps and tap 0's pin to 0.958 ns, with one buffer left at 107 ps. With ``L_tap`` of 2.353 ns at slow, that arrival allows an ``L_top`` of about 3.3 ns. The 5% derate then takes 5% of each path's unshared branches, which the plan expects to be shorter than the fourth pass's (a mean register latency of 5.37 ns at slow, with 10 root delay buffers shared and the register tree's 18 delay buffers unshared with the gated branches), but that is to be measured.


A first build of this plan into the top's clock stage runs as a trial beside the default flow (``CLOCK_TRUNK=1``, run record Top clock trunk built into the clock stage), with three changes that its clock-stage logs called for. The register trunk is a balanced tree of eight leaves, not a line of buffers, because trims taken from estimated wires along a line would be wrong by most of the line's estimated delay once it runs on the top metal. Each clock gate is copied for each leaf that its registers lie nearest, since a gate's tree otherwise reached over much of the strip and came up to 1.4 ns after its region's. And every branch is trimmed to the latest, which still takes 404 buffers. Routed and extracted by the sign-off command, it gives a mean register latency of 3.48 ns and partition pins at 1.01 to 1.41 ns at slow, against 4.53 ns and 1.99 to 2.50 ns for the default flow's tree. It does not yet meet the plan in two ways: the partitions share only the feed with the registers, and the drops, padded on estimated wires, leave the pins 0.40 ns apart. ``make clock-targets`` is not written.

Loop cycle budget
~~~~~~~~~~~~~~~~~

The new offsets must reach all four partitions within 96 core cycles of the last pixel of a 512-pixel line at the latest tap.

================================================================  ==========  ==========
Step after the last pixel of line n at the latest tap             25 lags     35 lags
================================================================  ==========  ==========
Correlator drain                                                  6           6
Sums to the top, one per cycle, two station registers             27          37
Last sum to ``ofs_valid`` in the loop: peak search with the       38          38
sums, qualification, two divisions in turn on the dividers
that each pair of taps shares (11 cycles each), holding and
release, separation, filtering, the bound of the x yaw sum,
the y step and per-tap offsets
Offsets to all four partitions, two station registers             3           3
Total against the limit of 96                                     74          84
================================================================  ==========  ==========

This leaves a margin of 22 cycles at 25 lags and 12 at 35 lags. The loop-bound script measures 63, 73 and 83 cycles at 15, 25 and 35 lags (``make loop-bound`` on RTL 8723bdc, case ``skew`` with the taps 16 cycles apart), one cycle under the table at 25 and 35 lags. The loop is pipelined so that each cycle holds at most one wide addition or comparison, which costs cycles that the margin covers.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The static IR-drop limit is 3% per rail. A partition's drop adds to the drop in the top's grid that feeds its TopMetal1 pins, so the limit is shared out as 2.0% inside a partition and 1.0% in the top. At 1.08 V these are 21.6 mV and 10.8 mV of the 32.4 mV in all.

The sign-off command measures the drop at the typical corner, 1.20 V, with the sustained workload's power, where the shares are 24.0 mV and 12.0 mV of 36.0 mV. It holds every supply pin shape of a level at the ideal supply.

The partition's grid has Metal1 rails along the rows, Metal5 straps 2.2 um wide at a pitch of 20.16 um over the SRAMs, which puts at least two straps across each of their 47 um periphery supply pins, and TopMetal1 straps 2.2 um wide at a pitch of 75.6 um, which are its supply pins. The top repeats the Metal1 rails along its own rows, the TopMetal1 straps over the strip and channels, and the Metal5 straps over the mask SRAMs. Its TopMetal2 straps, 4.0 um wide at a pitch of 60 um across the whole die, join the partitions' TopMetal1 pins and are the top's supply pins.

==========  ==========  ==========================  ==========================
Level       Share       ``VDD``, third pass         ``VSS``, third pass
==========  ==========  ==========================  ==========================
Partition   2.0%        0.23%                       0.18%
Top         1.0%        0.11%                       0.11%
==========  ==========  ==========================  ==========================

The figures are from the sign-off runs of the third pass. The top's rests on the partitions' Liberty power, so it is an estimate.

Record rate and stall
~~~~~~~~~~~~~~~~~~~~~

The densest legal lattice has an x pitch of 4 pixels or ``X`` pixels, whichever is larger (5 pixels at 25 lags), and a y pitch of 5 rows. Each tap then makes at most 128 records in one sweep, at most one every four cycles. The four taps together make at most one record a cycle, and the merge takes two. Averaged over one y pitch, the block makes at most 512 records in 2,560 cycles, or about 24 million records a second.

Each tap can hold 40 records, 32 in its FIFO and 8 in the top. At one record every four cycles a tap fills them in 160 cycles. The stall bound in the interface specification keeps 10 of these cycles for the credit return and the station registers.

Known limitations
-----------------

In the first line of a geometry, which is the first accepted line after the core reset or the first line after a bank swap, a tap searches for its first owned cluster unless that is cluster 0 of the lattice. A row that is due in that line gets its clusters only from the end of the search. The search ends in time for the tap's first owned cluster to take every column whose pixel entered the block 12 or more cycles after the line's pixel 0, and column 0 is kept as well when the row is due from the line start. A row that becomes due during the search, after 1 to 13 skipped rows, holds the search for one cycle, so its first owned cluster takes columns from 13 cycles after pixel 0. In every tap and line, a row that becomes due after k skipped rows outside a search keeps no column 0, and its first owned cluster takes columns from k + 2 cycles after pixel 0, or from k + 1 cycles when that cluster is cluster 0 of the lattice. While clusters are given up, each later cluster of the row is offered one cycle after the one before it and takes columns from one cycle later. The first cluster whose window needs no earlier column is made, and so is every cluster after it. Because the windows of successive clusters lie at least four columns apart, every cluster of the first line whose window columns entered 15 or more cycles after pixel 0 (17 when its row became due during the search) is made. Clusters whose windows need an earlier column have passed by then and are skipped. Each skipped cluster pulses ``stat_skip`` and counts in ``SKIP_COUNT`` once its line holds two pixels. A line that is dropped therefore counts no skipped cluster, and its due row is extracted again in the next accepted line. Skipping happens only in two cases:

* a row becomes due in the line of a bank swap with a y offset larger than y0 plus 3 rows;
* a row becomes due right after a skipped row.

In a run of lines shorter than about 90 to 130 cycles, a new row can become due while the previous one is still being made. The previous row is then abandoned. With full lines this can still happen to a tap's last one or two clusters of a row. A cluster whose window reaches column 509, 510 or 511 is made only after the sweep has passed column 509. A cluster whose window lies wholly in the right neighbour's columns is made as soon as the cluster before it is done, so it can be made earlier. These clusters are abandoned when a row becomes due in the very next line, which happens only at a bank swap whose first row is due at once or when a row has waited a line behind another. A row that becomes due in a line that is later dropped abandons the previous row in the same way. An abandoned row sets the tap's skip bit and counts in ``SKIP_COUNT`` when the row that abandons it becomes due, also in a line that is later dropped. It counts once, and once more if one of its clusters was then waiting for a window column, so an abandoned row counts once or twice.

The mask row for a line is read from the bank that is active when it is streamed. With lines back to back this is the bank of that line. If a gap between lines lets the stream for the first line after a swap run before the swap, that line is correlated against a row of the old bank. A swap that takes place in a dropped line is such a case, since the row of the line after the dropped one is streamed before the dropped line starts. Before the first swap after a core reset that row is all zeros.
