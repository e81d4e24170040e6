# Pearlfish-REX

Pearlfish-REX is the flowcell registration and cluster extractor of a line-scan sequencing instrument chip. It takes four 12-bit pixel streams from the taps of a TDI line camera, keeps the last six rows of each tap in SRAM, correlates every line against the cluster lattice mask, closes a tracking loop that returns per-tap offsets, and sends resampled 48-bit cluster records, two per beat, to the base caller. It is built on IHP SG13G2 at 118 MHz as four hardened tap partitions (`rex_tap`) under a shared top (`rex_top`), with 14 SRAMs. The same RTL is synthesized flat on sky130hd as the reference netlist.

![Routed tap partition: the three line-buffer SRAMs stacked on the west side, the logic in the east column and the main region, TopMetal1 supply straps across](doc/figures/rex_tap_routed_small.png)

*The routed tap partition, 1,230 x 1,607 um (RTL of commit 8723bdc, routed by `make tap-final` on the flow of commit b82d4de). A larger picture is doc/figures/rex_tap_routed.png; the placed levels of the trial netlist are beside it.*

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), and the design review's findings with their covers in [doc/design_review.rst](doc/design_review.rst).

## Status

This is the first full pass from the frozen RTL. Both levels are routed to GDS. The partition has had a whole sign-off run; the top reached GDS at the end of the pass and has not had one yet. Nothing is signed off: the figures below say what the first routed database and the sign-off run show, so that closure can start. RTL freeze is declared at commit 8723bdc (below).

Measured against the targets at the slow corner (1.08 V, 125 C), with 5% derates and 0.25 ns setup uncertainty. Each run is recorded in [runs/runs.rst](runs/runs.rst), with a record of each run that decided something.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | open: routing (Metal2 to Metal4 minimum area), electrical, clocks, slack, structure, mutants and gatesim fail, listed in `signoff/pending`; LVS, IR drop, power, antenna, equivalence, rtl, crossings, bench and coverage pass; DRC fails on minimum area only | whole `signoff run signoff/rex_tap.toml`, RTL 8723bdc, layout of b82d4de |
| Sign-off, top | SIGNOFF PASS | not run yet: the top reached GDS at the end of this pass (detailed route with 0 router violations, 3 nets with antenna violations left) | top route and stream-out of b82d4de |
| Core clock 8.47 ns, partition, setup | 0 ns or better | -0.563 ns, 4 of 14,824 endpoints (L2's read register to the sweep registers) | partition sign-off, func, slow |
| Core clock, partition, hold at slow and fast | 0 ns or better | +0.026 ns worst, met at every corner in both modes | partition sign-off |
| Core clock 8.47 ns, top | 0 ns or better | +1.42 ns setup and -0.74 ns hold with the flow's extraction, the partitions timed by their early views; not yet judged by sign-off | `make top-final` (`build/rex_top/final.log`), b82d4de |
| Sustained line rate (the specification's goal) | 512 cycles a line or less | 512 (`bench_line_cycles`) | bench run workload, 8723bdc |
| Bench on the RTL | every run passes | 12 of 12 runs pass | `make ci-bench`, 8723bdc |
| Coverage | 90% of lines and branches | top 98.76% and 98.61%, partition 98.50% and 98.50% (one exclusion, with its reason in `signoff/*.toml`) | `signoff --only coverage`, 8723bdc |
| Mutants | 85% of 30 and 70% of 20 in control logic | partition 73% (22 of 30) over all modules, control logic passes; the top's run on this RTL is not made yet | partition sign-off, 8723bdc |
| Static IR drop, partition's share | 2.0% per rail | 0.23% on VDD and 0.18% on VSS, fed from the partition's TopMetal1 pins | partition sign-off |
| DRC and LVS, partition | no violation | LVS passes; DRC fails on the minimum-area rules only: 36,885 of M2.d, 5,561 of M3.d and 1,285 of M4.d | partition sign-off |
| Partition region utilization | near 56%, none above 60% | 54.9% to 60.5%: the band (60.5%) and the upper east column (60.1%) are above 60% | `flow/check_targets.tcl` on the routed partition |
| Plain channels between partitions | 30 um or less | 20.16 um | top floorplan, b82d4de |
| Tracking loop bound | 96 cycles | 73 cycles at 25 lags (63 and 83 at 15 and 35), from the latest tap | `make loop-bound`, 8723bdc |
| No unknown control output after reset (four-state) | none | none | `make four-state`, 8723bdc |
| Scan shift flush of all 20 chains | every chain | all 20 pass: 1,809 or 1,810 flops in each partition chain, 2,122 in each top chain on `clk`, 92 on `aclk` | `scripts/scan_flush.py` on the top's global-route netlist (its aclk delay nets renamed, see open items) and the routed partition's, b82d4de |
| Flat timing, current density, kit netlist comparison | as the specification | not run: each needs the top's routed netlist or its sign-off run | none |
| Pixel-to-record latency | 48 cycles | held on every record of every run by the bench | bench, 8723bdc |

`CORR_LAGS_X` is 5 (25 lags). The rule of the plan, the legal value nearest 18,000 partition cells, gives 3, but at 3 lags the loop loses lock at the first half-pixel crossing of a drift, so 5 was kept (run record First synthesis and the lag count).

### RTL freeze

The RTL is frozen at commit 8723bdc. Later RTL changes need a reason from a report, a review or a failing test. Coverage runs in CI from this commit on. One change has been made since: commit b5a8d44 limits the register port's crossing-order assertion to clears that a port reset started, because it fired on random power-up state in the partition's gate simulation. It changes no logic.

| Level | Standard-cell area at routing (fill aside) | Outline now | Outline at 56% |
|---|---|---|---|
| `rex_tap` | 825,904 um2, with 451,950 um2 of SRAMs | 1,229.76 x 1,606.50 um (57.2% of the core outside the SRAMs and their halos) | about 1,230 x 1,632 um at the same width |
| `rex_top` | 779,219 um2, beside four partitions and two mask SRAMs | 5,004.48 x 2,090.34 um (the strip's cells at about 40%) | about 5,004 x 1,935 um, a strip of about 303 um; the first floorplan's 290 um strip overflowed global route (run record Top global route and the strip's height), so the top's outline needs a routed trial at that size before it joins the limits |

Both figures are from the routed databases (`final: standard-cell area` in each level's `final.log`), which have no ECO yet. The outlines join the limits once both levels are routed with their ECOs.

### Open items

- The top reached GDS at the end of this pass (0 router violations, 3 nets with antenna violations left, hold -0.74 ns with the flow's extraction) and has had no whole `signoff run`, flat timing, current density or netlist comparison yet. Its clock tree must be built again first: the scan flush found that the cells and nets of the `aclk` root delay share names (`aclk_root_delay_N`), which a Verilog netlist can't hold, and `flow/clock.tcl` now names the nets apart.
- The partition's ECO stage fails to route its hold buffers (run record Partition detailed route and the ECO stage), so the hand-off is taken from the routed database without it.
- The partition's whole sign-off run is open. Its misses are listed in `signoff/pending`: minimum-area rules on Metal2 to Metal4 that the router does not hold, slew at L2's address pins and capacitance on a line-buffer length register, two clock buffers with 16 loads, -0.563 ns of setup on four endpoints from L2's read registers to the sweep registers, slow clock edges at three L1 read registers, three constant record bits, mutants at 73%, and gate simulation, which the register port's crossing-order assertion stopped on random power-up state. With the assertion limited (see RTL freeze) every run passes from the random starts and fails from the all-ones start, where one all-ones record beat leaves the top before the core reset has acted and the bench counts it.
- The partition's band and upper east column are 0.5 and 0.1 points above the 60% region limit.
- The top's tracking loop gate (`u_tracking.u_loop_gate`) drives 1,821 registers. Its deep subtree puts the gate about 2.5 ns ahead of the registers that drive its enable, which cost up to -2.9 ns before repair (run record Clock trees of both levels).
- The partition's views for the top were written from its clock tree database (mean register latency 2.82 ns at slow), while the routed partition's is 2.38 ns. The top's tree hangs the partitions by the earlier figure, so the top's ECO must take up the difference.
- Flat timing, current density and the sky130 against IHP netlist comparison were not run on this pass.
- The current-density script reads each cut layer's DCCURRENTDENSITY as mA per cut. The LEF standard reads it per um2 of cut, which would be 28 times tighter. The kit's layout rules were not read to settle it.
- `signoff/pending` holds every open item of the sign-off command; the command allows only one list, so there is no `tb/pending`.
- Make rebuilds by file dates, not content.

## Tools

| Tool | Use |
|---|---|
| `signoff` (1.6d, installed on the build machine) | the project's sign-off: bench, mutants, constraints, layout and deck checks; only its SIGNOFF PASS counts as signed off |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) | synthesis through ORFS, then the project's own Tcl stages |
| Yosys, Verilator, Icarus Verilog | synthesis, the bench, the scan flush and netlist comparison (Verilator) and the four-state check (Icarus) |
| KLayout | stream-out of the GDS (`flow/stream.py`) |
| OpenSTA (`sta`) | the project's flat timing across the levels |
| Python 3 | the reference model and the case generator |
| IHP SG13G2 and sky130 kits (`$PDK_ROOT`) | cells and SRAM macros |

## Test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage` on both levels and the mutants on the top, the partition's flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on both levels, and the floorplan and scan target check on the placed partition, including its run on a bad input that must fail.

## Build

| Target | Result |
|---|---|
| `make tap-synth` to `tap-place`, `tap-cts`, `tap-global-route`, `tap-route`, `tap-eco`, `tap-final`, `tap-gds`, `tap-views` | the partition's stages, each saving a database in `build/rex_tap/`; `tap-final` writes the netlist, DEF, SPEF and SDC, `tap-views` the LEF and a Liberty view for each corner |
| `make top-synth` to `top-place`, `top-cts`, `top-global-route`, `top-route`, `top-eco`, `top-final`, `top-gds` | the top's stages in `build/rex_top/`, laid out on the partition's early views (from its clock tree) |
| `make reference-synth` | the flat sky130hd reference netlist |
| `make signoff` | every level from the checkout to GDS, `signoff run` on both levels, then the project's own scripts below |
| `make scan-flush`, `four-state`, `flat-timing`, `current-density`, `loop-bound`, `compare-netlists`, `utilization` | the project's own checks, each with a `-bad` target (but `utilization`, whose bad input is `check-targets-bad`) that shows it failing on a bad input |
| `make check-targets` | the floorplan and scan targets on both placed levels |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` can be a link to a cache folder. Every result is rebuilt from the committed files. Make decides what to rebuild by file dates, so a stage whose inputs were copied or checked out again is rebuilt even if their content is the same.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/ihp/` and `rtl/sky130/` hold the SRAM and clock-gate wrappers of each kit |
| `tb/` | the top-level testbench, and the harnesses and cell models of the project's own check scripts |
| `model/` | the bit-accurate reference model and the case generator |
| `tests/cases/` | generated stimulus and expected records of the twelve bench runs, and the bad inputs of the check scripts |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings, the Tcl stages and the stream-out script |
| `scripts/` | the project's own check scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface specification and design review |
| `runs/` | the table of runs and a record of each run that decided something |
