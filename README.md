# Pearlfish-REX

Pearlfish-REX is the flowcell registration and cluster extractor of a line-scan sequencing instrument chip. It takes four 12-bit pixel streams from the taps of a TDI line camera, keeps the last six rows of each tap in SRAM, correlates every line against the cluster lattice mask, closes a tracking loop that returns per-tap offsets, and sends resampled 48-bit cluster records, two per beat, to the base caller. It is built on IHP SG13G2 at 118 MHz as four hardened tap partitions (`rex_tap`) under a shared top (`rex_top`), with 14 SRAMs. The same RTL is synthesized flat on sky130hd as the reference netlist.

![Routed top: the four tap partitions in a row along the south edge under the strip of top logic, the two mask SRAMs on the north edge, TopMetal2 supply straps across the die](doc/figures/rex_top_routed_small.png)

*The routed top, 5,004 x 2,117 um, from the fourth release run (clean clone of commit dfb352d moved to commit 31b66e0, empty build folder, `flow/picture.tcl` as `make routed-pictures` runs it). The larger picture is doc/figures/rex_top_routed.png. The partition's pictures (1,230 x 1,633 um), doc/figures/rex_tap_routed.png and doc/figures/rex_tap_routed_small.png, are of the fourth pass; the fourth release run's partition drew the same files byte for byte.*

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the design review's findings with their covers in [doc/design_review.rst](doc/design_review.rst), and what the chip needs to place, power, clock, reset and test the block in the integration guide, [doc/integration.rst](doc/integration.rst), with every pin in [doc/pins.rst](doc/pins.rst).

## Status

The fourth release run is the latest finished: a clean clone of commit dfb352d with an empty build folder, moved by `git pull` to commit 31b66e0 (the sign-off target as a graph of steps; no stage input changed) once the partition was laid out, then `make -j4 signoff`, `signoff run --release` on both levels, `make handoff`, `make -k handoff-check`, `make antenna-strict`, `make pictures routed-pictures` and the `-bad` targets in the same clone (run record Release run, section Fourth release run). From the empty folder to the end of `make signoff` it took 3 h 21 min at 8 threads on this machine. The table's figures are that run's unless a row says otherwise. Nothing is signed off. The partition equals every earlier release run's: SIGNOFF OPEN on mutants alone (25 of 30), every other check passing. The top now meets setup (+0.070 ns at slow) and hold (+0.014 ns at fast) at every mode and corner, with the third timing round (`6_5_eco`) that the first release run lacked. Its sign-off run failed only on two items that this pass itself causes, the pending row for the old setup miss (nothing failed under it any more) and the record of the first release run's figures; the row was removed and the figures recorded from this build (commit 716adea). It is open on mutants (23 of 30) and on levels, which follows the partition's report. Every project script passed in `make signoff`, flat timing included (+0.095 ns at slow), and `make handoff-check` passes on both levels at every corner, with the Liberty views bounding their netlists. The strict antenna check passes the partition and fails the top on one input, a hold cell at 203.39 against 200: OpenROAD's antenna check leaves out each input pin's own Metal1, which the kit's deck counts. The ECO rounds now place a diode beside each gate within that margin (commit 113034b); run once on the fourth release run's top, it placed 6 diodes and the strict deck passed that top. A fifth release run, from an empty folder at commit 113034b (moved to 23623dd, documents and records only), builds it into every ECO round. Its partition is byte for byte the fourth release run's, with the same sign-off verdicts (OPEN, release bars FAIL on mutants alone); its top had reached the second timing round when this README was written (the margin placed 6 diodes in the first round), and the working session's stop ends it there, before the top's sign-off.

Earlier release runs (run record Release run): the first (clean clone of commit 361787b, ended at 924e98a) missed setup on the top by 0.128 ns, before the third timing round existed; the second and third, of the stage inputs from commit 339e211 that the fourth also has, lost their build folders with the build machine before the top's sign-off. The top's clock trunk of the specification's plan is built into the top's clock stage as a trial that no stage of the default flow reads (run record Top clock trunk built into the clock stage). Taken through the ECO rounds, the GDS and the sign-off command's layout checks, it gives setup -0.001 ns at slow (one path from `aclk` to `clk`, whose trees the trial matched on an estimate), hold +0.035 ns, a worst clock slew of 69.5 ps and passes LVS and IR drop; DRC with the kit's main decks passes too; the bench, mutants and gate simulation were not run on it.

Measured at the slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns setup uncertainty, with the sign-off command's extraction (1.12 times the nominal capacitance at slow). Each run is in [runs/runs.rst](runs/runs.rst), with a record of each run that decided something.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF OPEN: mutants 25 of 30 (bar 85%); the other 29 checks pass, among them slack, clocks, electrical, DRC with the kit's extra rules, LVS, gate simulation, IR drop, antenna, routing and record. Release bars: SIGNOFF FAIL on mutants alone | `make signoff` and `signoff run signoff/rex_tap.toml --release` in the fourth release run (clean clone of commit dfb352d moved to 31b66e0, empty build folder); the same figures as the three earlier release runs |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL on slack and record only because the pending row for the old setup miss had nothing under it and the record held the old figures (both corrected since, commit 716adea); open on mutants (23 of 30) and levels (the partition's report says OPEN); the other 27 checks pass, among them clocks (worst clock slew 94.8 ps at typical), electrical, DRC (the kit's main decks), LVS, gate simulation (24 of 24), IR drop, antenna and routing. Release bars: SIGNOFF FAIL on mutants, levels and the same two items | `make signoff` and `signoff run signoff/rex_top.toml --release` in the fourth release run (clean clone of commit dfb352d moved to 31b66e0, empty build folder) |
| Core clock 8.47 ns, partition | 0 ns or better | setup +0.139 ns, hold +0.031 ns (fast), every mode and corner | partition sign-off, fourth release run (clean clone of commit dfb352d moved to 31b66e0, empty build folder) |
| Core clock 8.47 ns, top | 0 ns or better | setup +0.070 ns at slow, hold +0.014 ns at fast, every mode and corner (the first release run, without the third timing round: setup -0.128 ns) | top sign-off, partitions by their routed views, fourth release run (clean clone of commit dfb352d moved to 31b66e0, empty build folder) |
| Sustained line rate (the specification's goal) | 512 cycles a line or less | 512 (`bench_line_cycles`) | bench run workload |
| Bench on the RTL | every run passes | every run passes on both levels | both sign-off runs |
| Gate simulation | every run from every start | 24 of 24 on each level, from three random starts and all ones | both sign-off runs |
| Coverage | 90% of lines and branches | top 99.14% and 98.85%, partition 98.67% and 98.93% (one exclusion, with its reason in `signoff/*.toml`) | both sign-off runs |
| Mutants | 85% of 30 and 70% of 20 in control logic | partition 83% (25 of 30), top 77% (23 of 30); control logic passes on both (16 and 15 of 20). Every survivor is argued to change no port in legal use (see `signoff/pending`), so this draw allows at most 25 and 23, and the bar is out of reach of tests alone on this draw | both sign-off runs, bench and cases of commit d04941c; run again on each level at commit 361787b with the same result (run record Mutant survivors) |
| Static IR drop | 2.0% per rail in the partition, 1.0% in the top | partition 0.23%, top 0.11% | both sign-off runs, fourth release run (clean clone of commit dfb352d moved to 31b66e0, empty build folder) |
| DRC and LVS | no violation | partition: both pass, the kit's extra rules included; top: both pass with the kit's main decks. The top's runs take the partition as a black box that its own run passed, and the partition's run takes the SRAMs as the kit's black boxes, so the edge between L1 and L2 is held by the macro-spacing target (3.25 um) rather than read by a deck | both sign-off runs |
| Antenna, strict deck | no marker | partition: none (worst Ant.b ratio 197.3); top: **fails** on one input, `hold21199/A` at 203.39 against 200, which the kit's own deck and the sign-off command's antenna check pass. OpenROAD's check leaves out each input pin's own Metal1 (3.87 on this cell). The antenna margin of the ECO rounds (commit 113034b), run once on this top, placed 6 diodes and the check passed that top; no release run has built it yet | `make antenna-strict` in the fourth release run (clean clone of commit dfb352d moved to 31b66e0, empty build folder); the trial `make top-antenna-margin-trial`, by hand on that build (run record Strict antenna check) |
| Partition region utilization | near 56%, none above 60% | band 54.4%, lower east 54.7%, upper east 59.3%, main 55.3% | `make utilization` in the fourth release run (clean clone of commit dfb352d moved to 31b66e0, empty build folder) |
| Macro spacing | at least 1 um between any two macros | 3.25 um (L1 to L2) in the partition; the third pass's placement fails this target at 0.00 um | `make utilization` |
| Plain channels between partitions | 30 um or less | 20.16 um | `make utilization` |
| Tracking loop bound | 96 cycles | 73 cycles at 25 lags (63 and 83 at 15 and 35), from the latest tap | `make loop-bound` in the fourth release run (clean clone of commit dfb352d moved to 31b66e0, empty build folder) |
| No unknown control output after reset (four-state) | none | none | `make four-state` in the fourth release run (clean clone of commit dfb352d moved to 31b66e0, empty build folder) |
| Scan shift flush of all 20 chains | every chain | all 20 pass | `make scan-flush` on the fourth release run (clean clone of commit dfb352d moved to 31b66e0, empty build folder)'s netlists |
| Flat timing | both modes, slow and fast | passes all four runs: func at slow setup +0.095 ns; hold +0.014 ns at fast; shift passes at both (the first release run failed func at slow, -0.128 ns) | `make flat-timing` on the fourth release run (clean clone of commit dfb352d moved to 31b66e0, empty build folder)'s sign-off netlists and parasitics |
| Current density | the kit's DC limits (vias per cut, as the kit's process specification gives them) | met on both levels | `make current-density` in the fourth release run (clean clone of commit dfb352d moved to 31b66e0, empty build folder); the fourth pass's worst was 64.7% of the Metal1 limit in the partition and 58.6% in the top |
| Kit netlist comparison | bit-identical records, same latency | the sky130 reference of this RTL and the routed IHP netlists give identical streams on the sustained workload, beat for beat and cycle for cycle | `make compare-netlists` on the fourth release run (clean clone of commit dfb352d moved to 31b66e0, empty build folder)'s netlists |
| Hand-off views | every view built and checked | `make handoff` builds the 32 files, and `make -k handoff-check` passes: the views read into a fresh session on both levels and modes, the reference SDC reads on its own, and at every corner of both levels each Liberty view reads pessimistic against its netlist with parasitics (least -0.057 ns in the partition and -0.034 ns in the top at slow, largest -0.326 ns) | `make handoff handoff-check` in the fourth release run (clean clone of commit dfb352d moved to 31b66e0, empty build folder) |
| Pixel-to-record latency | 48 cycles | held on every record of every run by the bench | bench |

`CORR_LAGS_X` is 5 (25 lags). The rule of the plan, the legal value nearest 18,000 partition cells, gives 3, but at 3 lags the loop loses lock at the first half-pixel crossing of a drift, so 5 was kept (run record First synthesis and the lag count).

### RTL freeze

The RTL is frozen at commit 8723bdc. Later RTL changes need a reason from a report, a review or a failing test. Coverage runs in CI from this commit on. Two changes have been made since. Commit b5a8d44 limits the register port's crossing-order assertion to clears that a port reset started, because it fired on random power-up state in the partition's gate simulation. It changes no logic. The partitions' `stat_illegal` output was read by nothing in the top, so it now reaches `STATUS` bit 18 through one more bit in each tap's two station registers (interface specification, section Registers). That change touches only the top and leaves `rex_tap` as laid out.

| Level | Standard-cell area at routing (fill aside) | Outline |
|---|---|---|
| `rex_tap` | 837,362 um2 after its third timing round (`6_4_eco`), with 451,950 um2 of SRAMs | 1,229.76 x 1,632.96 um (2,008,149 um2, under the ceiling of 2,010,000); regions at 54.4% to 59.3% |
| `rex_top` | 819,646 um2 after its third timing round (`6_5_eco`) in the fourth release run, beside four partitions and two mask SRAMs | 5,004.48 x 2,116.80 um (10,593,483 um2, under the ceiling of 10,610,000), a strip of 460 um above the partitions |

The areas are `final: standard-cell area` in each level's `final.log` (the partition's the same on the fourth pass and every release run); the sign-off command's `cell_area_um2` of the fourth release run's top, 8.1965e5 um2, agrees.

### Open items

- The strict antenna check fails on the fourth release run's top on one input, `hold21199/A` on net `ofs_y[49]`, at 203.39 against the Ant.b ratio of 200; the kit's deck and the sign-off command pass it. OpenROAD's check counts each gate's routed metal but not the input pin's own Metal1, which the deck counts: the deck read the partition's gates higher by exactly that area over the gate area (0.72 on `sg13g2_buf_1`, 3.87 on `sg13g2_dlygate4sd3_1`), and `repair_antennas` finds the same nets at any `-ratio_margin`. `flow/antenna_margin.tcl` now adds the pin metal to OpenROAD's verbose ratios, and the ECO rounds place a diode beside each gate at 99% of its limit or over; on the fourth release run's top it placed 6 diodes and the strict deck passed, but no release run has built it into every round yet (run record Strict antenna check).
- The README walk-through: the quick targets pass from a clean clone (run record README walk-through, partial), `make ci` passed in a clean clone with no `HOME` at commit a8d6d1c (37 minutes at 3 threads; the lock check is N/A there, with no locked limits beside the clone), and in the fourth release run's clean clone `make signoff`, `make handoff`, `make -k handoff-check`, `make antenna-strict`, `make pictures routed-pictures` and the `-bad` targets `four-state-bad`, `loop-bound-bad`, `check-targets-bad`, `scan-flush-bad`, `flat-timing-bad`, `current-density-bad`, `compare-netlists-bad`, `handoff-views-bad`, `handoff-timing-bad`, `antenna-strict-bad` and `pixel-hold-bad` ran as written, each `-bad` target failing its check as it must, and the trial targets (`top-trunk-*`, `top-clock-trunk-trial`, `top-antenna-margin-trial`) were not run as make targets from a clean clone. On the machine of the fourth release run the whole flow from an empty folder took 3 h 21 min; on earlier machines it took over 8 hours, and three release runs lost their build folders with the build machine.
- The default flow's top clock distribution is still the tree builder's, with delay buffers at the root (a mean register latency of 4.53 ns at slow at detailed route in the first release run), so the 5% derate takes a large share of every path's unshared latency. The specification's section Top clock distribution gives the plan that replaces it, revised against the 17 findings of its independent reading (design review, section Review of the top clock distribution). It is now built into the top's clock stage as a trial (`make top-clock-trunk-trial`, `CLOCK_TRUNK=1`; run record Top clock trunk built into the clock stage): the clock trunk with drops to the partitions, a register trunk built as a balanced tree of eight leaves, a region tree for each leaf, each clock gate copied for each leaf that its registers lie nearest, and trims and padding to the top's latency. Routed and extracted by the sign-off command, it gives a mean register latency of 3.48 ns, partition pins at 1.01 to 1.41 ns and setup of -0.34 ns at slow before any ECO round (the default flow: 4.53 ns, 1.99 to 2.50 ns and -0.63 ns at the same stage). Taken through the ECO rounds, the GDS and the sign-off command's layout checks, it misses setup by 0.001 ns at slow on a path from `aclk` to `clk`, because the clock stage matched `aclk`'s tree to the estimated `clk` latency, 0.4 ns above what the routed trunk gives; hold is +0.035 ns and the worst clock slew 69.5 ps, against 97.7 ps in the first release run. Its trims take 404 buffers, its drops were padded on estimated wires and come out 0.40 ns apart, and it shares only the feed between partitions and registers, where the plan shares the trunk up to each partition's station region. Its departures from the plan have had no review.
- The top's pixel hold stage judges only hold at the partitions' inputs; setup at the changed pixel ports is left to sign-off, which passes it (the pixel inputs had 2.8 ns of setup at slow before the stage).
- On the fourth pass, `aclk`'s registers arrived 0.25 ns ahead of `clk`'s at slow (4.81 against 5.06 ns), since the balance raised `clk`'s mean after `aclk`'s root was matched to it; every path between the two domains passes, in the release runs too.
- The partition views that the top is laid out on read optimistic against their netlists and parasitics, since they are written with ideal input edges and one value for early and late analysis. At the fast corner they read input hold about 0.1 ns kinder than flat timing; the pixel hold stage holds every partition input to 0.15 ns on the views, and flat timing is the judge across the edges. The hand-off views are written differently, as late and early pairs that bound their netlists, at the cost of pessimism (at slow, u_tap3's inputs read -0.070 ns of setup on the views against +0.238 ns on the netlist; run record Hand-off views).
- The top's DRC takes the partition as a black box judged by its own run, and the partition's run takes the SRAMs as the kit's black boxes, so no deck run reads the edge between L1 and L2. That edge is held by the macro-spacing target (3.25 um against the 0.62 um of NW.b).
- With an illegal mask period but legal pitches, the RTL still makes records, while the specification and the model say that none are made (a scratch run of case `stall` with period 0). The RTL applies a `WINDOW` write at once, where the specification and the model take it at the next line start; the interface specification tells you to change `WINDOW` only between lines. No run covers either, and neither was changed.
- The 26-cycle seam rule in the specification is derived from the RTL and not exercised by a run.
- The IR-drop shares of the limits (2.0% in a partition, 1.0% in the top) take the whole 3% per rail, so by the limits nothing is left for the chip's grid above (integration guide).
- The current-density script counts negative powers above -1 nW as none (an antenna diode had -9.6e-12 W in the sign-off power table).
- `signoff/pending` holds every open item of the sign-off command and of the project's own scripts; the command allows only one list, so there is no `tb/pending`.

### Release 1.0

Release 1.0 is not signed off, and no commit is released as 1.0. The fourth release run (run record Release run, section Fourth release run) built both levels from a clean clone of commit dfb352d with an empty build folder, moved to commit 31b66e0 before the sign-off, and ran `make signoff` and then `signoff run --release` on both levels. Under the release bars the partition gives SIGNOFF FAIL on mutants alone (25 of 30, bar 85%; `signoff/pending` argues that no legal run reaches the five survivors), and the top gives SIGNOFF FAIL on mutants, levels, slack and record; the last two only because that clone's pending list and record still held the first release run's setup miss, which the fourth release run no longer has (corrected at commit 716adea). What stays open: the mutant bars of both levels and the top's levels check, which follows the partition's verdict, and the strict antenna check on the top (one input at 203.39 against 200), whose fix is in the flow from commit 113034b but in no finished release run. Each is listed in `signoff/pending` with its cause. The hand-off timing check, the top's setup and flat timing, open after the first release run, pass in the fourth. The mutant bars stay out of reach of tests alone on this draw, so no release run can sign off either level's release bars.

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
| `make pixel-hold-bad` | runs the top's pixel hold stage with a hold target that it can't meet (0.5 ns) and shows it failing ahead of routing |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` can be a link to a cache folder, and `make BUILD=DIR` builds in another folder (the sign-off configurations take `-D build=DIR`). The routed levels are mended by ECO stages, each on the sign-off command's extraction of the stage before: in the partition two timing rounds (`6_1_eco`, `6_2_eco`), the clock ECO (`6_3_clock`) and a third timing round (`6_4_eco`); in the top a timing round (`6_1_eco`), the clock ECO (`6_2_clock`), a second timing round (`6_3_eco`), the pixel hold stage (`6_4_pixel`), which gives a pixel port's buffer a delay cell where the partitions' views leave its hold thin and puts one ahead of any other partition input left so, and a third timing round (`6_5_eco`, added after the release run). Each level hands off from its last stage by default (`TAP_FINAL_STAGE`, `TOP_FINAL_STAGE`). Every result is rebuilt from the committed files.

A stage is redone only when the content of its inputs or its recipe has changed. Each result in the build folder has a stamp beside it (`3_pdn.odb.stamp`) that holds the hashes of the stage's scripts, settings, constraints and RTL, its recipe with the build folder and thread counts left out, and the stamps of the upstream results. When make finds a result older than its inputs but the stamp still matches, you will see `stamp: keep` and only the result's date is refreshed, so a new checkout over a kept build folder redoes nothing. When an input has changed, `stamp: redo` names it, and the stage and every stage after it run again. The stamp is written only after the stage succeeds. Make still starts a stage only for a result older than one of its inputs, so an edit to a recipe in the Makefile alone is seen at the next such build. A result that was touched or copied keeps its stamp as long as its content matches it, and a result written outside make is taken by its content, so the stages after it run again. The stamps do not cover the installed tools, the kit or the environment, and `make -B` does not override them, so delete a result's stamp to redo its stage after such a change.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/ihp/` and `rtl/sky130/` hold the SRAM and clock-gate wrappers of each kit |
| `tb/` | the top-level testbench, and the harnesses and cell models of the project's own check scripts |
| `model/` | the bit-accurate reference model and the case generator |
| `tests/cases/` | generated stimulus and expected records of the twelve bench runs, and the bad inputs of the check scripts |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings, the Tcl stages and the stream-out script |
| `scripts/` | the project's own check scripts, and the pin placement table (`pin_table.py`) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface specification, design review, integration guide and the generated pin placement |
| `runs/` | the table of runs and a record of each run that decided something |
