# Pearlfish-REX

Pearlfish-REX is the flowcell registration and cluster extractor of a line-scan sequencing instrument chip. It takes four 12-bit pixel streams from the taps of a TDI line camera, keeps the last six rows of each tap in SRAM, correlates every line against the cluster lattice mask, closes a tracking loop that returns per-tap offsets, and sends resampled 48-bit cluster records, two per beat, to the base caller. It is built on IHP SG13G2 at 118 MHz as four hardened tap partitions (`rex_tap`) under a shared top (`rex_top`), with 14 SRAMs. The same RTL is synthesized flat on sky130hd as the reference netlist.

![Routed top: the four tap partitions in a row along the south edge under the strip of top logic, the two mask SRAMs on the north edge, TopMetal2 supply straps across the die](doc/figures/rex_top_routed_small.png)

*The routed top, 5,004 x 2,117 um, from the eleventh release run (clean clone of commit effdbc4, empty build folder, `make pictures routed-pictures`). The larger picture is doc/figures/rex_top_routed.png, and the partition's (1,230 x 1,633 um) are doc/figures/rex_tap_routed.png and doc/figures/rex_tap_routed_small.png, from the same run.*

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the design review's findings with their covers in [doc/design_review.rst](doc/design_review.rst), and what the chip needs to place, power, clock, reset and test the block in the integration guide, [doc/integration.rst](doc/integration.rst), with every pin in [doc/pins.rst](doc/pins.rst).

## Status

The eleventh release run is the build of the RTL of commit fd7d5a3, which repairs two faults of the eighth release run's RTL (run record Repairs of the wide-pitch search and the swap in a dropped line): a clean clone of commit effdbc4 with an empty build folder, moved by `git pull` to commit 05eec4c during the partition's detailed route, before the first stage that reads the one file it changes, and to commits 635d099 and e9368b6 (the recorded figures) before each level's sign-off (run record Release run, section Eleventh release run). It ran `make -j4 FLOW_THREADS=12 SIGNOFF_THREADS=12 build/rex_top/final.gds build/reference/synth.v`, recorded each level's figures, ran each level's sign-off, release bars and the project's scripts, `make handoff`, `make -k handoff-check`, the strict antenna check and the pictures. The layout took 3 h 16 min at 12 threads (partition 1 h 27 min, top 1 h 49 min beside the partition's sign-off). The table's figures are this run's unless a row says otherwise. Nothing is signed off. The partition gives SIGNOFF OPEN on mutants alone (25 of 30), and its release bars SIGNOFF FAIL on mutants alone, 29 checks passing, the record among them, with setup +0.102 ns at slow and hold +0.031 ns at fast. The top gives SIGNOFF OPEN on mutants (23 of 30) and levels (the partition's report says OPEN) alone, 29 checks passing, the record among them, with setup +0.121 ns at slow and hold +0.032 ns at fast at every mode and corner, and its release bars give SIGNOFF FAIL on the same two. Every project script passes, among them `make utilization` (the partition's regions at 54.9% to 58.1%) and `make flat-timing`, and so do the hand-off checks and the strict antenna check on both levels, which the tenth release run's partition failed at an SRAM's pins. No target that the eighth release run met is missed. With the partitions' hand-off views, u_tap3's inputs read 0.040 ns short of setup at slow, where the netlist passes by 0.290 ns (open items).

The tenth release run built the same RTL with the flow before commits 4e7f72d and effdbc4. Its partition failed the strict antenna check at two gates behind an SRAM's pins, whose own metal neither OpenROAD's check nor the ECO rounds' margin check counted (run record Strict antenna check, section SRAM pins), and its top's global route stopped when the antenna repair met a port net kept from repair (ODB-0373), so it was not finished. The ninth stopped at the route stage's extraction.

The eighth release run is the build of the RTL of commit 884ca20 (run record RTL repairs after release 1.0), before the repairs of commit fd7d5a3, with the partition's upper east region relieved (commit 42336f8; run record The partition's upper east region). Its partition gave SIGNOFF OPEN on mutants alone (25 of 30) and its top SIGNOFF OPEN on mutants (23 of 30) and levels alone, with setup +0.099 ns at slow and hold +0.030 ns at fast on the top, and every project script, the hand-off checks and the strict antenna check passed on both levels (run record Release run, section Eighth release run).

The seventh release run built the same RTL before the region was relieved; its partition's upper east region was at 64.5% against the 60% limit, and its hand-off views were not made.

The fifth release run was the build of release 1.0 (commit 389eb43): the same flow on the RTL before the repairs, with both levels open on mutants (and the top on levels) alone, and every project script, the hand-off checks and the strict antenna check passing.

A sixth run, a repeat from a clean clone of commit 06cf1ca with the same stage inputs, gave SIGNOFF OPEN on both levels, open on mutants (and the top on levels) alone, with the top's record passing (setup +0.053 ns, hold +0.030 ns). Its partition is byte for byte the release's, but its top parted from the fifth release run's at the global route's antenna repair (131 violations found against 132, at the same 8 threads), so the top's layout does not repeat exactly; the cause was not found (run record Release run, section Sixth release run, a repeat).

Earlier release runs (run record Release run): the first (clean clone of commit 361787b, ended at 924e98a) missed setup on the top by 0.128 ns, before the third timing round existed; the second and third, of the stage inputs from commit 339e211, lost their build folders with the build machine before the top's sign-off; the fourth (clean clone of commit dfb352d, moved to 31b66e0) built the same partition and a top that met timing but failed the strict antenna check on one input. The top's clock trunk of the specification's plan is built into the top's clock stage as a trial that no stage of the default flow reads (run record Top clock trunk built into the clock stage). Taken through the ECO rounds, the GDS and the sign-off command's layout checks, it gives setup -0.001 ns at slow (one path from `aclk` to `clk`, whose trees the trial matched on an estimate), hold +0.035 ns, a worst clock slew of 69.5 ps and passes LVS and IR drop; DRC with the kit's main decks passes too; the bench, mutants and gate simulation were not run on it.

Measured at the slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns setup uncertainty, with the sign-off command's extraction (1.12 times the nominal capacitance at slow). Each run is in [runs/runs.rst](runs/runs.rst), with a record of each run that decided something.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF OPEN: mutants 25 of 30 (bar 85%); the other 29 checks pass, among them slack, clocks (worst clock slew 100.5 ps), electrical, DRC with the kit's extra rules, LVS, gate simulation, IR drop, antenna, routing and record. Release bars: SIGNOFF FAIL on mutants alone | `make signoff-rex_tap` and `signoff run signoff/rex_tap.toml --release` in the eleventh release run (clean clone of commit effdbc4, empty build folder), after the partition's figures were recorded (commit 635d099) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: mutants 23 of 30 (bar 85%) and levels (the partition's report says OPEN); the other 29 checks pass, among them slack, clocks (worst clock slew 78.6 ps), electrical, DRC (the kit's main decks), LVS, gate simulation (24 of 24), IR drop, antenna, routing and record. Release bars: SIGNOFF FAIL on mutants and levels alone | `make signoff-rex_top` and `signoff run signoff/rex_top.toml --release` in the eleventh release run (clean clone of commit effdbc4, empty build folder), after the top's figures were recorded (commit e9368b6) |
| Core clock 8.47 ns, partition | 0 ns or better | setup +0.102 ns, hold +0.031 ns (fast), every mode and corner (eighth release run: +0.117 and +0.033 ns) | partition sign-off, the eleventh release run (clean clone of commit effdbc4, empty build folder) |
| Core clock 8.47 ns, top | 0 ns or better | setup +0.121 ns at slow, hold +0.032 ns at fast, every mode and corner (eighth release run: +0.099 and +0.030 ns) | top sign-off, partitions by their routed views, the eleventh release run (clean clone of commit effdbc4, empty build folder) |
| Sustained line rate (the specification's goal) | 512 cycles a line or less | 512 (`bench_line_cycles`) | bench run workload |
| Bench on the RTL | every run passes | every run passes on both levels | both sign-off runs; with part `open_swap` of run `swap` added after them, `signoff run --only lock,design,bench,coverage` on both levels (run record The first row of a geometry swapped in during a line in progress) |
| Gate simulation | every run from every start | 24 of 24 on each level, from three random starts and all ones | both sign-off runs, the eleventh release run (clean clone of commit effdbc4, empty build folder) |
| Coverage | 90% of lines and branches | top 99.17% and 99.00%, partition 98.72% and 98.98% (one exclusion, with its reason in `signoff/*.toml`) | both sign-off runs, the eleventh release run (clean clone of commit effdbc4, empty build folder) |
| Mutants | 85% of 30 and 70% of 20 in control logic | partition 83% (25 of 30), top 77% (23 of 30); control logic passes on both (16 of 20 each). The survivors of the all-modules draw are those of release 1.0, each argued to change no port in legal use (see `signoff/pending`), so this draw allows at most 25 and 23, and the bar is out of reach of tests alone on this draw. The four new survivors that the repairs drew were caught by new parts of runs short, seam and core_reset, or, for one control-logic mutant, argued | both sign-off runs, the eleventh release run (clean clone of commit effdbc4, empty build folder); run records Survivors in the repaired search and capture, and Top survivors in the line window and the pitch flag |
| Static IR drop | 2.0% per rail in the partition, 1.0% in the top | partition 0.24%, top 0.11% | both sign-off runs, the eleventh release run (clean clone of commit effdbc4, empty build folder) |
| DRC and LVS | no violation | partition: both pass, the kit's extra rules included; top: both pass with the kit's main decks. The top's runs take the partition as a black box that its own run passed, and the partition's run takes the SRAMs as the kit's black boxes, so the edge between L1 and L2 is held by the macro-spacing target (3.25 um) rather than read by a deck | both sign-off runs |
| Antenna, strict deck | no marker | none on either level (`ANTENNA STRICT PASS` on the partition in 10.2 minutes and on the top in 23.8 minutes); the tenth release run's partition had 10 markers at an SRAM's pins | `scripts/antenna_strict.py` on each level's GDS in the eleventh release run (clean clone of commit effdbc4, empty build folder) (run record Strict antenna check) |
| Partition region utilization | near 56%, none above 60% | met: band 56.9%, lower east 58.1%, upper east 54.9%, main 57.2% (eighth release run: 55.1% to 57.8%; seventh release run: upper east 64.5%) | `make utilization` in the eleventh release run (clean clone of commit effdbc4, empty build folder) |
| Macro spacing | at least 1 um between any two macros | 3.25 um (L1 to L2) in the partition; the third pass's placement fails this target at 0.00 um | `make utilization` |
| Plain channels between partitions | 30 um or less | 20.16 um | `make utilization` |
| Tracking loop bound | 96 cycles | 73 cycles at 25 lags (63 and 83 at 15 and 35), from the latest tap | `make loop-bound` in the eleventh release run (clean clone of commit effdbc4, empty build folder) |
| No unknown control output after reset (four-state) | none | none | `make four-state` in the eleventh release run (clean clone of commit effdbc4, empty build folder) |
| Scan shift flush of all 20 chains | every chain | all 20 pass | `make scan-flush` on the netlists of the eleventh release run (clean clone of commit effdbc4, empty build folder) |
| Flat timing | both modes, slow and fast | passes all four runs: func at slow setup +0.102 ns; hold +0.031 ns at fast; shift passes at both | `make flat-timing` on the sign-off netlists and parasitics of the eleventh release run (clean clone of commit effdbc4, empty build folder) |
| Current density | the kit's DC limits (vias per cut, as the kit's process specification gives them) | met on both levels; the worst item is Metal1 in each, at 78.3% of its limit in the partition (`VSS` at (925.3, 880.7) um) and 62.8% in the top (`VSS` at (3117.2, 1667.0) um) | `make current-density` in the eleventh release run (clean clone of commit effdbc4, empty build folder) |
| Kit netlist comparison | bit-identical records, same latency | the sky130 reference of this RTL and the routed IHP netlists give identical streams on the sustained workload, beat for beat and cycle for cycle (4,608 records) | `make compare-netlists` on the netlists of the eleventh release run (clean clone of commit effdbc4, empty build folder) |
| Hand-off views | every view built and checked | built (32 files) and checked: every view reads, and each Liberty view reads pessimistic against its netlist with parasitics at every corner, by at most 0.330 ns (partition) and 0.289 ns (top) at slow | `make handoff` and `make -k handoff-check` in the eleventh release run (clean clone of commit effdbc4, empty build folder) |
| Pixel-to-record latency | 48 cycles | held on every record of every run by the bench | bench |

`CORR_LAGS_X` is 5 (25 lags). The rule of the plan, the legal value nearest 18,000 partition cells, gives 3, but at 3 lags the loop loses lock at the first half-pixel crossing of a drift, so 5 was kept (run record First synthesis and the lag count).

### RTL freeze

The RTL is frozen at commit 8723bdc. Later RTL changes need a reason from a report, a review or a failing test. Coverage runs in CI from this commit on. Two changes have been made since. Commit b5a8d44 limits the register port's crossing-order assertion to clears that a port reset started, because it fired on random power-up state in the partition's gate simulation. It changes no logic. The partitions' `stat_illegal` output was read by nothing in the top, so it now reaches `STATUS` bit 18 through one more bit in each tap's two station registers (interface specification, section Registers). That change touches only the top and leaves `rex_tap` as laid out. Commit 884ca20 repairs six faults of release 1.0 against the specification and the interface specification, each shown by bench stimulus that fails on the old RTL (run record RTL repairs after release 1.0): offsets after a gap, an overlong or a dropped line, the seam columns of a row due after skipped rows, the catching-up after the first-line search, an AXI ready at `aclk` edge 2 of an AXI reset, records under an illegal mask geometry, and a `WINDOW` write in mid-line. Commit fd7d5a3 repairs two more, each also shown by bench stimulus that fails on the RTL before it (run record Repairs of the wide-pitch search and the swap in a dropped line): the first-line search at x pitches whose bit 13 is set (32 to 64 pixels, 96 to 128 and so on), which left taps 1 to 3 without the geometry's records, and the mask rows of a geometry whose swap takes place in a line that is then dropped, which came one line late. Both levels were laid out again from it.

| Level | Standard-cell area at routing (fill aside) | Outline |
|---|---|---|
| `rex_tap` | 855,406 um2 after its third timing round (`6_4_eco`), with 451,950 um2 of SRAMs (eighth release run: 856,956 um2) | 1,229.76 x 1,632.96 um (2,008,149 um2, under the ceiling of 2,010,000); regions at 54.9% to 58.1% |
| `rex_top` | 811,545 um2 after its third timing round (`6_5_eco`), beside four partitions and two mask SRAMs (eighth release run: 822,103 um2) | 5,004.48 x 2,116.80 um (10,593,483 um2, under the ceiling of 10,610,000), a strip of 460 um above the partitions |

The areas are `final: standard-cell area` in each level's `final.log` in the eleventh release run, and equal the sign-off command's `cell_area_um2` of each level's run.

### Open items

- The README walk-through (run record README walk-through): every target in the Build table has run as written in a clean clone with an empty build folder. The fourth release run's clone ran `make signoff`, `make handoff`, `make -k handoff-check`, `make antenna-strict`, `make pictures routed-pictures` and every `-bad` target, each `-bad` target failing its check as it must. The fifth release run's clone ran the same main targets and then the trial targets (`top-clock-trunk-trial`, `top-trunk-trial`, `top-trunk-alone-trial`, `top-trunk-route-trial`, `top-trunk-grt-trial`, `top-antenna-margin-trial`), the stage targets, `check-targets` and `cases`, all with exit status 0. `make ci` runs through `.ci/run` on every landing and passed in a clean clone with no `HOME` at commit a8d6d1c. On this machine `make signoff` from an empty folder takes about 3.5 hours at 8 threads; on earlier machines it took over 8 hours, and three release runs lost their build folders with the build machine.
- The partition's global placement relieves the upper east region with a partial blockage, which works because the placer counts the blockage's share in the fenced band's own area figure and goes on at 100.07%; a larger blockage, or a few more cells in the band, stops global placement with GPL-0301 (run record The partition's upper east region). The lower east region took most of what left the upper east region and is the densest, at 58.1% in the eleventh release run.
- The `-bad` targets were not run on the eleventh release run's build; each was last run in the fourth and fifth release runs (README walk-through above).
- The default flow's top clock distribution is still the tree builder's, with delay buffers at the root (a mean register latency of 4.53 ns at slow at detailed route in the first release run), so the 5% derate takes a large share of every path's unshared latency. The specification's section Top clock distribution gives the plan that replaces it, revised against the 17 findings of its independent reading (design review, section Review of the top clock distribution). It is now built into the top's clock stage as a trial (`make top-clock-trunk-trial`, `CLOCK_TRUNK=1`; run record Top clock trunk built into the clock stage): the clock trunk with drops to the partitions, a register trunk built as a balanced tree of eight leaves, a region tree for each leaf, each clock gate copied for each leaf that its registers lie nearest, and trims and padding to the top's latency. Routed and extracted by the sign-off command, it gives a mean register latency of 3.48 ns, partition pins at 1.01 to 1.41 ns and setup of -0.34 ns at slow before any ECO round (the default flow: 4.53 ns, 1.99 to 2.50 ns and -0.63 ns at the same stage). Taken through the ECO rounds, the GDS and the sign-off command's layout checks, it misses setup by 0.001 ns at slow on a path from `aclk` to `clk`, because the clock stage matched `aclk`'s tree to the estimated `clk` latency, 0.4 ns above what the routed trunk gives; hold is +0.035 ns and the worst clock slew 69.5 ps, against 97.7 ps in the first release run. Its trims take 404 buffers, its drops were padded on estimated wires and come out 0.40 ns apart, and it shares only the feed between partitions and registers, where the plan shares the trunk up to each partition's station region. Its departures from the plan have had no review.
- The top's pixel hold stage judges only hold at the partitions' inputs; setup at the changed pixel ports is left to sign-off, which passes it (the pixel inputs had 2.8 ns of setup at slow before the stage).
- `aclk`'s registers arrive 0.19 ns ahead of `clk`'s at slow in the eleventh release run (mean 4.56 against 4.75 ns, the sign-off command's clock arrivals; 0.21 ns in the eighth release run), since the balance raised `clk`'s mean after `aclk`'s root was matched to it; every path between the two domains passes (flat timing: `aclk` to `clk` setup +0.352 ns at slow, hold +0.113 ns at fast; `clk` to `aclk` hold +0.096 ns at fast).
- The partition views that the top is laid out on read optimistic against their netlists and parasitics, since they are written with ideal input edges and one value for early and late analysis. At the fast corner they read input hold about 0.1 ns kinder than flat timing; the pixel hold stage holds every partition input to 0.15 ns on the views, and flat timing is the judge across the edges. The hand-off views are written differently, as late and early pairs that bound their netlists, at the cost of pessimism: at slow, u_tap3's inputs read -0.040 ns of setup on the hand-off views against +0.290 ns on the netlist in the eleventh release run (first release run: -0.070 and +0.238 ns; run record Hand-off views), so an integration that times the block's boundary on the views alone reads a miss there.
- OpenROAD's antenna check and the global route's antenna repair leave out the metal inside an SRAM behind its input pins. Only the ECO rounds' margin check adds it, from the SRAM LEF's `ANTENNAMAXAREACAR` (run record Strict antenna check, section SRAM pins), and on the one gate measured it read 0.33 below the deck (206.55 against 206.88), inside its 1% margin.
- The top's DRC takes the partition as a black box judged by its own run, and the partition's run takes the SRAMs as the kit's black boxes, so no deck run reads the edge between L1 and L2. That edge is held by the macro-spacing target (3.25 um against the 0.62 um of NW.b).
- Found by reading the RTL and not simulated: the mask store queues one stream request, and a later request of any kind replaces it, so an update that arrives while a loop enable's or its follow-up's request waits behind another stream could drop that request, and when a row is abandoned after the generator has stopped, the cluster still held in its output register appears to be lost without a count, which is one reason why an abandoned row counts once or twice in `SKIP_COUNT`.
- Found by reading the RTL for a mutant survivor and not simulated (run record Survivors in the repaired search and capture): a search for the first owned cluster that outlives a first line of a geometry shorter than the search (about 12 cycles) can find its cluster at its first check, when the common x offset changed at the next line start and a row became due there, and it then takes a stale `generator_x_previous` as `track_x`, because the probes never load that register. The specification times the search only inside the first line.
- The six repairs of commit 884ca20 and the two of commit fd7d5a3 were simulated at 25 lags. Only the offsets repair was also run at 35 lags (`CORR_LAGS_X` = 7), where every run passes but `edges`, whose generator finds no legal sparse lattice at 35 lags.
- The repair of the swap in a dropped line also streams the row of the line in progress at a swap as if that line will be dropped, for an update that finds a tap a line ahead. A tap is that far ahead only after a line shorter than the loop's minimum line length, so no case reaches that arm. The row streamed again after such a drop is a follow-up request, so it shares the mask store's one-deep queue (open item above).
- The reference model's loop enable ignores dropped line starts, so it would take an enable during a one-pixel line as falling between lines, where the specification and the RTL stream the row for the line after the next. No case does this.
- No run swaps in a geometry of 31 or 32 mask rows while a line is in progress, the row counts at which rows - 1 or rows + 1 wraps in the residue's five bits, so the bench does not show a fault that acts only at that wrap (run record The first row of a geometry swapped in during a line in progress).
- The bench checks the 48-cycle record latency and the line-cycles figure in a run's last epoch only; the earlier parts' last epochs are checked for order and presence.
- The specification's planned top clock distribution still gives `aclk` a window of 0.10 ns at its pin, while the integration guide allows the window that the crossing margins of the built top give.
- The 26-cycle seam rule in the specification is derived from the RTL and not exercised by a run.
- The IR-drop shares of the limits (2.0% in a partition, 1.0% in the top) take the whole 3% per rail, so by the limits nothing is left for the chip's grid above (integration guide).
- The current-density script counts negative powers above -1 nW as none (an antenna diode had -9.6e-12 W in the sign-off power table).
- The top's layout does not repeat exactly from an empty folder: in the sixth run the global route's antenna repair found one violation fewer than in the fifth, at the same thread count, and the layouts differ from there (both pass every check but mutants and levels). The cause was not found.
- `signoff/pending` holds every open item of the sign-off command and of the project's own scripts; the command allows only one list, so there is no `tb/pending`.

### Release 1.0

Release 1.0 is commit 389eb43, and it is not signed off. The fifth release run (run record Release run, section Fifth release run) built it from a clean clone with an empty build folder: the clone was laid out from commit 113034b, whose stage inputs 389eb43 keeps unchanged, and moved to 389eb43 before its release bars. It ran `make signoff` once and then `signoff run --release` on both levels. Under the release bars the partition gives SIGNOFF FAIL on mutants alone (25 of 30, bar 85%) and the top SIGNOFF FAIL on mutants (23 of 30) and levels alone, with every other check passing at both levels. Every project script, the hand-off checks and the strict antenna check pass on the same build. What stays open is the mutant bars of both levels and the top's levels check, which follows the partition's verdict. Each is listed in `signoff/pending` with its cause. `signoff/pending` argues that no legal run reaches the five survivors of the partition's draw or the seven of the top's, so the bars stay out of reach of tests alone on this draw, and no release run can sign off either level's release bars. Commit 884ca20 repairs six faults of its RTL, so later commits no longer build release 1.0; its layout and hand-off views are those of the fifth release run.

### Build of the repaired RTL

The eleventh release run (run record Release run, section Eleventh release run) is the build of the RTL of commit fd7d5a3 with the flow of commit 05eec4c (commit efe6248 only restructures the LEF reading of `flow/antenna_margin.tcl`, with identical results on the kit's LEFs, so a build from it redoes the ECO stages), and it is not signed off: both levels are open on the mutants (and the top on levels) alone, as release 1.0 and the eighth release run were, and it misses no target that the eighth release run met. Its layouts, hand-off views, pictures and the integration guide's figures are this run's. It is not named as a release. No script or patch of an ECO or a metal change was made for one layout alone, so none is kept outside the flow. The eighth release run built the RTL of commit 884ca20 with the flow of commit 42336f8, and the tenth release run the RTL of commit fd7d5a3 with the flow before commits 4e7f72d, effdbc4 and 05eec4c, which missed the strict antenna check in the partition and stopped in the top's global route.

## Tools

| Tool | Use |
|---|---|
| `signoff` (1.6d, installed on the build machine) | the project's sign-off: bench, mutants, constraints, layout and deck checks; only its SIGNOFF PASS counts as signed off |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) | synthesis through ORFS, then the project's own Tcl stages |
| Yosys, Verilator, Icarus Verilog | synthesis, the bench, the scan flush and netlist comparison (Verilator) and the four-state check (Icarus) |
| KLayout | stream-out of the GDS (`flow/stream.py`) |
| OpenSTA (`sta`) | the project's flat timing across the levels |
| Python 3 | the reference model, the case generator and the stage stamps (`scripts/stamp.py`) |
| IHP SG13G2 and sky130 kits (`$PDK_ROOT`) | cells and SRAM macros |

## Test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage` on both levels and the mutants on the top, the partition's flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on both levels, and the floorplan and scan target check on the placed partition, including its run on a bad input that must fail.

## Build

| Target | Result |
|---|---|
| `make tap-synth` to `tap-place`, `tap-cts`, `tap-global-route`, `tap-route`, `tap-eco`, `tap-final`, `tap-gds`, `tap-views` | the partition's stages, each saving a database in `build/rex_tap/`; `tap-final` writes the netlist, DEF, SPEF and SDC, `tap-views` the LEF and a Liberty view for each corner |
| `make top-synth` to `top-place`, `top-cts`, `top-global-route`, `top-route`, `top-eco`, `top-pixel-hold`, `top-eco-3`, `top-final`, `top-gds` | the top's stages in `build/rex_top/`, laid out on the routed partition's views, so they follow the partition's hand-off |
| `make reference-synth` | the flat sky130hd reference netlist |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (`HANDOFF=DIR` for another folder): GDS, LEF with antenna areas, Liberty and SPEF at the slow, typical and fast corners, netlists with and without supply pins, stand-alone SDC of each mode, and the SDC of the sky130 reference netlist (`rex_top_func_sky130.sdc`); `contents.txt` lists them |
| `make handoff-check` | reads the views as integration would (`handoff-views`) and times both levels' Liberty views against their netlists and parasitics (`handoff-timing`), each with a `-bad` target |
| `make signoff` | every level from the checkout to GDS, `signoff run` on both levels, then the project's own scripts below; each step writes its exit status to `build/signoff_status/`, and `make -j4 signoff` runs the partition's sign-off beside the top's layout and the scripts beside the top's sign-off (`SIGNOFF_JOBS` sets each sign-off run's jobs, 8 by default) |
| `make scan-flush`, `four-state`, `flat-timing`, `current-density`, `loop-bound`, `compare-netlists`, `utilization` | the project's own checks, each with a `-bad` target (but `utilization`, whose bad input is `check-targets-bad`) that shows it failing on a bad input |
| `make check-targets` | the floorplan and scan targets on both placed levels |
| `make top-trunk-trial`, `top-trunk-alone-trial`, `top-trunk-grt-trial`, `top-trunk-route-trial` | time the planned top clock trunk: on the top's floorplan with estimated wires for each buffer spacing (saves nothing), routed alone on the grid stage, laid on the clock-tree stage and routed with the design (`TRUNK_GUIDES`, `TRUNK_ROUTE=1`, `TRUNK_SPLIT_ROOT=1`), or routed on the routed top beside its tree; the routed trials are extracted by the sign-off command, and every trial but the first saves databases that no stage reads; run record Top clock trunk trials |
| `make top-clock-trunk-trial` | the top's clock stage with the planned clock trunk built in (`CLOCK_TRUNK=1`), its trunks routed alone on the top metal and its global route, in `build/rex_top_trunk/` (`TRUNK_ROUTE=1` adds the detailed route); no stage of the default flow reads it; run record Top clock trunk built into the clock stage |
| `make antenna-strict`, `antenna-strict-bad` | hold both levels' GDS to a stricter copy of the kit's antenna deck, made at run time from the kit's, and show it failing on a small bad layout; run record Strict antenna check |
| `make tap-antenna-margin-trial`, `top-antenna-margin-trial` | runs the ECO rounds' antenna loop alone on the level's last stage, then the final stage, the GDS and the strict antenna check, in `build/rex_tap/antenna_margin_trial/` or `build/rex_top/antenna_margin_trial/`; no stage reads them; run record Strict antenna check |
| `make pictures`, `routed-pictures` | pictures of the placed and routed levels, `placed*.png` and `routed*.png` in each level's build folder |
| `make pixel-hold-bad` | runs the top's pixel hold stage with a hold target that it can't meet (0.5 ns) and shows it failing ahead of routing |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` can be a link to a cache folder, and `make BUILD=DIR` builds in another folder (the sign-off configurations take `-D build=DIR`). Every detailed route, in the route stage and in each ECO stage, is followed by the sign-off command's extraction of the routed wires on a saved copy in a session of its own (`flow/route_opens.tcl`), and a net that it reads as open is routed again from its guides. The routed levels are mended by ECO stages, each on the sign-off command's extraction of the stage before: in the partition two timing rounds (`6_1_eco`, `6_2_eco`), the clock ECO (`6_3_clock`) and a third timing round (`6_4_eco`); in the top a timing round (`6_1_eco`), the clock ECO (`6_2_clock`), a second timing round (`6_3_eco`), the pixel hold stage (`6_4_pixel`), which gives a pixel port's buffer a delay cell where the partitions' views leave its hold thin and puts one ahead of any other partition input left so, and a third timing round (`6_5_eco`, added after the release run). Each level hands off from its last stage by default (`TAP_FINAL_STAGE`, `TOP_FINAL_STAGE`). Every result is rebuilt from the committed files.

A stage is redone only when the content of its inputs or its recipe has changed. Each result in the build folder has a stamp beside it (`3_pdn.odb.stamp`) that holds the hashes of the stage's scripts, settings, constraints and RTL, its recipe with the build folder and thread counts left out, and the stamps of the upstream results. When make finds a result older than its inputs but the stamp still matches, you will see `stamp: keep` and only the result's date is refreshed, so a new checkout over a kept build folder redoes nothing. When an input has changed, `stamp: redo` names it, and the stage and every stage after it run again. The stamp is written only after the stage succeeds. Make still starts a stage only for a result older than one of its inputs, so an edit to a recipe in the Makefile alone is seen at the next such build. A result that was touched or copied keeps its stamp as long as its content matches it, and a result written outside make is taken by its content, so the stages after it run again. The stamps do not cover the installed tools, the kit or the environment, and `make -B` does not override them, so delete a result's stamp to redo its stage after such a change.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/ihp/` and `rtl/sky130/` hold the SRAM and clock-gate wrappers of each kit |
| `tb/` | the top-level testbench, and the harnesses and cell models of the project's own check scripts |
| `model/` | the bit-accurate reference model and the case generator |
| `tests/cases/` | generated stimulus, expected records and the epochs checked strictly (`strict.hex`) of the twelve bench runs, and the bad inputs of the check scripts |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings, the Tcl stages and the stream-out script |
| `scripts/` | the project's own check scripts, and the pin placement table (`pin_table.py`) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface specification, design review, integration guide and the generated pin placement |
| `runs/` | the table of runs and a record of each run that decided something |
