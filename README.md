# Pearlfish-REX

Pearlfish-REX is the flowcell registration and cluster extractor of a line-scan sequencing instrument chip. It takes four 12-bit pixel streams from the taps of a TDI line camera, keeps the last six rows of each tap in SRAM, correlates every line against the cluster lattice mask, closes a tracking loop that returns per-tap offsets, and sends resampled 48-bit cluster records, two per beat, to the base caller. It is built on IHP SG13G2 at 118 MHz as four hardened tap partitions (`rex_tap`) under a shared top (`rex_top`), with 14 SRAMs. The same RTL is synthesized flat on sky130hd as the reference netlist.

![Placed top level: the four tap partitions along the south edge, the top logic and the two mask SRAMs in the north strip](doc/figures/rex_top_placed_small.png)

*The placed top, 5,004 x 1,920 um, coloured by placement density (RTL of commit f87329d, placed by `make top-place`). Larger pictures of both levels are in doc/figures/.*

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), and the design review's findings with their covers in [doc/design_review.rst](doc/design_review.rst).

## Status

This is the trial netlist: both levels are synthesized and placed at full size, and the testbench passes on the RTL. Nothing is signed off. Clock trees, routing, GDS and the whole sign-off run are not done yet.

Measured against the targets, slow corner (1.08 V, 125 C), 5% derates and 0.25 ns setup uncertainty. Placement figures use ideal clocks and placement parasitics, so they are estimates ahead of the clock tree and routing. Each run is recorded in [runs/runs.rst](runs/runs.rst).

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock 8.47 ns, partition | placed slack of -0.42 ns or better for this trial; 0 at sign-off | 0.00 ns worst, 0.00 ns total | partition placement, f87329d |
| Core clock 8.47 ns, top | as above | +0.27 ns worst, 0.00 ns total | top placement, f87329d |
| Sustained line rate (the specification's goal) | 512 cycles a line or less | 512 (`bench_line_cycles`) | bench run workload, f87329d |
| Bench on the RTL | every run passes | 11 of 11 runs pass | `make ci-bench`, f87329d |
| Constraints in `func` and `shift` (`signoff run --early`) | lock, sdc, constrained and exceptions pass | all pass on both placed levels | early runs on the placed partition and top, b183d88 |
| Mutants | 85% of 30 and 70% of 20 in control logic | 73% (22 of 30) and 70% (14 of 20) | mutants, bench and cases of 2708ce0 on RTL f87329d |
| Partition region utilization | near 56%, none above 60% | 46.1% to 56.7% | partition placement, b183d88 |
| Plain channels between partitions | 30 um or less | 20.16 um | top placement, f87329d |
| Tracking loop bound | 96 cycles | 60 cycles at 25 lags, counted from the RTL's pipeline | design count, f87329d |
| Pixel-to-record latency | 48 cycles | held on every record of every run by the bench | bench, f87329d |
| Partition size (estimate) | about 18,000 cells | 33,961 cells less synthesis buffers | partition synthesis, f87329d |
| Top size (estimate) | about 14,000 cells | about 32,700 cells less synthesis buffers | top synthesis, f87329d |
| Static IR drop, DRC, LVS, hold, routing | the specification's limits | not run yet | none |

`CORR_LAGS_X` is 5 (25 lags). The rule of the plan, the legal value nearest 18,000 partition cells, gives 3, but at 3 lags the loop loses lock at the first half-pixel crossing of a drift, so 5 was kept (run record First synthesis and the lag count).

Open items:

- The mutants over all modules are below the bar (73% against 85%); control logic meets its bar. The survivors are listed in `runs/mutants.csv` with their reasons in `signoff/pending`.
- The sizes are about twice the plan's estimates, so the outlines were derived again from measured area: 1,230 x 1,607 um for the partition and 5,004 x 1,920 um for the top. The synthesized top holds 41,309 cells against the size check's 42,000.
- Clock trees, global and detailed routing, antenna repair, fill, GDS, the partition hand-off views for every corner and the whole `signoff run` at both levels are not done. Nothing beyond `lock`, `design`, `bench`, `mutants` and the early checks has been run through the sign-off command.
- The project's own scripts for the scan flush of all 20 chains, the four-state check, flat timing, current density, the loop bound and the sky130 against IHP comparison are not written yet. The sky130 reference netlist is synthesized from the same RTL (157,307 cells by `make reference-synth` on RTL f87329d) but has not been simulated or compared yet.
- `signoff/pending` holds every open item of the sign-off command; the command allows only one list, so there is no `tb/pending`.

## Tools

| Tool | Use |
|---|---|
| `signoff` (1.6d, installed on the build machine) | the project's sign-off: bench, mutants, constraints, layout and deck checks; only its SIGNOFF PASS counts as signed off |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) | synthesis through ORFS, then the project's own Tcl stages |
| Yosys, Verilator, Icarus Verilog | synthesis and simulation |
| KLayout | layout pictures, later DRC |
| Python 3 | the reference model and the case generator |
| IHP SG13G2 and sky130 kits (`$PDK_ROOT`) | cells and SRAM macros |

## Test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench` on both levels and the mutants on the top, the partition's flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on both levels, and the floorplan and scan target check on the placed partition, including its run on a bad input that must fail.

## Build

| Target | Result |
|---|---|
| `make tap-synth`, `tap-floorplan`, `tap-pdn`, `tap-global-place`, `tap-place`, `tap-views` | the partition's stages, each saving a database in `build/rex_tap/` |
| `make top-synth`, `top-floorplan`, `top-pdn`, `top-place` | the top's stages in `build/rex_top/`, on the partition's views |
| `make reference-synth` | the flat sky130hd reference netlist |
| `make check-targets` | the floorplan and scan targets on both placed levels |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` can be a link to a cache folder. Every result is rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/ihp/` and `rtl/sky130/` hold the SRAM and clock-gate wrappers of each kit |
| `tb/` | the top-level testbench and its pending list |
| `model/` | the bit-accurate reference model and the case generator |
| `tests/cases/` | generated stimulus and expected records of the eleven bench runs |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the Tcl stages |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface specification and design review |
| `runs/` | the table of runs and a record of each run that decided something |
