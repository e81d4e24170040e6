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

The specification's plan for the top's clock distribution from the fifth pass on (section Top clock distribution) was read by a reviewer who had no part in it, with the specification and the architecture plan only. No case below has been run yet: the plan is revised against these findings before it is built, and each row says what the revision must do.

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
     - Open
   * - C2
     - Padding each of eight regions on its own makes every clock path between regions non-common, and a region edge runs through the tracking loop, so those paths would lose about 0.3 ns to the derate.
     - High
     - Pad once at the root of a register trunk, trim regions by less than the trunk's spread, and draw regions from the placement (one for the loop, one per partition's station window).
     - Open
   * - C3
     - ``aclk`` and ``clk`` enter on separate ports with no common point on the chip, and the skew between the two pins is neither bounded nor modelled.
     - High
     - State and model a minimum and maximum skew between the two pins, give the ``aclk`` match a tolerance, and check hold on every crossing at every corner.
     - Open
   * - C4
     - The 0.9 ns arrival at tap 0's pin is not derived (the third pass reached it at about 2.1 ns), and ``L_top`` is set from it.
     - Medium
     - Build and extract the trunk first, measure the arrival, set ``L_top`` from it and pad all four drops.
     - Open
   * - C5
     - ``L_tap`` is the third pass's figure, and the estimated and extracted latencies of the same tree differ by 0.6 ns.
     - Medium
     - Take ``L_tap`` at each corner from the views of the partition being assembled, and fail when it moves by more than 25 ps from the value used.
     - Open
   * - C6
     - The derate estimate counts from the root, not from the common point, and the half-period port budgets hold no share for the derate or the matching tolerance.
     - Medium
     - Compute the loss per partition from its common point, and set aside a share of each half period.
     - Open
   * - C7
     - The station registers sit near the region roots and will arrive early against the region's mean, which the budgets count from.
     - Medium
     - Match the port-path registers, not the whole region's mean, and give them a tolerance at both levels.
     - Open
   * - C8
     - The trunk's track between the TopMetal2 power straps, the layer and buffering of the 427 um feed from the port and of the drops, and the port buffer in front of the trunk are not specified.
     - Medium
     - State the strap direction and the trunk's track, the feed's and drops' layers and buffers, and exempt or size the clock port's buffer.
     - Open
   * - C9
     - A padded region tree may have no ungated branch 0.6 ns ahead for the mask SRAMs, and SRAM 0 straddles two regions.
     - Medium
     - Tap the SRAM clocks ahead of the padding with a trim and tolerance of their own, and check the mask macro's own setup and hold.
     - Open
   * - C10
     - The clock reference of the top's port budgets is not stated, and a different ``L_top`` moves the block's I/O timing relative to its clock pin.
     - Medium
     - State the reference and derive the port budgets again for the new ``L_top``.
     - Open
   * - C11
     - Hold does not depend on the shift clock's period, and the top's chains would hop between separately padded regions.
     - Medium
     - Order the chains within regions or put lockup latches where they cross, and give the scan ports minimum delays in ``shift``.
     - Open
   * - C12
     - How the targets are built and checked is not given: which sinks count in a mean, at which step and with which parasitics, and the pass and fail limits.
     - Medium
     - Add a build order and a named check that reports every target at every corner with the sign-off command's parasitics.
     - Open
   * - C13
     - The 400 um repeater spacing and the double-width rule have no stated basis. On thick TopMetal2, buffer count rather than wire sets the delay.
     - Low
     - Choose the spacing from a measured sweep, and keep the default width with double spacing.
     - Open
   * - C14
     - The end regions lie beyond the trunk's ends (region 7's centre is about 490 um past it).
     - Low
     - Extend the trunk to about 300 and 4,700 um, or give the end regions a buffered spur.
     - Open
   * - C15
     - The partition's view was written with a ``sg13g2_buf_4`` on its clock port, where the top drives the pin with a ``sg13g2_buf_16`` through up to 60 um of wire.
     - Low
     - Characterize the pin with the drop's drive, or time it at the top with the real slew.
     - Open
   * - C16
     - The clock port is about 200 um east of the midpoint of the four partition pins, which lengthens the route to the farthest pin.
     - Low
     - Move the clock pins about 200 um west, or record why the middle is kept.
     - Open
   * - C17
     - The trunk runs over the station registers and the escape wiring of every partition's north pins.
     - Low
     - Reserve sites and keep-out channels for the trunk's buffers and via stacks, or move the trunk north.
     - Open
