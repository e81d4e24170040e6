# Pearlfish-REX

Pearlfish-REX is the flowcell registration and cluster extractor of a line-scan sequencing instrument chip. It takes four 12-bit pixel streams from the taps of a TDI line camera, keeps the last six rows of each tap in SRAM, correlates every line against the cluster lattice mask, closes a tracking loop that returns per-tap offsets, and sends resampled 48-bit cluster records, two per beat, to the base caller. It is built on IHP SG13G2 at 118 MHz as four hardened tap partitions (`rex_tap`) under a shared top (`rex_top`), with 14 SRAMs. The same RTL is synthesized flat on sky130hd as the reference netlist.

![Routed top: the four tap partitions in a row along the south edge under the strip of top logic, the two mask SRAMs on the north edge, TopMetal2 supply straps across the die](doc/figures/rex_top_routed_small.png)

*The routed top, 5,004 x 2,117 um, fourth pass (top RTL of commit f127f28, flow up to commit 16a4a6e, `make` in the default build folder). Larger pictures are doc/figures/rex_top_routed.png and, for the partition (1,230 x 1,633 um), doc/figures/rex_tap_routed.png and doc/figures/rex_tap_routed_small.png, from the same pass.*

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the design review's findings with their covers in [doc/design_review.rst](doc/design_review.rst), and what the chip needs to place, power, clock, reset and test the block in the integration guide, [doc/integration.rst](doc/integration.rst), with every pin in [doc/pins.rst](doc/pins.rst).

## Status

This is the fourth full pass. Both levels were laid out again from their floorplans in the default build folder: the partition with its SRAMs 3.25 um apart, a taller band, seven more rows and a buffer at every port, and the top on the new partition with buffered ports (the pixel ports' in a row under each partition), buffered mask-SRAM outputs, designed scan-enable and test-mode trees, hold repaired in both modes and the partitions' clock pins hung again on the routed partition's latency. Both levels are routed to GDS. Nothing is signed off. The partition's run passes everything but mutants (25 of 30) and clock slew at two registers, and says FAIL only for a pending row that this pass made stale (removed since); the top's results are in the table, and every miss is in `signoff/pending`, the project's own scripts' too. The figures are from the fourth pass (flow of commits f792ffe to 16a4a6e, RTL of commit f127f28 for the top and 8723bdc for the partition, bench of commit d04941c) unless a row says otherwise; run record Fourth pass has the causes and fixes.

Measured at the slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns setup uncertainty, with the sign-off command's extraction (1.12 times the nominal capacitance at slow). Each run is in [runs/runs.rst](runs/runs.rst), with a record of each run that decided something.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | open: clock slew at 2 of 7,238 clock pins (307 ps against 150), mutants (25 of 30); slack, electrical, DRC (with the extra rules), LVS, routing, antenna, placement, IR drop, power, equivalence, rtl, crossings, bench, gatesim and coverage pass. The run said FAIL only because the pending row of the electrical check had nothing left to hold | whole `signoff run signoff/rex_tap.toml -D build=build` on the fourth pass's partition |
| Sign-off, top | SIGNOFF PASS | not yet run whole on this pass. Structure, crossings, equivalence, rtl, power, IR drop and LVS (the partition judged by its own run) pass in a second run, and levels is open because the partition's report says FAIL (its stale electrical row). Of the checks run: setup fails (5 endpoints, row below), electrical is open on one partition input (0.630 ns of slew against the views' new 0.6 ns limit at `u_tap0/cfg_lattice_px[14]`; the scan-enable slew, mask SRAM output load and unbuffered ports of the third pass all pass), and shift-mode hold passes, which leaves its pending row stale (removed since); antenna (now with the partitions' pins), placement, grid, parasitics, corners and macros pass. Clock slew is open at 303 ps against 150 (typical) on 5 of 6,471 clock pins in the tracking loop (the third pass: 197 ps on 1); exceptions, constrained and sdc pass. Mutants 23 of 30 (row below) | `signoff run signoff/rex_top.toml -D build=build --only slack,electrical,clocks,antenna,routing,macros,placement,grid,corners,parasitics,sdc,constrained,exceptions` on the fourth pass's top |
| Core clock 8.47 ns, partition | 0 ns or better | setup +0.302 ns, hold +0.051 ns, every mode and corner | partition sign-off |
| Core clock 8.47 ns, top | 0 ns or better | setup -0.319 ns on 5 of 14,105 endpoints, all on the tracking loop's curvature paths (the third pass: -0.118 ns on 1); hold passes in both modes at every corner (shift hold was -0.291 ns) | top sign-off as in the row above, partitions by their routed views |
| Sustained line rate (the specification's goal) | 512 cycles a line or less | 512 (`bench_line_cycles`) | bench run workload |
| Bench on the RTL | every run passes | every run passes on both levels | partition sign-off run; `--only lock,design,bench,coverage` on the top, commit d04941c |
| Gate simulation | every run from every start | 24 of 24 on the partition, from three random starts and all ones | partition sign-off run |
| Coverage | 90% of lines and branches | top 99.14% and 98.85%, partition 98.67% and 98.93% (one exclusion, with its reason in `signoff/*.toml`) | `signoff run --only coverage` on both levels, commit d04941c |
| Mutants | 85% of 30 and 70% of 20 in control logic | partition 83% (25 of 30), top 77% (23 of 30); control logic passes on both (16 and 15 of 20). Every survivor is argued to change no port in legal use (see `signoff/pending`), so this draw allows at most 25 and 23, and the bar is out of reach of tests alone on this draw | partition sign-off run; top `signoff run --only mutants`, commit 6d600d7 |
| Static IR drop | 2.0% per rail (partition's share) | partition passes (sign-off run of this pass); top 0.11% on VDD and VSS on the third pass | sign-off runs |
| DRC and LVS | no violation | partition: both pass, the kit's extra rules included; top: the kit's main decks (590 rules) find nothing on the fourth pass's GDS, where the third pass's found 4,136 M2.b and 16 NW.b markers at the abutting SRAMs L1 and L2. The top's run takes the partition as a black box that its own run passed, and the partition's run takes the SRAMs as the kit's black boxes, so the edge between L1 and L2 is held by the macro-spacing target (3.25 um) rather than read by a deck. The top's LVS passes. | partition sign-off run; top `signoff run --only drc` on the fourth pass's GDS |
| Partition region utilization | near 56%, none above 60% | band 54.4%, lower east 54.6%, upper east 59.3%, main 55.3% | `flow/check_targets.tcl` on the routed partition |
| Macro spacing | at least 1 um between any two macros | 3.25 um (L1 to L2) in the partition; the third pass's placement fails this target at 0.00 um | `flow/check_targets.tcl` |
| Plain channels between partitions | 30 um or less | 20.16 um | `flow/check_targets.tcl` on the routed top |
| Tracking loop bound | 96 cycles | 73 cycles at 25 lags (63 and 83 at 15 and 35), from the latest tap | `make loop-bound` on this pass's RTL |
| No unknown control output after reset (four-state) | none | none | `make four-state` on this pass's RTL |
| Scan shift flush of all 20 chains | every chain | all 20 pass on the fourth pass's routed netlists: 1,809 or 1,810 flops in each partition chain, 2,126 or 2,127 in each top chain on `clk`, 92 on `aclk` | `make scan-flush` |
| Flat timing | both modes, slow and fast | fails on one path inside the top: in func at slow, setup -0.481 ns on the tracking loop's `u_tracking.copies[16]` to `curvature_y[15]` (sign-off with the partitions' Liberty views reads -0.319 ns on it); hold +0.122 ns. Every crossing of a partition's edge passes, u_tap0's outputs at +0.353 ns of hold (the third pass: -0.010). Func at fast (hold +0.005 ns) and shift at slow and fast pass (the third pass: shift hold -0.532 ns at slow) | `make flat-timing` on the fourth pass's sign-off netlists and parasitics |
| Current density | the kit's DC limits (vias per cut, as the kit's process specification gives them) | met on both levels on the third pass: worst 59% of the Metal1 limit on the partition and 73% on the top, and at most 25% of a via's; not run on this pass | `make current-density` (third pass) |
| Kit netlist comparison | bit-identical records, same latency | the sky130 reference of this RTL and the fourth pass's routed IHP netlists give identical streams on the sustained workload, beat for beat and cycle for cycle (4,608 records, 2,383 stream entries, worst latency 24 cycles on both) | `make compare-netlists` on the fourth pass |
| Pixel-to-record latency | 48 cycles | held on every record of every run by the bench | bench |

`CORR_LAGS_X` is 5 (25 lags). The rule of the plan, the legal value nearest 18,000 partition cells, gives 3, but at 3 lags the loop loses lock at the first half-pixel crossing of a drift, so 5 was kept (run record First synthesis and the lag count).

### RTL freeze

The RTL is frozen at commit 8723bdc. Later RTL changes need a reason from a report, a review or a failing test. Coverage runs in CI from this commit on. Two changes have been made since. Commit b5a8d44 limits the register port's crossing-order assertion to clears that a port reset started, because it fired on random power-up state in the partition's gate simulation. It changes no logic. The partitions' `stat_illegal` output was read by nothing in the top, so it now reaches `STATUS` bit 18 through one more bit in each tap's two station registers (interface specification, section Registers). That change touches only the top and leaves `rex_tap` as laid out.

| Level | Standard-cell area at routing (fill aside) | Outline |
|---|---|---|
| `rex_tap` | 837,282 um2 after its second ECO round, with 451,950 um2 of SRAMs | 1,229.76 x 1,632.96 um (2,008,149 um2, under the ceiling of 2,010,000); regions at 54.4% to 59.3% |
| `rex_top` | 814,455 um2 after its first ECO round, beside four partitions and two mask SRAMs | 5,004.48 x 2,116.80 um (10,593,483 um2, under the ceiling of 10,610,000), a strip of 460 um above the partitions |

The areas are `final: standard-cell area` in each level's `final.log` (fourth pass).

### Open items

- The top of this pass has not had a whole sign-off run: only the checks in its rows above ran on it, and its LVS, gate simulation, levels and flat timing were not run. Its layout up to the route was built on the partition's early views (`TOP_VIEWS=build/rex_tap/early`); its ECO round reads the routed partition's views.
- The top's clock distribution is still the third pass's design: tap 0's pin, 2.1 mm from the clock port, cannot be reached early enough, so the register tree is delayed 0.85 ns at its root (mean latency 4.64 ns at slow). The specification's section Top clock distribution gives the plan that replaces it, and an independent reading of that plan found 17 items (3 high) that the plan must answer before it is built (design review, section Review of the top clock distribution).
- The tracking loop still holds the top's worst setup path (`u_tracking.curvature_*`), behind the clock gate `u_tracking.u_loop_gate` that drives 1,821 registers. Strings of rebuffer cells are taken out in the clock stage; in the ECO, under the incremental global route, taking them out stopped the round twice (GRT-0703), so the ECO leaves them. The second ECO round was not run on the top.
- The partition's clock slew: two of L1's read registers in the band hang on a branch whose buffer stands north of the SRAM stack, 480 um away (307 ps against 150).
- The Liberty views read optimistic against their netlists and parasitics (run record Hand-off views). This pass limits the edge at each partition input to 0.6 ns in the views, so that the top's repair keeps edges near what the arcs assume; the top's ECO then buffered 410 nets. The comparison has not been run again on this pass's views.
- The top's DRC takes the partition as a black box judged by its own run, and the partition's run takes the SRAMs as the kit's black boxes, so no deck run reads the edge between L1 and L2. That edge is held by the macro-spacing target (3.25 um against the 0.62 um of NW.b).
- With an illegal mask period but legal pitches, the RTL still makes records, while the specification and the model say that none are made (a scratch run of case `stall` with period 0). The RTL applies a `WINDOW` write at once, where the specification and the model take it at the next line start; the interface specification tells you to change `WINDOW` only between lines. No run covers either, and neither was changed.
- The 26-cycle seam rule in the specification is derived from the RTL and not exercised by a run.
- The IR-drop shares of the limits (2.0% in a partition, 1.0% in the top) take the whole 3% per rail, so by the limits nothing is left for the chip's grid above (integration guide).
- The current-density script counts negative powers above -1 nW as none (an antenna diode had -9.6e-12 W in the sign-off power table). It was not run on this pass.
- `signoff/pending` holds every open item of the sign-off command; the command allows only one list, so there is no `tb/pending`.
- This pass's results before the content stamps came in have no stamps, and several of its stages were kept with `make -o` or a date set back where an input had changed in a way that did not concern them (run record Fourth pass lists each). A rebuild from the checkout redoes every stage.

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
| `make top-synth` to `top-place`, `top-cts`, `top-global-route`, `top-route`, `top-eco`, `top-final`, `top-gds` | the top's stages in `build/rex_top/`, laid out on the routed partition's views, so they follow the partition's hand-off |
| `make reference-synth` | the flat sky130hd reference netlist |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (`HANDOFF=DIR` for another folder): GDS, LEF with antenna areas, Liberty and SPEF at the slow, typical and fast corners, netlists with and without supply pins, stand-alone SDC of each mode, and the SDC of the sky130 reference netlist (`rex_top_func_sky130.sdc`); `contents.txt` lists them |
| `make handoff-check` | reads the views as integration would (`handoff-views`) and times both levels' Liberty views against their netlists and parasitics (`handoff-timing`), each with a `-bad` target |
| `make signoff` | every level from the checkout to GDS, `signoff run` on both levels, then the project's own scripts below |
| `make scan-flush`, `four-state`, `flat-timing`, `current-density`, `loop-bound`, `compare-netlists`, `utilization` | the project's own checks, each with a `-bad` target (but `utilization`, whose bad input is `check-targets-bad`) that shows it failing on a bad input |
| `make check-targets` | the floorplan and scan targets on both placed levels |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` can be a link to a cache folder, and `make BUILD=DIR` builds in another folder (the sign-off configurations take `-D build=DIR`). The ECO has two rounds (`6_1_eco`, then `6_2_eco` on the first one's extracted wires); the partition hands off from the second by default and the top from the first (`TAP_FINAL_STAGE`, `TOP_FINAL_STAGE`). Every result is rebuilt from the committed files.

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
