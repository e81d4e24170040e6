Pearlfish-REX design review
===========================

The architecture plan was reviewed before design work by reviewers who had no part in it and worked from the statement of work and the plan alone. Each finding below gives the failing case that was shown, its severity, the fix that the plan took or the reason for none, and the test or run that covers it. Bench runs are named by their ``+test`` argument in the top-level testbench. A cover marked *planned* does not exist yet, and the Status column says where each stands.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A fixed mask measures the absolute displacement, so a drift of 1 mrad of yaw reaches the last of 25 lags after 2,000 lines and then aliases half a pitch away.
     - High
     - The loop is closed in the correlator (mask row by the integer y offset, mask window by the integer x offset). Offsets accumulate the filtered residual and saturate with a flag.
     - Bench run ``drift``
     - Bench run passes on the RTL
   * - R2
     - A resampler on rows L-2 and L-1 with a monotonic row index loses a cluster row when the y offset steps back by 0.05 rows.
     - High
     - The next row is extracted in the first sweep in which its upper row is at most L-4, with the pair taken inside rows L-6 to L-1.
     - Bench run ``drift`` (a y offset that steps back, every lattice row once per tap)
     - Bench run passes on the RTL
   * - R3
     - At a y pitch of 1 row the five along-scan sums are equal, and at an x pitch of 4 with 7 lags two lags tie. An edge peak has no outer neighbour.
     - High
     - Minimum pitches (x at least 4 and at least ``CORR_LAGS_X`` pixels, y at least 5 rows), illegal settings flagged, edge peaks disqualified, capture range stated.
     - Bench run ``edges`` (smallest legal pitches with jitter)
     - Bench run passes on the RTL
   * - R4
     - With registers on both sides of the partition edge a ready signal arrives two cycles late, and up to four records arrive after the merge stops.
     - High
     - Credit flow control with an 8-record buffer per tap in the top, and a merge that takes two records a cycle.
     - Bench run ``stall`` (alternating and random ``rec_ready``, lost and duplicated records counted)
     - Bench run passes on the RTL
   * - R5
     - The partitions' reset came from a station register on a scan chain, so shifting 0101 cleared all sixteen partition chains.
     - High
     - In test mode a multiplexer in the top drives the partitions' ``rst_n`` from the ``rst_n`` port.
     - Scan shift flush of all 20 chains with an alternating pattern
     - Passes on the top's global-route netlist with the routed partition's (``scripts/scan_flush.py``, every chain's length measured), and was seen to fail on crossed and on broken chains made from the placed netlists (the edits of ``make scan-flush-bad``)
   * - R6
     - Data and scan ports had no delays in ``shift``, and ``scan_out`` had none in ``func``.
     - High
     - Every data and scan port has an input or output delay in both modes.
     - ``signoff run --early`` on each level, item ``constrained`` in ``shift``
     - Passes on both levels (the partition at global placement, the top on its netlist) and runs in CI
   * - R7
     - The partition's main region held 15,700 of 18,000 cells at 75% while the band and east column held 19%.
     - High
     - The FIFO and lattice generator move into the upper east column, and each region is held near 56% and under 60%.
     - Region density check on the placed partition, global-route overflow map
     - Placement trial passes the region check (46.1% to 56.7%, run record Partition placement and the band region). Global route of RTL 8723bdc has no overflow once the sweep registers are held at the band's east end (run record Partition global route and the sweep registers)
   * - R8
     - A cluster centred at local column 511.5 needs the neighbour's columns 0 and 1, which no path carried, and per-tap offsets could move ownership from line to line.
     - Medium
     - Ownership by the common x offset, the right neighbour's first columns sent through the top (five since the second review's case S2), outer edges repeated and flagged.
     - Bench run ``seam`` (centres at 511.5, 1023.5 and 1535.5)
     - Bench run passes on the RTL
   * - R9
     - A dark line gives equal sums and a zero divisor, and the fit then returns nearly a full lag.
     - Medium
     - A tap counts only with the peak off the edge, curvature above a threshold and a peak margin, and unqualified taps leave the offsets unchanged.
     - Bench run ``edges`` (dark lines, an offset step at the edge of the capture range)
     - Bench run passes on the RTL
   * - R10
     - A one-pixel line put both SRAM ports on one address, on which the two kits' models disagree.
     - Medium
     - Lines of fewer than two pixels are dropped and counted, column 0 is held in flip-flops, filled is decided at read time from the stored length, and the wrapper asserts that the ports never meet.
     - Bench run ``short``
     - Bench run passes on the RTL
   * - R11
     - A write held for one ``aclk`` cycle spans two ``clk`` cycles, so a swap request acted twice.
     - Medium
     - A toggle register on ``aclk`` gives the core the AXI clock's phase, so every transfer acts exactly once.
     - Bench run ``swap`` (writes and clear-on-read reads at both phases)
     - Bench run passes on the RTL
   * - R12
     - Mask writes right after a swap request landed in the bank that was about to become active.
     - Medium
     - A swap-pending bit refuses mask, bank and geometry writes with SLVERR (first planned as a stall, changed by case S4), the swap happens at a line boundary with no write in flight, and the geometry switches with the bank.
     - Bench run ``swap``
     - Bench run passes on the RTL
   * - R13
     - A mask stream started from tap 0's line start overwrote tap 3's next row when tap 3 was 10 cycles late.
     - Medium
     - Each tap gets its own row after its own line start, tagged with the line parity, and the 96-cycle bound counts from the latest tap.
     - Bench run ``skew`` and the loop-bound script
     - Bench run passes on the RTL. The loop-bound script (``make loop-bound``, case ``skew``, taps 16 cycles apart) measures 63, 73 and 83 cycles at 15, 25 and 35 lags on RTL 8723bdc
   * - R14
     - After reset the correlator and resampler read rows never written, so unknown values could reach offsets and records.
     - Medium
     - Slot valid bits make unwritten rows read as zero with the filled flag, loop updates wait for valid rows and a loaded mask, and the first row is streamed when the loop is enabled.
     - Four-state check after reset, bench run ``core_reset``
     - Bench run passes on the RTL, and the four-state check (``make four-state``) passes on RTL 8723bdc
   * - R15
     - The correlator had no room for line L+1 while line L's sums were shifted out.
     - Low
     - A holding register per lag.
     - Bench run ``workload`` (back-to-back lines)
     - Bench run passes on the RTL
   * - R16
     - At an x period of 6 pixels taps 1 and 2 saw the broadcast row 2 and 4 pixels out of phase.
     - Low
     - A mask x period setting, and each tap starts at its tap index times 512 modulo the period.
     - Bench run ``skew`` (a period that does not divide 512)
     - Bench run passes on the RTL
   * - R17
     - A half-empty beat had no encoding, and an all-zero record is legal.
     - Low
     - A present bit in each record, slot 0 filled first.
     - Bench checks of single-record beats in every run
     - Bench run passes on the RTL
   * - R18
     - One record a cycle matched the densest production exactly, and a 256-cycle stall outran the FIFOs.
     - Medium
     - The merge takes two records a cycle, and the interface specification states the longest stall absorbed at the densest lattice.
     - Bench runs ``stall`` and ``overstall``
     - Bench run passes on the RTL

Second review
-------------

A second reading of the plan against the requirements gave the cases below. Each was run on the design as it then stood before anything was changed, and the Status column gives the result.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - The mask moves by whole pixels while the fitted peak is added to the whole offset, so with a constant 0.4 pixel shift the loop would hunt around 1.0 and resample 0.6 pixel off.
     - High
     - None needed. The residual already has the offset's rounding error taken off, so the loop settles without hunting. It settles 17/256 pixel short of the true shift, which is the parabolic fit's bias on narrow clusters and is stated in the specification.
     - Bench run ``yaw`` (constant 0.4 pixel and 0.4 row shift, offsets within 24/256 of the shift and spread at most 4/256)
     - Passes on the design as it stood
   * - S2
     - Ownership uses the common x offset but each tap resamples with its own. With the tap 0.1 pixel off the common offset, a window needs the tap's column -1 or the neighbour's column 3, which no path carried. The design replaced the column and flagged the record edge, with intensities up to 2.4% off.
     - Medium
     - The loop keeps every tap's x offset within 255/256 pixel of the common one. A tap owns its columns 2 to 511 and its right neighbour's 0 and 1, and each partition sends five seam columns. Only the outer edges of the line are flagged.
     - Bench run ``seam`` (tap offsets up to 234/256 pixel either side of the common one from line 36), bench run ``yaw`` (the loop's bound)
     - Failed before the fix (five edge-flagged records with wrong intensities), passes after it
   * - S3
     - With a sparse mask and tap y offsets on both sides of a whole row (1.3 to 1.7 rows), two taps meet a cluster row one line before the other two, so no line has three qualified taps, yaw is never updated, and each pair's mean is taken as jitter.
     - High
     - Each tap holds its first qualified measurement and its row position until every tap has passed that row, and jitter and yaw are separated once from the held set.
     - Bench run ``yaw`` (y offsets 1.3 to 1.7 rows with a sparse mask)
     - Failed before the fix (y error up to 0.67 rows), within 0.154 rows after it
   * - S4
     - With no lines arriving, a mask write after a swap request waited for a line boundary that never came, so the AXI port hung and every later transfer queued behind it.
     - High
     - A transfer that would wait on a pending swap is refused at once with SLVERR and changes nothing. Software polls the pending bit.
     - Bench run ``swap`` (a swap request with the camera stopped, then mask, bank and geometry accesses)
     - Failed before the fix (time-out), passes after it
   * - S5
     - An asynchronous assertion of one reset clears the domain's flip-flops at slightly different times, so the other domain can capture a half-cleared request or response. Zero-delay simulation and static timing do not show it.
     - High
     - Each reset is synchronized on assertion and release in its own domain. The synchronized request first blocks the crossing, and the domain is cleared two cycles later.
     - Bench runs ``core_reset`` and ``axi_reset`` (each reset swept over a register write and a read crossing), and an assertion in the register port that fires when a domain is cleared while its crossing is still open
     - The assertion fired on the old design, runs pass after the fix
   * - S6
     - At loop enable with gain 1 and a large yaw, one update can move a tap's y offset by more than two rows, so the resampler would need a row that has left the buffer.
     - Medium
     - Each update moves a tap's y offset by at most 255/256 row, and the rest is carried into the following updates.
     - Bench run ``yaw`` (offset step at enable, every row once)
     - Before the fix one update moved a tap 569/256 row, though no row was skipped in the run. After it no update moves more than 255/256

Review of the top clock distribution
------------------------------------

The specification's plan for the top's clock distribution from the fifth pass on (section Top clock distribution) was read by a reviewer who had no part in it, with the specification and the architecture plan only. No case below has been run as a test of its own. The plan was revised against these findings (specification, section Top clock distribution, where each paragraph names the findings it answers). The revision has not been read again by a reviewer. It has been built into the top's clock stage as a trial that the default flow does not use, and taken through the ECO rounds, the GDS and the sign-off command's layout checks (run record Top clock trunk built into the clock stage). A status of "not built" below refers to the default flow. No row is closed, since the default flow still builds the old tree.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Case
     - Finding
     - Severity
     - Required of the revised plan
     - Status
   * - C1
     - The targets are matched at the slow corner only. The top side would reach its latency mostly through padding at region roots and the partition side through its own buffer tree, which scale differently to the fast corner, while the boundary paths have little data delay. Hold at the partition boundary is not addressed.
     - High
     - Set and check the targets at every sign-off corner, pad with the tree's own buffer family, and give a hold budget for the boundary.
     - Answered in the revised plan; not built
   * - C2
     - Padding each of eight regions on its own makes every clock path between regions non-common, and a region edge runs through the tracking loop, so those paths would lose about 0.3 ns to the derate.
     - High
     - Pad once at the root of a register trunk, trim regions by less than the trunk's spread, and draw regions from the placement (one for the loop, one per partition's station window).
     - Answered in the revised plan; not built
   * - C3
     - ``aclk`` and ``clk`` enter on separate ports with no common point on the chip, and the skew between the two pins is neither bounded nor modelled.
     - High
     - State and model a minimum and maximum skew between the two pins, give the ``aclk`` match a tolerance, and check hold on every crossing at every corner.
     - Answered in the revised plan; not built
   * - C4
     - The 0.9 ns arrival at tap 0's pin is not derived (the third pass reached it at about 2.1 ns), and ``L_top`` is set from it.
     - Medium
     - Build and extract the trunk first, measure the arrival, set ``L_top`` from it and pad all four drops.
     - Answered in the revised plan; the trunk is built into the top's clock stage as a trial that the default flow does not use (run record Top clock trunk built into the clock stage), where the routed trunk reaches tap 0's pin at 1.01 ns at slow with every trunk buffer's input edge at most 91 ps. Routed alone on the grid stage and extracted by the sign-off command, the 600 um trunk reaches tap 0's pin at 0.944 ns at slow with every buffer input edge under 100 ps; routed beside the finished design it reached 1.18 to 1.27 ns with edges over 100 ps, and laid before global routing with a trunk-only global route on the top metal it reached 1.027 ns, with 110 ps on the root's net (run record Top clock trunk trials)
   * - C5
     - ``L_tap`` is the third pass's figure, and the estimated and extracted latencies of the same tree differ by 0.6 ns.
     - Medium
     - Take ``L_tap`` at each corner from the views of the partition being assembled, and fail when it moves by more than 25 ps from the value used.
     - Answered in the revised plan; not built
   * - C6
     - The derate estimate counts from the root, not from the common point, and the half-period port budgets hold no share for the derate or the matching tolerance.
     - Medium
     - Compute the loss per partition from its common point, and set aside a share of each half period.
     - Answered in the revised plan; not built
   * - C7
     - The station registers sit near the region roots and will arrive early against the region's mean, which the budgets count from.
     - Medium
     - Match the port-path registers, not the whole region's mean, and give them a tolerance at both levels.
     - Answered in the revised plan; not built
   * - C8
     - The trunk's track between the TopMetal2 power straps, the layer and buffering of the 427 um feed from the port and of the drops, and the port buffer in front of the trunk are not specified.
     - Medium
     - State the strap direction and the trunk's track, the feed's and drops' layers and buffers, and exempt or size the clock port's buffer.
     - Answered in the revised plan; not built
   * - C9
     - A padded region tree may have no ungated branch 0.6 ns ahead for the mask SRAMs, and SRAM 0 straddles two regions.
     - Medium
     - Tap the SRAM clocks ahead of the padding with a trim and tolerance of their own, and check the mask macro's own setup and hold.
     - Answered in the revised plan; not built
   * - C10
     - The clock reference of the top's port budgets is not stated, and a different ``L_top`` moves the block's I/O timing relative to its clock pin.
     - Medium
     - State the reference and derive the port budgets again for the new ``L_top``.
     - Answered in the revised plan; not built
   * - C11
     - Hold does not depend on the shift clock's period, and the top's chains would hop between separately padded regions.
     - Medium
     - Order the chains within regions or put lockup latches where they cross, and give the scan ports minimum delays in ``shift``.
     - Answered in the revised plan; not built
   * - C12
     - How the targets are built and checked is not given: which sinks count in a mean, at which step and with which parasitics, and the pass and fail limits.
     - Medium
     - Add a build order and a named check that reports every target at every corner with the sign-off command's parasitics.
     - Answered in the revised plan; not built
   * - C13
     - The 400 um repeater spacing and the double-width rule have no stated basis. On thick TopMetal2, buffer count rather than wire sets the delay.
     - Low
     - Choose the spacing from a measured sweep, and keep the default width with double spacing.
     - Answered in the revised plan; not built
   * - C14
     - The end regions lie beyond the trunk's ends (region 7's centre is about 490 um past it).
     - Low
     - Extend the trunk to about 300 and 4,700 um, or give the end regions a buffered spur.
     - Answered in the revised plan; not built
   * - C15
     - The partition's view was written with a ``sg13g2_buf_4`` on its clock port, where the top drives the pin with a ``sg13g2_buf_16`` through up to 60 um of wire.
     - Low
     - Characterize the pin with the drop's drive, or time it at the top with the real slew.
     - Answered in the revised plan; not built
   * - C16
     - The clock port is about 200 um east of the midpoint of the four partition pins, which lengthens the route to the farthest pin.
     - Low
     - Move the clock pins about 200 um west, or record why the middle is kept.
     - Answered in the revised plan; not built
   * - C17
     - The trunk runs over the station registers and the escape wiring of every partition's north pins.
     - Low
     - Reserve sites and keep-out channels for the trunk's buffers and via stacks, or move the trunk north.
     - Answered in the revised plan; not built

Meetings of requests
--------------------

The interface specification gives an outcome, or says that the order is free, wherever two requests can meet on one address or resource. The table below lists each such meeting with the section of the interface specification that states its outcome, the bench run or check that covers it, and its status. Bench runs are named as above. Besides comparing every record and register read with the reference model, the testbench checks the following in every run:

* A write and a read that a case offers in one cycle are answered in the order that the interface specification gives, and each read value must match that order.
* A response that waits for its ready stays on the bus unchanged until it is taken, through a core reset too.
* A read that meets a change of its register returns either the value before or the value after, whole.
* A counter read in several transfers while it counts is checked by the total of the reads.

The status was found with ``signoff run`` and ``--only lock,design,bench,coverage`` on both levels, with the testbench and cases of commit d403128 on the RTL of commit f127f28. A meeting whose outcome the interface specification leaves free has no cover, because no result of it can fail.

.. list-table::
   :header-rows: 1
   :widths: 4 24 26 30 16

   * - No.
     - Meeting
     - Outcome (interface specification, section)
     - Covered by
     - Status
   * - M1
     - An AXI read and write offered together
     - The kind not served last goes first, and after an AXI reset the read goes first (Timing at the ports)
     - Run ``swap`` offers a write and a read of ``LATTICE_X0`` together after a read and after a write. Run ``axi_reset`` offers a write and a read of ``LATTICE_PY`` together in the first cycle after the AXI reset
     - Passes
   * - M2
     - A write with only ``axi_awvalid`` or only ``axi_wvalid`` high while a read is offered
     - The read is served first (Timing at the ports)
     - Run ``swap`` holds ``axi_wvalid`` back for 8 ``aclk`` cycles beside a read, then ``axi_awvalid``
     - Passes
   * - M3
     - The cycle in which a transfer acts
     - Once, in the first ``clk`` cycle of the ``aclk`` cycle after it is taken (Timing at the ports)
     - Run ``swap`` (writes and clear-on-read reads at both ``aclk`` phases)
     - Passes
   * - M4
     - An address that holds no register
     - Reads 0, ignores writes, OKAY (Registers)
     - Run ``short`` (ones written to seven unused addresses and read back)
     - Passes
   * - M5
     - A write to a read-only register
     - Ignored, OKAY (Registers)
     - Run ``short`` (ones written to the offsets, ``LINE_COUNT`` and ``ID``)
     - Passes
   * - M6
     - A write to a clear-on-read register
     - Ignored, clears nothing, OKAY (Registers)
     - Run ``short`` writes ``LINE_ERROR_COUNT`` while it holds 0xFFFF and ``STATUS`` while its line-error flags are set, then reads both
     - Passes
   * - M7
     - A write of ``BANK`` bit 1, or of 0 to bit 0
     - Requests nothing (Registers)
     - Run ``short`` (0xFFFFFFFE written to ``BANK``)
     - Passes
   * - M8
     - Partial strobes on a shadow register
     - Only the strobed bytes change, and a swap copies what the shadow holds (Registers)
     - Run ``swap`` writes ``LATTICE_X0`` one byte at a time and ``LATTICE_PY`` in two parts, reads them back and swaps them in
     - Passes
   * - M9
     - A write with every strobe clear
     - Changes nothing, OKAY, but refused during a pending swap where the swap refuses it (Registers)
     - Run ``short`` (``BANK``, ``CTRL`` and ``LATTICE_PX`` with data 1), run ``swap`` (a mask word, and ``BANK``, ``LATTICE_Y0`` and a mask word while a swap is pending)
     - Passes
   * - M10
     - A mask write with one strobe of a half
     - That half is not written (Registers)
     - Run ``swap`` (strobe 0x4 to word 252)
     - Passes
   * - M11
     - A read of a mask word never written since power-up
     - Undefined value (Registers)
     - None
     - No cover, because the value is undefined
   * - M12
     - A shadow-register write while a swap is pending
     - SLVERR, nothing changes (Bank swap)
     - Run ``swap``
     - Passes
   * - M13
     - A shadow-register read while a swap is pending
     - Served as usual (Bank swap)
     - Run ``swap``
     - Passes
   * - M14
     - A plain register write while a swap is pending
     - Served as usual (Bank swap)
     - Run ``swap``
     - Passes
   * - M15
     - A mask access aimed at the active bank
     - Only the inactive bank is reachable (Concurrent requests)
     - Run ``swap``
     - Passes
   * - M16
     - A mask read or write while a swap is pending
     - SLVERR, read data 0 (Concurrent requests)
     - Run ``swap``
     - Passes
   * - M17
     - A transfer that acts in the swap's cycle
     - Still refused (Concurrent requests)
     - Run ``swap`` moves the start of a two-pixel line one cycle at a time over 25 cycles around a mask read while a swap is pending. Each read must be refused, or served from the bank that the swap makes inactive
     - Passes. 12 reads were served and 13 refused, and none was served from the other bank. At the pins the swap's own cycle cannot be told from the cycle before it
   * - M18
     - A ``BANK`` or ``STATUS`` read in the swap's cycle
     - The value before the swap. ``BANK`` bits 0 and 1 change together, and ``STATUS`` bit 16 one cycle later (Registers, Concurrent requests)
     - Run ``swap`` moves a line start over a ``BANK`` read in the same way. Each read must return pending with the old bank, or not pending with the new bank
     - Passes for ``BANK`` (13 reads before, 12 after). ``STATUS`` bit 16 is not covered, because the model gives no value for a ``STATUS`` read that meets a swap
   * - M19
     - A second swap request while one is pending
     - SLVERR, no second swap (Bank swap, Concurrent requests)
     - Run ``swap`` (a second request with the camera stopped, then one line start and a ``BANK`` read that shows a single swap)
     - Passes
   * - M20
     - A swap request and a line start together
     - Free from 12 cycles before to 6 cycles after the request acts (Bank swap)
     - Every swap in runs ``swap``, ``short``, ``edges``, ``seam``, ``core_reset`` and ``yaw`` is requested outside that window
     - No cover inside the window, because the order is free
   * - M21
     - A swap with the taps out of step
     - Each tap switches at its first line start after the swap (Bank swap)
     - Run ``seam`` (a swap counted on line starts 16 cycles apart)
     - Passes. A request between one line's starts, which can make taps switch a line apart, is not covered, because the model's window for an operation (40 cycles) is wider than the largest skew (16 cycles)
   * - M22
     - A swap while a mask stream is queued or running
     - The swap waits for the stream (Bank swap)
     - None
     - Not covered. The stream that the swap waits for carries a row of the old bank for a line of the new geometry, and the model does not predict that line's correlation
   * - M23
     - A swap while streams keep coming
     - Held back by at most a few streams, never for good (Bank swap)
     - Run ``swap`` (swaps requested with a loop update and its stream in every line)
     - Passes
   * - M24
     - A stream request in the swap's cycle
     - The stream reads the new bank (Concurrent requests)
     - None
     - Not covered, for the reason given for M22
   * - M25
     - A swap with records queued or ``rec_ready`` low
     - The swap does not wait for the output (Bank swap)
     - Run ``swap`` holds ``rec_ready`` low for 120 cycles across the line start at which a swap takes place
     - Passes
   * - M26
     - A swap with the camera stopped
     - Stays pending, the port stays free (Bank swap)
     - Run ``swap``
     - Passes
   * - M27
     - A swap with no line since the core reset
     - Takes place at once (Bank swap)
     - Every run's setup
     - Passes
   * - M28
     - A clear-on-read read and an event in one cycle
     - The read returns the value before, the event is kept (Concurrent requests)
     - Run ``short`` reads ``LINE_ERROR_COUNT`` 8 times while one-pixel lines count in every tap and every cycle for 600 cycles, and the 9 reads must add up to 2,400
     - Passes
   * - M29
     - A counter read as it saturates
     - As M28, and 65535 means 65535 or more (Concurrent requests)
     - Run ``short`` reads the saturated ``LINE_ERROR_COUNT`` and then 0
     - Partly covered. No read falls in the saturating cycle, which would need a read in one exact cycle about 16,400 cycles into a burst
   * - M30
     - Events of several taps in one cycle
     - They add up and stop at 65535 (Concurrent requests)
     - Run ``short``
     - Passes
   * - M31
     - ``STATUS`` bit 16 and the clearing read
     - Live, not cleared (Registers)
     - Run ``short``
     - Passes
   * - M32
     - A flag and its counter read in two transfers
     - Each read clears only its own register (Registers)
     - Run ``overstall``
     - Passes
   * - M33
     - Offsets read across a loop update
     - The value before or after, and reads in separate transfers can straddle an update (Registers, Concurrent requests)
     - Run ``workload`` reads ``OFFSET_X`` of tap 0 and ``OFFSET_COMMON_X`` every 10 cycles from the start of lines 60 and 95
     - Passes, and the values change between the reads in both lines. That all offsets change on one edge cannot be seen in separate transfers
   * - M34
     - A ``LINE_COUNT`` read as it counts
     - The value before the count, counted within 45 cycles of the last pixel (Registers, Concurrent requests)
     - Run ``short`` reads ``LINE_COUNT`` every 10 cycles from the last pixel of line 0
     - Passes. The count changes between the reads that start 21 and 31 cycles after the last pixel
   * - M35
     - A ``LEVELS`` write in mid-line
     - Applies to every pixel that enters 2 or more cycles after the write acts (Registers)
     - Run ``workload`` lowers the saturation level in mid-line and raises it in a later line, at cycles where no pixel that the write may or may not reach changes its flags
     - Passes, with 9 records whose flags change
   * - M36
     - A ``WINDOW`` or ``CTRL`` write and a line start together
     - Free from 6 cycles before to 12 cycles after the line start (Registers)
     - Every run writes them outside that window
     - No cover inside the window, because the order is free
   * - M37
     - ``WINDOW`` changing tap by tap
     - Taps apart can switch on different lines (Registers)
     - None
     - No cover, because the order is free
   * - M38
     - A loop setting written during an update
     - Applies to all, part or none of it (Registers)
     - None
     - No cover, because the outcome is free
   * - M39
     - Related loop settings in separate transfers
     - Can reach one update partly (Registers)
     - None
     - No cover, because the outcome is free
   * - M40
     - The loop disabled during an update
     - The update and its stream run to the end (Registers)
     - Run ``yaw`` disables the loop 51 cycles after the last pixel of a line, after the update has sampled the enable
     - Passes
   * - M41
     - ``CTRL`` bit 0 written 1 while 1, or 0 then 1 again
     - Only a change from 0 to 1 streams first rows (Registers)
     - Run ``swap`` (1 written while the loop runs, and 0 then 1 in later lines)
     - Passes. A stray stream would show only in the mask-late flags and the records
   * - M42
     - Stream requests of different kinds at once
     - One at a time, a later request waits in the queue (Concurrent requests)
     - Run ``skew`` disables and enables the loop again while an update streams a seven-word row, so that the enable's request waits in the mask streamer's queue
     - Passes. The queue in ``rex_mask_store`` was reached by no run before
   * - M43
     - The line-buffer ports on one address
     - They never meet (Concurrent requests)
     - Run ``short`` and the wrapper's assertion in every run
     - Passes
   * - M44
     - Records of several taps at the merge
     - Each tap's order kept, the order between taps free (Concurrent requests)
     - Every run, tap by tap
     - Passes
   * - M45
     - A record into a full FIFO as one leaves
     - Dropped (Concurrent requests)
     - Run ``overstall``
     - Partly covered. Records are dropped, but the testbench takes them as an in-order subsequence and does not check which one went
   * - M46
     - Stalls beyond 150 cycles, or before the drain
     - No loss up to 150 cycles after a drain, the loss count free (Timing at the ports)
     - Runs ``stall`` and ``overstall``
     - Passes
   * - M47
     - A line start without valid
     - Ignored (Ports)
     - Run ``short``
     - Passes
   * - M48
     - A short, dropped or overlong line
     - As in the Pearlfish-REX specification, section Pixel input and lines (Ports)
     - Run ``short``
     - Passes
   * - M49
     - A core reset during a taken transfer
     - SLVERR with data 0 without a response by edge 2 (Resets)
     - Run ``core_reset`` (reset swept from 2 cycles before to 8 after a write and a read), and the reset-order assertions in the RTL
     - Passes
   * - M50
     - A core reset with a transfer offered but not taken
     - No ready, no response during the reset, taken after it (Resets)
     - Run ``core_reset``
     - Passes
   * - M51
     - A core reset with a response on the bus
     - The response stays until taken (Resets)
     - Run ``core_reset`` leaves a write response waiting 12 ``aclk`` cycles for ``axi_bready``, 6 of them with ``rst_n`` low, and the response check in every run
     - Passes
   * - M52
     - A core reset during a mask write
     - The write may or may not reach the SRAM (Resets)
     - Run ``core_reset`` sweeps the reset from 2 cycles before to 8 after mask writes whose old and new values share no bit, and each word must read back whole
     - Passes. Two writes got SLVERR and kept the old word, two got SLVERR and reached the SRAM, and seven got OKAY
   * - M53
     - A core reset with a swap pending
     - The pending bit is cleared, and rows stream as zeros until the first swap (Resets, Mask stream contents)
     - Run ``core_reset`` (a swap pending at the reset, ``BANK`` read after it)
     - Passes. No run enables the loop before the first swap after a reset, so the rows of zeros are not covered
   * - M54
     - A core reset with a beat held on the output
     - ``rec_valid`` and ``rec_data`` cleared at edge 4 (Concurrent requests, Resets)
     - Run ``core_reset``
     - Passes
   * - M55
     - ``rec_ready`` at edge 4, or low across a core reset
     - A beat taken up to edge 4, and ``rec_ready`` free during the reset (Concurrent requests)
     - Run ``core_reset`` holds ``rec_ready`` low from 40 cycles before the reset to 35 after its release
     - Passes
   * - M56
     - A core reset in mid-line and mid-stream
     - Records of that line may appear or not (Resets)
     - Run ``core_reset``
     - Passes
   * - M57
     - A release in mid-line with a line start soon after
     - Line starts in the first 16 cycles may be ignored (Resets)
     - Run ``core_reset`` starts the next line about 190 cycles after the release
     - No cover inside the 16 cycles, because the outcome is free
   * - M58
     - Transfers between edge 4 and edge 7 after a core reset
     - Act as usual, and a swap takes place at once (Resets)
     - Run ``core_reset``
     - Passes
   * - M59
     - An AXI reset during a transfer
     - As in the tables of section Resets
     - Run ``axi_reset`` (reset swept from 2 cycles before to 8 after a write and a read), and the reset-order assertions in the RTL
     - Passes
   * - M60
     - An AXI reset after a ``BANK`` write acted but lost its response
     - Read ``BANK`` before repeating it (Resets)
     - None
     - Not covered. Whether the write acted is free, so a case cannot know which geometry the records use after the next line start. That a write cut by an AXI reset acts in full or not at all is covered on ``MARGIN`` by run ``axi_reset``
   * - M61
     - An AXI reset while the core runs
     - The core and registers keep running (Resets)
     - Run ``axi_reset``
     - Passes
   * - M62
     - Both resets low together
     - Each clears its own domain, a transfer in flight loses its response, and the port takes transfers once both are out (Resets)
     - Every run's power-up, and run ``yaw`` (an AXI reset from 2 cycles after a core reset starts to 2 cycles after it ends, with a read in flight)
     - Passes. Only the release of the AXI reset last is covered
   * - M63
     - Resets in test mode
     - Each port clears its own domain at once (Resets)
     - Run ``short`` (power-up reset in test mode)
     - Passes
   * - M64
     - The first reset in simulation
     - Hold each reset high for 4 cycles before asserting it (Resets)
     - Every run
     - Passes
