Pearlfish-REX interface specification
=====================================

This document gives what you see at the ports and registers of ``rex_top``. The processing behind them is described in the Pearlfish-REX specification.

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
``axi_*``                    both           aclk    AXI4-Lite, 12-bit address, 32-bit data
``scan_en``                  in     1               scan shift enable
``test_mode``                in     1               test mode, bypasses reset synchronizers
``scan_in``                  in     20              scan chain inputs
``scan_out``                 out    20              scan chain outputs
===========================  =====  ======  ======  ==============================================

The pixel ports have no back-pressure. ``rec_valid`` and ``rec_data`` hold until ``rec_ready`` is high at a rising edge of ``clk``. The record format is given in the Pearlfish-REX specification, section Records and output FIFO.

Registers
---------

Addresses are byte addresses of 32-bit words. Unused bits read 0. An address that holds no register reads 0 and ignores writes, with an OKAY response. Byte strobes are honoured in the registers. A mask word half (bits 15:0 or 31:16) is written when both of its byte strobes are set.

=============  =====================  ======  ============================================================
Address        Name                   Access  Fields
=============  =====================  ======  ============================================================
0x000          ``CTRL``               RW      [0] loop enable
0x004          ``BANK``               RW      write [0] = 1 requests a bank swap; read [0] swap pending,
                                              [1] active bank
0x008          ``STATUS``             RC      [3:0] FIFO overflow, [7:4] mask late, [11:8] line error,
                                              [15:12] skip, each one bit per tap; [16] illegal geometry
                                              (live, not cleared); [17] offset saturated
0x00C          ``DROP_COUNT``         RC      [15:0] records dropped by full FIFOs, saturating
0x010          ``LINE_ERROR_COUNT``   RC      [15:0] lines dropped or overlong, all taps, saturating
0x014          ``SKIP_COUNT``         RC      [15:0] cluster rows and clusters skipped, saturating
0x020          ``LATTICE_X0``         RW, S   [19:0] x origin, 1/256 pixel, global columns
0x024          ``LATTICE_PX``         RW, S   [15:0] x pitch, 1/256 pixel
0x028          ``LATTICE_Y0``         RW, S   [15:0] y origin, 1/256 row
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
0x084          ``LINE_COUNT``         RO      [15:0] accepted lines of tap 0, modulo 65536
0x0FC          ``ID``                 RO      0x52455801
0x400 - 0x7FC  ``MASK``               RW      word (address - 0x400) / 4 of the inactive mask bank
=============  =====================  ======  ============================================================

RC registers are cleared by the read that returns them. S marks a shadow register: a write goes to the shadow copy, which becomes active at the next bank swap, and a read returns the shadow copy. All registers reset to 0.
