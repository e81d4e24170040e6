# Pearlfish-REX

Pearlfish-REX is the flowcell registration and cluster extractor of a line-scan sequencing instrument chip. It takes four 12-bit pixel streams from the taps of a TDI line camera, keeps the last six rows of each tap in SRAM, correlates every line against the cluster lattice mask, closes a tracking loop that returns per-tap offsets, and sends resampled 48-bit cluster records, two per beat, to the base caller. It is built on IHP SG13G2 at 118 MHz as four hardened tap partitions (`rex_tap`) under a shared top (`rex_top`), with 14 SRAMs. The same RTL is synthesized flat on sky130hd as the reference netlist.

![Routed tap partition: the three line-buffer SRAMs stacked on the west side, the logic in the east column and the main region, TopMetal1 supply straps across](doc/figures/rex_tap_routed_small.png)

*The routed tap partition, 1,230 x 1,607 um (RTL of commit 8723bdc; routed on the flow of commit 5cf2a05, then its second ECO round and hand-off on the flow of commit c87fc43, `make BUILD=build2`). A larger picture is doc/figures/rex_tap_routed.png, and the routed top is doc/figures/rex_top_routed.png (third pass, flow of commit c87fc43).*

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the design review's findings with their covers in [doc/design_review.rst](doc/design_review.rst), and what the chip needs to place, power, clock, reset and test the block in the integration guide, [doc/integration.rst](doc/integration.rst), with every pin in [doc/pins.rst](doc/pins.rst).

## Status

This is the third full pass from the frozen RTL. The top was laid out again from its floorplan on the routed partition's views, with the pixel nets kept from repair, the partitions' clocks hung by measurement and its ports buffered, and both levels had a second ECO round on the first round's extracted wires (the top's fixed its shift hold and slew but lost setup, so the top hands off from its first round; see the open items). Both levels are routed to GDS. Nothing is signed off: the partition's run says OPEN, the top fails on DRC (the partition's abutting SRAMs) and is open on timing and electrical items; every miss is in `signoff/pending`, the project's own scripts' too. The figures are from the third pass (`make BUILD=build2` on the flow of commits 5e4fc3e and c87fc43, bench of af9610a) unless a row says otherwise; run record Top on the routed partition's views has the diagnosis behind each change.

Measured at the slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns setup uncertainty, with the sign-off command's extraction (1.12 times the nominal capacitance at slow). Each run is in [runs/runs.rst](runs/runs.rst), with a record of each run that decided something.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | open: electrical (slew 0.634 ns against 0.595 at one SRAM input, 101 ports without a buffer), clock slew at 2 pins, mutants; slack, DRC (with the extra rules), LVS, routing, antenna, placement, IR drop, power, equivalence, rtl, crossings, bench, gatesim and coverage pass; SIGNOFF OPEN | whole `signoff run signoff/rex_tap.toml -D build=build2` on the third pass's partition, twice (the first said FAIL only for the antenna row that this pass made stale) |
| Sign-off, top | SIGNOFF PASS | open: setup (1 endpoint), hold in shift (1 path), electrical (scan-enable slew, mask SRAM output load, 59 ports without a buffer), clock slew at 1 pin, mutants; routing, antenna, macros, placement, grid, equivalence, rtl, crossings, structure, bench, gatesim and coverage pass. LVS (the partition judged by its own run, in which drc and lvs passed on the same GDS), power (199.85 mW with the partitions' own runs) and IR drop pass; levels is open because the partition's run says OPEN; DRC fails on 4,136 Metal2 and 16 NWell space markers where the partition's SRAMs L1 and L2 abut (see its row) | `signoff run signoff/rex_top.toml -D build=build2` with every check but drc and mutants, then `--only power,ir,lvs,levels` (and the checks whose figures `--record` writes) with the partition's report, `-D tap_report=build2/signoff/rex_tap/report.json`, once that run had ended, and `--only drc` (95 minutes); mutants from the second pass (RTL and bench unchanged) |
| Core clock 8.47 ns, partition | 0 ns or better | setup +0.445 ns, hold +0.065 ns (fast), every mode and corner | partition sign-off |
| Core clock 8.47 ns, top | 0 ns or better | setup -0.118 ns on 1 of 14,075 endpoints (the second pass: -0.490 ns on 137); hold in func +0.149 ns at slow and +0.036 ns at fast (was -0.234 ns); hold in shift -0.291 ns on the reset port's bypass into its synchronizer | top sign-off, partitions by their final views |
| Sustained line rate (the specification's goal) | 512 cycles a line or less | 512 (`bench_line_cycles`) | bench run workload |
| Bench on the RTL | every run passes | every run passes on both levels | sign-off runs of this pass |
| Gate simulation | every run from every start | 24 of 24 on each level, from three random starts and all ones | sign-off runs of this pass |
| Coverage | 90% of lines and branches | top 98.86% and 98.62%, partition 98.67% and 98.93% (one exclusion, with its reason in `signoff/*.toml`) | `signoff run --only coverage` on both levels, commit 6d600d7 |
| Mutants | 85% of 30 and 70% of 20 in control logic | partition 83% (25 of 30), top 77% (23 of 30); control logic passes on both (16 and 15 of 20). Every survivor is argued to change no port in legal use (see `signoff/pending`), so this draw allows at most 25 and 23, and the bar is out of reach of tests alone on this draw | `signoff run --only mutants` on both levels, commit 6d600d7 |
| Static IR drop | 2.0% per rail (partition's share) | partition 0.23% on VDD; top 0.11% on VDD and VSS (its figure rests on the partitions' Liberty power, so it is an estimate) | sign-off runs |
| DRC and LVS | no violation | partition: both pass, the kit's extra rules included; top: LVS passes, with the partition as a black box judged by its own run; DRC fails: 4,136 markers of M2.b (Metal2 space) and 16 of NW.b (NWell space), all at y = 583.40 um in each partition, where the line-buffer SRAMs L1 and L2 abut back to back and their Metal2 and NWell shapes stand 0.01 um apart. The partition's own runs take its SRAMs as the kit's black boxes and pass; at the top they are checked inside the partition's GDS | sign-off runs; the top's with the kit's main decks |
| Partition region utilization | near 56%, none above 60% | 54.8% to 61.0%: the band (61.0%) and the upper east column (60.2%) are above 60% | `make utilization` on the third pass |
| Plain channels between partitions | 30 um or less | 20.16 um | `flow/check_targets.tcl` on the routed top |
| Tracking loop bound | 96 cycles | 73 cycles at 25 lags (63 and 83 at 15 and 35), from the latest tap | `make loop-bound` (second pass; RTL unchanged) |
| No unknown control output after reset (four-state) | none | none | `make four-state` (second pass; RTL unchanged) |
| Scan shift flush of all 20 chains | every chain | all 20 pass on the third pass's routed netlists: 1,809 or 1,810 flops in each partition chain, 2,122 in each top chain on `clk`, 92 on `aclk` | `make scan-flush` |
| Flat timing | both modes, slow and fast | fails: in func, setup -0.270 ns and hold -0.010 ns at slow and hold -0.044 ns at fast, all through u_tap0's outputs or (at fast, down to -0.026 ns) u_tap2's and u_tap3's pins; in shift, hold -0.532 ns at slow and -0.243 ns at fast, setup over +20 ns. The second pass read -1.075 ns setup and -0.385 ns hold. With the partitions as Liberty views, sign-off reads -0.118 ns and +0.036 ns in func. The warnings 101 ("object 'NULL' not found") are gone. A tightened test clock fails, as it must (run again after the script changed) | `make flat-timing flat-timing-bad` on the third pass's sign-off netlists and parasitics |
| Current density | the kit's DC limits (vias per cut, as the kit's process specification gives them) | met on both levels: worst 59% of the Metal1 limit on the partition and 73% on the top, and at most 17% of a via's | `make current-density` |
| Kit netlist comparison | bit-identical records, same latency | the sky130 reference and the third pass's routed IHP netlists give identical streams on the sustained workload, beat for beat and cycle for cycle (4,608 records, 2,361 stream entries, worst latency 24 cycles); a netlist with one output bit inverted failed, as it must, on the second pass | `make compare-netlists` |
| Pixel-to-record latency | 48 cycles | held on every record of every run by the bench | bench |

`CORR_LAGS_X` is 5 (25 lags). The rule of the plan, the legal value nearest 18,000 partition cells, gives 3, but at 3 lags the loop loses lock at the first half-pixel crossing of a drift, so 5 was kept (run record First synthesis and the lag count).

### RTL freeze

The RTL is frozen at commit 8723bdc. Later RTL changes need a reason from a report, a review or a failing test. Coverage runs in CI from this commit on. Two changes have been made since. Commit b5a8d44 limits the register port's crossing-order assertion to clears that a port reset started, because it fired on random power-up state in the partition's gate simulation. It changes no logic. The partitions' `stat_illegal` output was read by nothing in the top, so it now reaches `STATUS` bit 18 through one more bit in each tap's two station registers (interface specification, section Registers). That change touches only the top and leaves `rex_tap` as laid out.

| Level | Standard-cell area at routing (fill aside) | Outline now | Outline at 56% |
|---|---|---|---|
| `rex_tap` | 827,375 um2 after its second ECO round (826,860 after the first), with 451,950 um2 of SRAMs | 1,229.76 x 1,606.50 um (57.3% of the core outside the SRAMs and their halos) | about 1,230 x 1,633 um at the same width |
| `rex_top` | 783,774 um2 after its first ECO round, beside four partitions and two mask SRAMs | 5,004.48 x 2,090.34 um (the strip's cells at about 40%) | about 5,004 x 1,934 um, a strip of about 302 um; the first floorplan's 290 um strip overflowed global route (run record Top global route and the strip's height), so the top's outline needs a routed trial at that size before it joins the limits |

The areas are `final: standard-cell area` in each level's `final.log` (third pass).

### Open items

- The top's DRC: on the second pass's top GDS the kit's decks with the extra rules had not finished after 80 minutes, and this pass found why: the extra rules' first part took 117 minutes there against 11 on the partition, and the slowest would pass the time-out. The top now runs the main decks only, as a release of over 10,000 cells does (`[decks] extra_rules = false`, printed on every run); the partition keeps the extra rules and passes them. On the third pass's top the main decks took 95 minutes and found the SRAM abutment inside the partitions (DRC row above). The fix is a gap of at least 0.62 um between L1 and L2 in the partition's floorplan, so the partition must be laid out again: its settings place L1 at y = 353.55 um and L2 at 573.32 um, exactly one SRAM height (219.77 um) apart.
- The top's second ECO round (`6_2_eco`: scan enable released for slew repair, buffers beside macro outputs over their load, a delay cell ahead of each reset synchronizer's first stage for shift-mode hold) ran on the first round's extracted wires (45 cells, routed clean in four passes) and was judged by `signoff run --only slack,electrical,clocks,antenna,routing,placement,structure,equiv -D stage=6_2_eco`: shift hold and every slew miss passed, capacitance fell to one pin (68 fF against 64 at bank 1's `A_DOUT[22]`), antenna and routing stayed clean, but setup fell to -0.348 ns on 2 endpoints (from -0.118 ns). The worst path, `u_tracking.copies[14]` to `u_tracking.curvature_x[4]`, runs through an o21ai_1 that drives 114 fF at a 1.71 ns edge (1.35 ns) and a string of 14 sg13g2_buf_1 `rebuffer` cells that setup repair left; the first round's worst path has the same gate and a string of 13. Removing such strings, which the sign-off command's closing notes (`signoff help closing`, section ihp-sg13g2 at size) advise, was not tried. So the hand-off stays at the first round (`TOP_FINAL_STAGE=6_1_eco`), whose GDS is the one that the DRC judged. The ECO stage of the last commit has run only as that second round: the partition's second round ran on the stage without its three new steps and without the macro-status change.
- The top's shift-mode hold miss (rst_n to its synchronizer's first stage, -0.29 ns at slow) comes from repairing hold on the func constraints only, where that path is a crossing.
- The top's scan enable reaches the tracking loop's search gates at up to 4.14 ns of slew: every repair holds scan_en at 0 by case analysis and so leaves its net alone after placement.
- The pixel ports meet the partitions' pins with no buffer (the top's `port_buffers`), by design since the pixel nets are kept from repair; the partition's own ports have no buffer either (101 of them), since no partition stage buffers its ports yet. Buffering them inside the partition needs the partition laid out again.
- The partition's layout up to its first ECO round, and its clock tree, are the second pass's; only its second ECO round and hand-off were run on this pass. Its band and upper east column are 1.0 and 0.2 points above the 60% region limit, more than before because the second round's 29 buffers stand in the band.
- The changed `attach_macro_clocks` was run on the partition's placed database as a trial only (the three line-buffer SRAMs within 30 ps of their target); the partition's layout of this pass does not use it. A rebuild from the checkout will.
- The top's register tree is delayed by 0.68 ns at its root (eight buffers), since tap 0's pin, 2.1 mm from the clock port, could not be reached early enough. The tree's mean latency is 4.48 ns at slow, and each derated clock path that the partitions' pins and the top's registers do not share carries 5% of it.
- The partition's abstract now gives every signal pin its antenna gate and diffusion area. Read into the third pass's top, it shows 107 nets over the antenna ratio at the partitions' pins (up to 4,041 against 200), which the top's next layout must repair. The sign-off command reads those areas from the top's database, so the third pass's top, laid out on the old abstract, still passes its antenna check (run record Hand-off views). No stricter deck was run.
- The Liberty views are optimistic against their netlists and parasitics. The partitions' views read the slack across their edges up to 0.547 ns (setup) and 0.162 ns (hold) better, and at the fast corner they hide hold misses of up to -0.044 ns that flat timing shows. The top's own view reads its ports up to 0.387 ns (setup) and 0.307 ns (hold) better. The views are written with ideal input edges and hold one value for early and late analysis (run record Hand-off views).
- The current-density script counts negative powers above -1 nW as none (an antenna diode had -9.6e-12 W in the sign-off power table). The top's figure rests on the partitions' Liberty power.
- The top's tracking loop gate (`u_tracking.u_loop_gate`) drives 1,821 registers (run record Clock trees of both levels).
- `signoff/pending` holds every open item of the sign-off command; the command allows only one list, so there is no `tb/pending`.
- The third pass was built before stages were redone by content, in a second folder (`build2`) beside the second pass's, with `make -o` for stages whose inputs had changed only in ways that did not concern them (for example the partition's clock tree after `flow/clock.tcl` changed); the commands are in the run record. Its results have no stamps, so its next build redoes every stage that make finds older than its inputs.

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
