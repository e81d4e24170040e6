# Pearlfish-REX

Pearlfish-REX is the flowcell registration and cluster extractor of a line-scan sequencing instrument chip. It takes four 12-bit pixel streams from the taps of a TDI line camera, keeps the last six rows of each tap in SRAM, correlates every line against the cluster lattice mask, closes a tracking loop that returns per-tap offsets, and sends resampled 48-bit cluster records, two per beat, to the base caller. It is built on IHP SG13G2 at 118 MHz as four hardened tap partitions (`rex_tap`) under a shared top (`rex_top`), with 14 SRAMs. The same RTL is synthesized flat on sky130hd as the reference netlist.

![Routed tap partition: the three line-buffer SRAMs stacked on the west side, the logic in the east column and the main region, TopMetal1 supply straps across](doc/figures/rex_tap_routed_small.png)

*The routed tap partition, 1,230 x 1,607 um (RTL of commit 8723bdc, routed and repaired by `make tap-final` on the flow of commit 5cf2a05). A larger picture is doc/figures/rex_tap_routed.png, and the routed top is doc/figures/rex_top_routed.png.*

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), and the design review's findings with their covers in [doc/design_review.rst](doc/design_review.rst).

## Status

This is the second full pass from the frozen RTL. Both levels are routed to GDS and both have had a whole `signoff run`. Nothing is signed off: the partition fails on one antenna net, slew and port buffers, and the top, which is handed off from its routed database without an ECO, fails on timing, slew, antennas and its LVS setup. Every miss is listed in `signoff/pending`, the project's own scripts' too. The figures are from commit af9610a and the layout of commit 5cf2a05, unless a row says otherwise.

Measured at the slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns setup uncertainty, with the sign-off command's extraction (1.12 times the nominal capacitance at slow). Each run is in [runs/runs.rst](runs/runs.rst), with a record of each run that decided something.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | open: antenna (1 net), electrical (SRAM data-input slew, 2 capacitance items, 101 ports without a buffer), clock slew at 2 pins and mutants; placement, routing, DRC, LVS, IR drop, power, equivalence, rtl, crossings, bench, gatesim, coverage, slack and the constraint checks pass | whole `signoff run signoff/rex_tap.toml` on layout 5cf2a05; bench, gatesim and coverage again on af9610a |
| Sign-off, top | SIGNOFF PASS | open: slack, electrical, clocks, antenna (5 nets), routing (1 spacing marker), macros (early abstract) and LVS (the partition has no SPICE view and no sign-off yet); DRC was still running at this landing; bench, gatesim, coverage, equivalence, rtl, crossings, power, IR drop, grid and placement pass | whole `signoff run signoff/rex_top.toml`, af9610a, on the top's routed database of flow 5cf2a05 without its ECO |
| Core clock 8.47 ns, partition | 0 ns or better | setup +0.408 ns, hold +0.062 ns (fast), every mode and corner | partition sign-off |
| Core clock 8.47 ns, top | 0 ns or better | setup -0.490 ns on 137 of 14,073 endpoints, hold -0.234 ns on up to 41 | top sign-off, partitions by their final views |
| Sustained line rate (the specification's goal) | 512 cycles a line or less | 512 (`bench_line_cycles`) | bench run workload |
| Bench on the RTL | every run passes | 12 of 12 runs pass on both levels | `signoff --only bench`, af9610a |
| Gate simulation | every run from every start | 24 of 24 on each level, from three random starts and all ones | partition: `--only gatesim` on af9610a; top: whole run |
| Coverage | 90% of lines and branches | top 98.76% and 98.38%, partition 98.50% and 98.50% (one exclusion, with its reason in `signoff/*.toml`) | `signoff --only coverage`, af9610a |
| Mutants | 85% of 30 and 70% of 20 in control logic | partition 80% (24 of 30), top 77% (23 of 30); control logic passes on both. The survivors are argued to change no port in legal use or to need runs that no case has yet (see `signoff/pending`); by that argument this draw allows at most 25 and 24, so the bar is out of reach of tests alone on this draw | `signoff --only mutants`, af9610a |
| Static IR drop | 2.0% per rail (partition's share) | partition 0.23% on VDD; the top passes its 5% limit (its figure rests on the partitions' Liberty power, so it is an estimate) | sign-off runs |
| DRC and LVS | no violation | partition: both pass; top: LVS stops on the partition's missing SPICE view, DRC not finished at this landing (its decks had run for over 80 minutes), so its result is unknown | sign-off runs |
| Partition region utilization | near 56%, none above 60% | 54.8% to 60.7%: the band (60.7%) and the upper east column (60.2%) are above 60% | `make utilization` on the routed partition |
| Plain channels between partitions | 30 um or less | 20.16 um | `flow/check_targets.tcl` on the routed top |
| Tracking loop bound | 96 cycles | 73 cycles at 25 lags (63 and 83 at 15 and 35), from the latest tap | `make loop-bound` |
| No unknown control output after reset (four-state) | none | none | `make four-state` |
| Scan shift flush of all 20 chains | every chain | all 20 pass on the routed netlists: 1,809 or 1,810 flops in each partition chain, 2,122 in each top chain on `clk`, 92 on `aclk`; both bad netlists fail | `make scan-flush scan-flush-bad` |
| Flat timing | both modes, slow and fast | fails: setup -1.075 ns in func at slow (through u_tap0's inputs), +2.647 ns at fast, and over +20 ns in shift; hold -0.385 ns at slow and -0.215 ns at fast in both modes (through u_tap2's outputs). With the partitions as Liberty views, sign-off reads -0.490 and -0.234 ns at slow. A tightened test clock fails, as it must | `make flat-timing flat-timing-bad` on the sign-off runs' netlists and parasitics |
| Current density | the kit's DC limits (vias per cut, as the kit's process specification gives them) | met on both levels: worst 59% of the Metal1 limit and 25% of a via's on the partition, 69% and 18% on the top; the tightened limits fail | `make current-density current-density-bad` |
| Kit netlist comparison | bit-identical records, same latency | the sky130 reference and the routed IHP netlists give identical streams on the sustained workload, beat for beat and cycle for cycle (4,608 records, worst latency 24 cycles on both); a netlist with one output bit inverted fails, as it must | `make compare-netlists compare-netlists-bad` |
| Pixel-to-record latency | 48 cycles | held on every record of every run by the bench | bench |

`CORR_LAGS_X` is 5 (25 lags). The rule of the plan, the legal value nearest 18,000 partition cells, gives 3, but at 3 lags the loop loses lock at the first half-pixel crossing of a drift, so 5 was kept (run record First synthesis and the lag count).

### RTL freeze

The RTL is frozen at commit 8723bdc. Later RTL changes need a reason from a report, a review or a failing test. Coverage runs in CI from this commit on. One change has been made since: commit b5a8d44 limits the register port's crossing-order assertion to clears that a port reset started, because it fired on random power-up state in the partition's gate simulation. It changes no logic.

| Level | Standard-cell area at routing (fill aside) | Outline now | Outline at 56% |
|---|---|---|---|
| `rex_tap` | 826,860 um2 after the ECO, with 451,950 um2 of SRAMs | 1,229.76 x 1,606.50 um (57.3% of the core outside the SRAMs and their halos) | about 1,230 x 1,633 um at the same width |
| `rex_top` | 777,363 um2 without its ECO, beside four partitions and two mask SRAMs | 5,004.48 x 2,090.34 um (the strip's cells at about 40%) | about 5,004 x 1,934 um, a strip of about 302 um; the first floorplan's 290 um strip overflowed global route (run record Top global route and the strip's height), so the top's outline needs a routed trial at that size before it joins the limits |

The areas are `final: standard-cell area` in each level's `final.log`.

### Open items

- The top's ECO stage (on the sign-off parasitics, with the partitions' final views) worked on 320 setup and 146 hold endpoints and 142 capacitance misses and added 215 cells, but its detailed route had not converged after 50 passes (11 to 31 violations left) when this pass ended, so the top is handed off from its routed database (the Makefile's default, `TOP_FINAL_STAGE=6_route`; `make TOP_FINAL_STAGE=6_1_eco top-final` takes the ECO). Its timing misses are those of the routed database (run record ECO stage on the sign-off parasitics).
- The top's tree hangs the partitions by the early views' mean latency (2.59 ns at slow, from the partition's clock tree), while the routed partition's is 2.42 ns. The hold misses at the partitions' outputs come from that difference.
- The top was laid out on the partition's early abstract, whose obstructions differ from the final one that sign-off reads (`macros`).
- The top's LVS needs a SPICE view of the partition, or the partition signed off first. Neither exists yet.
- The partition's ECO of commit 5cf2a05 ran one antenna round and left one net over the ratio; the stage now runs up to three rounds, and that version has not yet been run on the partition. Its hold buffers lengthened the SRAM data-input nets, whose slew then reached 1.78 ns at slow, because the repair cannot see the wires of new nets.
- 101 partition ports and 163 top ports meet logic without a buffer (`electrical`). No stage buffers the ports yet.
- Flat timing first failed on OpenSTA's warning 1062 on `aclk`, which the flow's own checks accept, in `read_sdc` and in `check_setup`. The script now lets that one warning through. It also prints about 1,700 warnings 101 ("object 'NULL' not found") while it sorts the unannotated drivers. From reading the script, the likely source is a driver pin with no net, for which `get_nets -of_objects` gives NULL and the next query rejects it; such a driver is then left out of the count, as it should be. This was not confirmed by a run. The flat setup and hold misses are worse than the top's sign-off with Liberty views by 0.59 and 0.15 ns. Why the views read better was not diagnosed.
- The current-density script failed on its first run on the routed partition: an antenna diode had a power of -9.6e-12 W in the sign-off power table, which it refused. It now counts negative powers above -1 nW as none. The top's figure rests on the partitions' Liberty power.
- The partition's band and upper east column are 0.7 and 0.2 points above the 60% region limit.
- The top's tracking loop gate (`u_tracking.u_loop_gate`) drives 1,821 registers (run record Clock trees of both levels).
- The sign-off command does not check the partitions' inputs for antenna ratio at the top, since the abstract has no antenna values, and no stricter deck was run.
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
