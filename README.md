# Pearlfish-REX

Pearlfish-REX is the flowcell registration and cluster extractor of a line-scan sequencing instrument chip. It takes four 12-bit pixel streams from the taps of a TDI line camera, keeps the last six rows of each tap in SRAM, correlates every line against the cluster lattice mask, closes a tracking loop that returns per-tap offsets, and sends resampled 48-bit cluster records, two per beat, to the base caller. It is built on IHP SG13G2 at 118 MHz as four hardened tap partitions (`rex_tap`) under a shared top (`rex_top`), with 14 SRAMs. The same RTL is synthesized flat on sky130hd as the reference netlist.

![Routed top: the four tap partitions in a row along the south edge under the strip of top logic, the two mask SRAMs on the north edge, TopMetal2 supply straps across the die](doc/figures/rex_top_routed_small.png)

*The routed top, 5,004 x 2,117 um, fourth pass after the clock ECO (top RTL of commit f127f28, flow of commit b1138a2, `make routed-pictures` in the default build folder). Larger pictures are doc/figures/rex_top_routed.png and, for the partition (1,230 x 1,633 um), doc/figures/rex_tap_routed.png and doc/figures/rex_tap_routed_small.png, from the same layouts.*

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the design review's findings with their covers in [doc/design_review.rst](doc/design_review.rst), and what the chip needs to place, power, clock, reset and test the block in the integration guide, [doc/integration.rst](doc/integration.rst), with every pin in [doc/pins.rst](doc/pins.rst).

## Status

This is the fourth full pass, mended on both routed levels by a clock ECO (run record Clock ECO on the fourth pass) and in the top by a pixel hold stage, and signed off on the kit's own cell Liberty (run record Pixel hold and the kit's Liberty at sign-off). Both levels were laid out from their floorplans in the default build folder and routed to GDS. That build machine has since been replaced, and its build folders with it, so the figures below are those of the records named, whose databases are gone. The release run rebuilds everything from the committed files: its partition, laid out again on the new machine, has the fourth pass's figures (113,999 components, 837,362 um2 of cells, the same mean register latency, and a whole sign-off run that is again SIGNOFF OPEN on mutants alone with the same slack, power and IR drop), and its top was still being laid out when this README was last written (run record Release run). Nothing is signed off. The partition's whole sign-off run is SIGNOFF OPEN on mutants alone (25 of 30); every other check passes. The top's whole run is SIGNOFF OPEN: 28 checks pass, and it is open on mutants (23 of 30) and on levels, which follows the partition's report. Of the project's own checks, flat timing now passes at both corners in both modes, and every other one that was run on this pass passes too, except the hand-off's timing check (row Hand-off views). The figures are from the flow of commit 09be4ab with the sign-off configurations of commit 9ae1932, on the fourth pass's layouts (RTL of commit f127f28 for the top and 8723bdc for the partition, bench of commit d04941c), unless a row says otherwise. The sign-off configurations used to read the cell Liberty of the flow scripts' platform folder (revision 0.1.3), while the flow read the kit's (revision 0.1.4); on the kit's, sign-off's slack is lower (top setup +0.106 ns, where the other revision gave +0.305) and agrees with flat timing.

Measured at the slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns setup uncertainty, with the sign-off command's extraction (1.12 times the nominal capacitance at slow). Each run is in [runs/runs.rst](runs/runs.rst), with a record of each run that decided something.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF OPEN: mutants 25 of 30 (bar 85%); the other 28 checks pass, among them slack, clocks (worst clock slew 107.5 ps at typical), electrical, DRC with the kit's extra rules, LVS, gate simulation, IR drop, antenna and routing | whole `signoff run signoff/rex_tap.toml -D build=build --record` on the partition's `6_4_eco`, flow of commit 09be4ab, sign-off configuration of commit 9ae1932; the same figures from the whole run on the release run's partition, rebuilt from an empty folder at commit 361787b on the new machine (run record Release run) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: mutants (23 of 30) and levels (the partition's report says OPEN); the other 28 checks pass, among them slack, clocks (worst clock slew 97.8 ps at typical), electrical, DRC (the kit's main decks), LVS, gate simulation (24 of 24), IR drop, antenna and routing | whole `signoff run signoff/rex_top.toml -D build=build -D tap_report=build/signoff/rex_tap/report.json --record` on the top's `6_4_pixel`, flow of commit 09be4ab, sign-off configuration of commit 9ae1932 |
| Core clock 8.47 ns, partition | 0 ns or better | setup +0.139 ns, hold +0.031 ns (fast), every mode and corner | partition sign-off |
| Core clock 8.47 ns, top | 0 ns or better | setup +0.106 ns, hold +0.031 ns (fast), both modes at every corner | top sign-off, partitions by their routed views |
| Sustained line rate (the specification's goal) | 512 cycles a line or less | 512 (`bench_line_cycles`) | bench run workload |
| Bench on the RTL | every run passes | every run passes on both levels | both sign-off runs |
| Gate simulation | every run from every start | 24 of 24 on each level, from three random starts and all ones | both sign-off runs |
| Coverage | 90% of lines and branches | top 99.14% and 98.85%, partition 98.67% and 98.93% (one exclusion, with its reason in `signoff/*.toml`) | both sign-off runs |
| Mutants | 85% of 30 and 70% of 20 in control logic | partition 83% (25 of 30), top 77% (23 of 30); control logic passes on both (16 and 15 of 20). Every survivor is argued to change no port in legal use (see `signoff/pending`), so this draw allows at most 25 and 23, and the bar is out of reach of tests alone on this draw | both sign-off runs, bench and cases of commit d04941c; run again on each level at commit 361787b with the same result (run record Mutant survivors) |
| Static IR drop | 2.0% per rail in the partition, 1.0% in the top | partition 0.23%, top 0.13% | both sign-off runs |
| DRC and LVS | no violation | partition: both pass, the kit's extra rules included; top: both pass with the kit's main decks. The top's runs take the partition as a black box that its own run passed, and the partition's run takes the SRAMs as the kit's black boxes, so the edge between L1 and L2 is held by the macro-spacing target (3.25 um) rather than read by a deck | both sign-off runs |
| Partition region utilization | near 56%, none above 60% | band 54.4%, lower east 54.7%, upper east 59.3%, main 55.3% | `make utilization` on the routed levels |
| Macro spacing | at least 1 um between any two macros | 3.25 um (L1 to L2) in the partition; the third pass's placement fails this target at 0.00 um | `make utilization` |
| Plain channels between partitions | 30 um or less | 20.16 um | `make utilization` |
| Tracking loop bound | 96 cycles | 73 cycles at 25 lags (63 and 83 at 15 and 35), from the latest tap | `make loop-bound` on the fourth pass's RTL (unchanged since) |
| No unknown control output after reset (four-state) | none | none | `make four-state` on the fourth pass's RTL (unchanged since) |
| Scan shift flush of all 20 chains | every chain | all 20 pass: 1,809 or 1,810 flops in each partition chain, 2,126 or 2,127 in each top chain on `clk`, 92 on `aclk` | `make scan-flush` on the routed netlists |
| Flat timing | both modes, slow and fast | passes in all four runs: setup +0.106 ns at slow (a station to `u_tracking.tap[1].left[23]`, inside the top, the same path and figure as sign-off's), hold +0.031 ns at fast (inside the top) and +0.082 ns at slow. Every crossing of a partition's edge passes; input hold at fast is +0.041 to +0.061 ns (`u_tap3` +0.053 ns, which missed by 2 ps before the pixel hold stage) | `make flat-timing` on the sign-off netlists and parasitics |
| Current density | the kit's DC limits (vias per cut, as the kit's process specification gives them) | met on both levels: worst 64.7% of the Metal1 limit in the partition and 58.6% in the top, and at most 16.5% of a via's | `make current-density` |
| Kit netlist comparison | bit-identical records, same latency | the sky130 reference of this RTL and the routed IHP netlists give identical streams on the sustained workload, beat for beat and cycle for cycle (4,608 records, 2,383 stream entries, worst latency 24 cycles on both) | `make compare-netlists` on the routed netlists |
| Hand-off views | every view built and checked | `make handoff` builds every view; `handoff-views` passes on both levels and modes and the reference SDC reads on its own; `handoff-timing` fails: the Liberty views read up to 0.329 ns (partition) and 0.432 ns (top) optimistic at input setup at slow, while the netlists with their parasitics pass every crossing | `make handoff handoff-check` on the layouts of the pixel hold stage |
| Pixel-to-record latency | 48 cycles | held on every record of every run by the bench | bench |

`CORR_LAGS_X` is 5 (25 lags). The rule of the plan, the legal value nearest 18,000 partition cells, gives 3, but at 3 lags the loop loses lock at the first half-pixel crossing of a drift, so 5 was kept (run record First synthesis and the lag count).

### RTL freeze

The RTL is frozen at commit 8723bdc. Later RTL changes need a reason from a report, a review or a failing test. Coverage runs in CI from this commit on. Two changes have been made since. Commit b5a8d44 limits the register port's crossing-order assertion to clears that a port reset started, because it fired on random power-up state in the partition's gate simulation. It changes no logic. The partitions' `stat_illegal` output was read by nothing in the top, so it now reaches `STATUS` bit 18 through one more bit in each tap's two station registers (interface specification, section Registers). That change touches only the top and leaves `rex_tap` as laid out.

| Level | Standard-cell area at routing (fill aside) | Outline |
|---|---|---|
| `rex_tap` | 837,362 um2 after its third timing round (`6_4_eco`), with 451,950 um2 of SRAMs | 1,229.76 x 1,632.96 um (2,008,149 um2, under the ceiling of 2,010,000); regions at 54.4% to 59.3% |
| `rex_top` | 819,334 um2 after its pixel hold stage (`6_4_pixel`), beside four partitions and two mask SRAMs | 5,004.48 x 2,116.80 um (10,593,483 um2, under the ceiling of 10,610,000), a strip of 460 um above the partitions |

The areas are `final: standard-cell area` in each level's `final.log` (fourth pass, after the clock ECO).

### Open items

- No finished release run: `make signoff` from a clean clone with an empty build folder has not run to its end (run record Release run; section Release 1.0 below). A first release run reached the top's detailed route and was lost with the build machine; the second, started at commit 361787b on the new machine, rebuilt the partition with the fourth pass's figures and was laying out the top when this README was last written. The README's quick targets (`cases`, `check-targets-bad`, `four-state`, `loop-bound`) pass from a clean clone (run record README walk-through, partial), `make ci` passed in a clean clone with no `HOME` at commit a549d9d, the layout and sign-off targets are being tried that way by the release run, and the hand-off targets have not been. The fourth pass was built stage by stage in one build folder over several sessions, and some stages were kept with `make -o` where a script or configuration changed in a way that did not concern them (run records Fourth pass, Clock ECO on the fourth pass, and Pixel hold and the kit's Liberty at sign-off list each). Its top's first ECO round ran without the rebuffer-string removal that a rebuild runs, so the release's top may differ from the fourth pass's. From an empty folder the whole flow takes longer than one working session on this machine (the partition alone 3 hours 14 minutes at 8 threads).
- The top's clock distribution is still the tree builder's, with 10 delay buffers at the root and the register tree padded by 18 more; its mean register latency is 5.06 ns at slow, so the 5% derate takes a large share of every path's unshared latency. The specification's section Top clock distribution gives the plan that replaces it, revised against the 17 findings of its independent reading (design review, section Review of the top clock distribution); it has not been built. The clock ECO balances the gated branches on the built tree instead. Trials of its trunk (run record Top clock trunk trials) meet the plan's 100 ps edge limit when it is routed alone on the grid stage and extracted by the sign-off command (87 ps at 600 um, tap 0's pin at 0.944 ns at slow), but not when it is routed beside the finished design (126 to 197 ps). Laid before global routing, with a trunk-only global route on the top metal whose guides the design's route keeps, it stayed on the top metal through detailed routing (worst edge 110 ps on the root's net, tap 0's pin at 1.027 ns; with a root buffer for each side 107 ps at one buffer and 0.958 ns); the top's clock stage does not build it yet.
- The top's pixel hold stage judges only hold at the partitions' inputs; setup at the changed pixel ports is left to sign-off, which passes it (the pixel inputs had 2.8 ns of setup at slow before the stage).
- `aclk`'s registers arrive 0.25 ns ahead of `clk`'s at slow (4.81 against 5.06 ns), since the balance raised `clk`'s mean after `aclk`'s root was matched to it; every path between the two domains passes.
- The Liberty views read optimistic against their netlists and parasitics (row Hand-off views; run record Hand-off views), since they are written with ideal input edges and one value for early and late analysis. At the fast corner the partitions' views read input hold about 0.1 ns kinder than flat timing; the pixel hold stage holds every partition input to 0.15 ns on the views, and flat timing is the judge across the edges.
- The top's DRC takes the partition as a black box judged by its own run, and the partition's run takes the SRAMs as the kit's black boxes, so no deck run reads the edge between L1 and L2. That edge is held by the macro-spacing target (3.25 um against the 0.62 um of NW.b).
- With an illegal mask period but legal pitches, the RTL still makes records, while the specification and the model say that none are made (a scratch run of case `stall` with period 0). The RTL applies a `WINDOW` write at once, where the specification and the model take it at the next line start; the interface specification tells you to change `WINDOW` only between lines. No run covers either, and neither was changed.
- The 26-cycle seam rule in the specification is derived from the RTL and not exercised by a run.
- The IR-drop shares of the limits (2.0% in a partition, 1.0% in the top) take the whole 3% per rail, so by the limits nothing is left for the chip's grid above (integration guide).
- The current-density script counts negative powers above -1 nW as none (an antenna diode had -9.6e-12 W in the sign-off power table).
- `signoff/pending` holds every open item of the sign-off command and of the project's own scripts; the command allows only one list, so there is no `tb/pending`.

### Release 1.0

Release 1.0 is not signed off, and no commit has been released as 1.0. Nothing is signed off: neither level reaches SIGNOFF PASS, because the mutant bars are not met (partition 25 of 30, top 23 of 30, against 85%; `signoff/pending` argues that no legal run reaches the survivors), and the top's levels check follows the partition's verdict. Every other check of the sign-off command passes on both levels, and so do the project's own checks that were run on this pass, but for the hand-off's timing check, where the Liberty views read optimistic. No release commit is named yet: the release run (`make signoff` from a clean clone with an empty build folder, then `signoff run --release` on both levels) has not finished (run record Release run). Its clone is moved by `git pull` to the latest commit between its parts, and the stages go on from their content stamps; the commit on which it ends, with every stage stamped on that commit's content, is to be the release commit. In the first release run, lost with its build machine, the partition's release bars (`signoff run signoff/rex_tap.toml --release` in the release clone, on its finished partition, which equalled this pass's) gave SIGNOFF FAIL on mutants alone, with the 29 other checks passing. The second release run started again from an empty folder at commit 361787b; the top's release bars have not been run in either, and with mutants and levels open they would fail too. What is open is listed under Open items and in `signoff/pending`.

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
| `make top-synth` to `top-place`, `top-cts`, `top-global-route`, `top-route`, `top-eco`, `top-pixel-hold`, `top-final`, `top-gds` | the top's stages in `build/rex_top/`, laid out on the routed partition's views, so they follow the partition's hand-off |
| `make reference-synth` | the flat sky130hd reference netlist |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (`HANDOFF=DIR` for another folder): GDS, LEF with antenna areas, Liberty and SPEF at the slow, typical and fast corners, netlists with and without supply pins, stand-alone SDC of each mode, and the SDC of the sky130 reference netlist (`rex_top_func_sky130.sdc`); `contents.txt` lists them |
| `make handoff-check` | reads the views as integration would (`handoff-views`) and times both levels' Liberty views against their netlists and parasitics (`handoff-timing`), each with a `-bad` target |
| `make signoff` | every level from the checkout to GDS, `signoff run` on both levels, then the project's own scripts below |
| `make scan-flush`, `four-state`, `flat-timing`, `current-density`, `loop-bound`, `compare-netlists`, `utilization` | the project's own checks, each with a `-bad` target (but `utilization`, whose bad input is `check-targets-bad`) that shows it failing on a bad input |
| `make check-targets` | the floorplan and scan targets on both placed levels |
| `make top-trunk-trial`, `top-trunk-alone-trial`, `top-trunk-grt-trial`, `top-trunk-route-trial` | time the planned top clock trunk: on the top's floorplan with estimated wires for each buffer spacing (saves nothing), routed alone on the grid stage, laid on the clock-tree stage and routed with the design (`TRUNK_GUIDES`, `TRUNK_ROUTE=1`, `TRUNK_SPLIT_ROOT=1`), or routed on the routed top beside its tree; the routed trials are extracted by the sign-off command, and every trial but the first saves databases that no stage reads; run record Top clock trunk trials |
| `make pixel-hold-bad` | runs the top's pixel hold stage with a hold target that it can't meet (0.5 ns) and shows it failing ahead of routing |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` can be a link to a cache folder, and `make BUILD=DIR` builds in another folder (the sign-off configurations take `-D build=DIR`). The routed levels are mended by ECO stages, each on the sign-off command's extraction of the stage before: in the partition two timing rounds (`6_1_eco`, `6_2_eco`), the clock ECO (`6_3_clock`) and a third timing round (`6_4_eco`); in the top a timing round (`6_1_eco`), the clock ECO (`6_2_clock`), a second timing round (`6_3_eco`) and the pixel hold stage (`6_4_pixel`), which gives a pixel port's buffer a delay cell where the partitions' views leave its hold thin, and puts one ahead of any other partition input left so. Each level hands off from its last stage by default (`TAP_FINAL_STAGE`, `TOP_FINAL_STAGE`). Every result is rebuilt from the committed files.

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
