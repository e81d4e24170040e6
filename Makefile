# Pearlfish-REX build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
FLOW_THREADS ?= 8
export PDK_ROOT FLOW_HOME FLOW_THREADS

RTL_COMMON = $(sort $(wildcard rtl/*.v))
IHP_RTL = $(RTL_COMMON) $(sort $(wildcard rtl/ihp/*.v))
SKY130_RTL = $(RTL_COMMON) $(sort $(wildcard rtl/sky130/*.v))

TAP = $(BUILD)/rex_tap
TOP = $(BUILD)/rex_top
REFERENCE = $(BUILD)/reference

OPENROAD = openroad -no_init -exit -threads $(FLOW_THREADS)
KLAYOUT = klayout -b -r

# Kit views for streaming out
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LEFS = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
KIT_GDS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
TAP_SRAM_LEF = $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
TAP_SRAM_GDS = $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
TOP_SRAM_LEF = $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
TOP_SRAM_GDS = $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds

# ORFS synthesis: level, RTL files, include folder, work folder
orfs_synth = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(4))/orfs NUM_CORES=$(FLOW_THREADS) \
	REPO_ROOT=$(CURDIR) RTL_FILES="$(abspath $(2))" RTL_INCLUDE_DIRS="$(abspath $(3))"

# Run a shared stage script: level, build folder, partition views, stage
STAGE_COMMON = flow/stage.tcl flow/route_opens.tcl flow/kit.tcl flow/checks.tcl flow/fence.tcl
stage = LEVEL=$(1) BUILD_DIR=$(2) TAP_DIR=$(3) $(OPENROAD) flow/$(4).tcl 2>&1 | tee $(2)/$(4).log

# Run a stage's command only when its recipe or its inputs' content changed: command, other outputs
# A stamp beside each result holds its inputs' hashes, with upstream results taken by their own
# stamps. When it matches, the outputs' dates are refreshed so that make is satisfied. The old
# stamp is removed before the command runs, so a failed command leaves none.
STAMP = python3 scripts/stamp.py --build $(BUILD)
redo_if_changed = $(STAMP) check --recipe '$(subst ','\'',$(1))' $@ $(2) -- $^ \
	|| { ( $(1) ) && $(STAMP) write $@ $(2) || { $(STAMP) discard $@ $(2); exit 1; }; }

.PHONY: tap-synth tap-floorplan tap-pdn tap-global-place tap-ports tap-place tap-cts tap-global-route tap-route tap-eco tap-final tap-gds tap-views
.PHONY: top-synth top-floorplan top-pdn top-global-place top-ports top-place top-test-tree top-cts top-global-route top-route top-eco top-pixel-hold top-eco-3 top-final top-gds reference-synth
.PHONY: flow-ci check-targets check-targets-bad cell-counts pictures routed-pictures

# Tap partition
tap-synth: $(TAP)/synth.v
tap-floorplan: $(TAP)/2_floorplan.odb
tap-pdn: $(TAP)/3_pdn.odb
tap-global-place: $(TAP)/4_1_global_place.odb $(TAP)/4_1_modes.ok
tap-ports: $(TAP)/4_2_ports.odb
tap-place: $(TAP)/4_place.odb
tap-cts: $(TAP)/5_cts.odb
tap-global-route: $(TAP)/5_global_route.odb
tap-route: $(TAP)/6_route.odb
tap-eco: $(TAP)/6_1_eco.odb
tap-final: $(TAP)/final.odb
tap-gds: $(TAP)/final.gds
tap-views: $(TAP)/rex_tap.lef $(TAP)/rex_tap_slow.lib $(TAP)/rex_tap_fast.lib $(TAP)/rex_tap_typ.lib

$(TAP)/synth.v: $(IHP_RTL) rtl/rex_params.vh flow/rex_tap/config.mk
	@mkdir -p $(@D)
	$(call redo_if_changed,$(call orfs_synth,rex_tap,$(IHP_RTL),rtl,$(TAP)) $(abspath $(TAP))/orfs/results/ihp-sg13g2/rex_tap/base/1_2_yosys.v && \
		cp $(TAP)/orfs/results/ihp-sg13g2/rex_tap/base/1_2_yosys.v $@ && \
		cp $(TAP)/orfs/reports/ihp-sg13g2/rex_tap/base/synth_stat.txt $(TAP)/synth_stat.txt)

TAP_COMMON = flow/kit.tcl flow/checks.tcl flow/rex_tap/settings.tcl constraints/rex_tap_common.sdc constraints/rex_tap_func.sdc

$(TAP)/2_floorplan.odb: $(TAP)/synth.v flow/rex_tap/floorplan.tcl $(TAP_COMMON)
	$(call redo_if_changed,BUILD_DIR=$(TAP) $(OPENROAD) flow/rex_tap/floorplan.tcl 2>&1 | tee $(TAP)/2_floorplan.log)

$(TAP)/3_pdn.odb: $(TAP)/2_floorplan.odb flow/rex_tap/pdn.tcl $(TAP_COMMON)
	$(call redo_if_changed,BUILD_DIR=$(TAP) $(OPENROAD) flow/rex_tap/pdn.tcl 2>&1 | tee $(TAP)/3_pdn.log)

$(TAP)/4_1_global_place.odb: $(TAP)/3_pdn.odb flow/rex_tap/global_place.tcl flow/scan_stitch.tcl flow/fence.tcl $(TAP_COMMON)
	$(call redo_if_changed,BUILD_DIR=$(TAP) $(OPENROAD) flow/rex_tap/global_place.tcl 2>&1 | tee $(TAP)/4_1_global_place.log)

# Check both modes' constraints on the placed partition
$(TAP)/4_1_modes.ok: $(TAP)/4_1_global_place.odb flow/check_modes.tcl $(TAP_COMMON) constraints/rex_tap_shift.sdc
	$(call redo_if_changed,for mode in func shift; do \
		BUILD_DIR=$(TAP) LEVEL=rex_tap MODE=$$mode DATABASE=$< $(OPENROAD) flow/check_modes.tcl 2>&1 | tee $(TAP)/4_1_check_$$mode.log || exit 1; \
	done && touch $@)

# Buffer every port at its pin
$(TAP)/4_2_ports.odb: $(TAP)/4_1_global_place.odb $(TAP)/4_1_modes.ok flow/rex_tap/ports.tcl flow/ports.tcl flow/fence.tcl $(TAP_COMMON)
	$(call redo_if_changed,BUILD_DIR=$(TAP) $(OPENROAD) flow/rex_tap/ports.tcl 2>&1 | tee $(TAP)/4_2_ports.log)

$(TAP)/4_place.odb: $(TAP)/4_2_ports.odb flow/rex_tap/place.tcl flow/fence.tcl $(TAP_COMMON)
	$(call redo_if_changed,BUILD_DIR=$(TAP) $(OPENROAD) flow/rex_tap/place.tcl 2>&1 | tee $(TAP)/4_place.log)

$(TAP)/5_cts.odb: $(TAP)/4_place.odb flow/rex_tap/cts.tcl flow/clock.tcl flow/fence.tcl $(TAP_COMMON)
	$(call redo_if_changed,BUILD_DIR=$(TAP) $(OPENROAD) flow/rex_tap/cts.tcl 2>&1 | tee $(TAP)/5_cts.log)

$(TAP)/5_global_route.odb: $(TAP)/5_cts.odb flow/global_route.tcl $(STAGE_COMMON) $(TAP_COMMON)
	$(call redo_if_changed,$(call stage,rex_tap,$(TAP),,global_route))

$(TAP)/6_route.odb: $(TAP)/5_global_route.odb flow/route.tcl $(STAGE_COMMON) $(TAP_COMMON)
	$(call redo_if_changed,$(call stage,rex_tap,$(TAP),,route))

# Parasitics of a saved stage from the sign-off command's own extraction: level, stage
signoff_parasitics = signoff run signoff/$(1).toml --only parasitics -D stage=$(2) -D build=$(BUILD) --out $(BUILD)/$(1)/$(2)_parasitics \
	-j $(SIGNOFF_THREADS) 2>&1 | tee $(BUILD)/$(1)/$(2)_parasitics.log

# Repair the routed database's last misses on those parasitics
$(TAP)/6_route_parasitics/parasitics/slow_1p08V_125C.spef: $(TAP)/6_route.odb signoff/rex_tap.toml
	$(call redo_if_changed,$(call signoff_parasitics,rex_tap,6_route))

$(TAP)/6_1_eco.odb: $(TAP)/6_route.odb $(TAP)/6_route_parasitics/parasitics/slow_1p08V_125C.spef flow/eco.tcl flow/eco_procs.tcl flow/antenna_margin.tcl flow/repair.tcl $(STAGE_COMMON) $(TAP_COMMON)
	$(call redo_if_changed,SPEF_DIR=$(TAP)/6_route_parasitics/parasitics $(call stage,rex_tap,$(TAP),,eco))

# A second round on the first one's extracted wires, which the first round's new nets lacked
$(TAP)/6_1_eco_parasitics/parasitics/slow_1p08V_125C.spef: $(TAP)/6_1_eco.odb signoff/rex_tap.toml
	$(call redo_if_changed,$(call signoff_parasitics,rex_tap,6_1_eco))

$(TAP)/6_2_eco.odb: $(TAP)/6_1_eco.odb $(TAP)/6_1_eco_parasitics/parasitics/slow_1p08V_125C.spef flow/eco.tcl flow/eco_procs.tcl flow/antenna_margin.tcl flow/repair.tcl $(STAGE_COMMON) $(TAP_COMMON)
	$(call redo_if_changed,ECO_FROM=6_1_eco ECO_TO=6_2_eco SPEF_DIR=$(TAP)/6_1_eco_parasitics/parasitics LEVEL=rex_tap BUILD_DIR=$(TAP) \
		$(OPENROAD) flow/eco.tcl 2>&1 | tee $(TAP)/eco_2.log)

# Mend the clock trees' far sinks on the second round's extracted wires
$(TAP)/6_2_eco_parasitics/parasitics/slow_1p08V_125C.spef: $(TAP)/6_2_eco.odb signoff/rex_tap.toml
	$(call redo_if_changed,$(call signoff_parasitics,rex_tap,6_2_eco))

$(TAP)/6_3_clock.odb: $(TAP)/6_2_eco.odb $(TAP)/6_2_eco_parasitics/parasitics/slow_1p08V_125C.spef flow/clock_eco.tcl flow/eco_procs.tcl flow/antenna_margin.tcl flow/clock.tcl $(STAGE_COMMON) $(TAP_COMMON)
	$(call redo_if_changed,ECO_FROM=6_2_eco ECO_TO=6_3_clock SPEF_DIR=$(TAP)/6_2_eco_parasitics/parasitics $(call stage,rex_tap,$(TAP),,clock_eco))

# A third timing round on the clock ECO's extracted wires
# The clock ECO's route moved other nets: sign-off read 0.599 ns of slew against 0.595 at L2's
# B_ADDR[8] after it, where the second round had left none over.
$(TAP)/6_3_clock_parasitics/parasitics/slow_1p08V_125C.spef: $(TAP)/6_3_clock.odb signoff/rex_tap.toml
	$(call redo_if_changed,$(call signoff_parasitics,rex_tap,6_3_clock))

$(TAP)/6_4_eco.odb: $(TAP)/6_3_clock.odb $(TAP)/6_3_clock_parasitics/parasitics/slow_1p08V_125C.spef flow/eco.tcl flow/eco_procs.tcl flow/antenna_margin.tcl flow/repair.tcl $(STAGE_COMMON) $(TAP_COMMON)
	$(call redo_if_changed,ECO_FROM=6_3_clock ECO_TO=6_4_eco SPEF_DIR=$(TAP)/6_3_clock_parasitics/parasitics LEVEL=rex_tap BUILD_DIR=$(TAP) \
		$(OPENROAD) flow/eco.tcl 2>&1 | tee $(TAP)/eco_4.log)

# The hand-off comes from the third timing round, or from an earlier stage with TAP_FINAL_STAGE
TAP_FINAL_STAGE ?= 6_4_eco
$(TAP)/final.odb: $(TAP)/$(TAP_FINAL_STAGE).odb flow/final.tcl $(STAGE_COMMON) $(TAP_COMMON)
	$(call redo_if_changed,STAGE=$(TAP_FINAL_STAGE) $(call stage,rex_tap,$(TAP),,final),$(TAP)/final.def $(TAP)/final.v $(TAP)/final.spef)

$(TAP)/final.def $(TAP)/final.v $(TAP)/final.spef: $(TAP)/final.odb

# The final stage writes the DEF with the database; make did not remake the GDS through the
# DEF's recipe-less rule, so the GDS follows the database itself
$(TAP)/final.gds: $(TAP)/final.odb flow/stream.py
	$(call redo_if_changed,DESIGN=rex_tap DEF=$(TAP)/final.def OUTPUT=$@ LEFS="$(KIT_LEFS) $(TAP_SRAM_LEF)" STREAMS="$(KIT_GDS) $(TAP_SRAM_GDS)" \
		$(KLAYOUT) flow/stream.py 2>&1 | tee $(TAP)/final_gds.log)

# Write each corner's view in a session of its own
# With several corners loaded, the fast view would get the slow clock-to-output and hide hold
# misses at the top. The early views, from the built clock tree, let a trial top be laid out
# while the partition routes; the top's layout, sign-off and flat timing use the routed
# partition's views.
tap_views = for corner in slow fast typ; do \
		BUILD_DIR=$(TAP) STAGE=$(1) VIEWS_DIR=$(2) SPEF_DIR=$(3) CORNER=$$corner $(OPENROAD) flow/rex_tap/views.tcl 2>&1 | tee $(TAP)/views_$(1)_$$corner.log || exit 1; \
	done

$(TAP)/early/rex_tap.lef: $(TAP)/5_cts.odb flow/rex_tap/views.tcl
	$(call redo_if_changed,$(call tap_views,5_cts,$(TAP)/early),$(TAP)/early/rex_tap_slow.lib $(TAP)/early/rex_tap_fast.lib $(TAP)/early/rex_tap_typ.lib)

$(TAP)/final_parasitics/parasitics/slow_1p08V_125C.spef: $(TAP)/final.odb signoff/rex_tap.toml
	$(call redo_if_changed,$(call signoff_parasitics,rex_tap,final))

$(TAP)/rex_tap.lef: $(TAP)/final.odb $(TAP)/final_parasitics/parasitics/slow_1p08V_125C.spef flow/rex_tap/views.tcl
	$(call redo_if_changed,$(call tap_views,final,$(TAP),$(TAP)/final_parasitics/parasitics),$(TAP)/rex_tap_slow.lib $(TAP)/rex_tap_fast.lib $(TAP)/rex_tap_typ.lib)

$(TAP)/early/rex_tap_slow.lib $(TAP)/early/rex_tap_fast.lib $(TAP)/early/rex_tap_typ.lib: $(TAP)/early/rex_tap.lef
$(TAP)/rex_tap_slow.lib $(TAP)/rex_tap_fast.lib $(TAP)/rex_tap_typ.lib: $(TAP)/rex_tap.lef

# Run in CI: the partition through global placement, held to the targets
flow-ci: $(TAP)/4_1_global_place.odb $(TAP)/4_1_modes.ok flow/check_targets.tcl
	LEVEL=rex_tap SETTINGS=flow/rex_tap/settings.tcl DATABASE=$< $(OPENROAD) flow/check_targets.tcl 2>&1 | tee $(TAP)/4_1_targets.log

# Top level
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-global-place: $(TOP)/4_1_global_place.odb
top-ports: $(TOP)/4_2_ports.odb
top-place: $(TOP)/4_place.odb $(TOP)/4_modes.ok
top-test-tree: $(TOP)/4_3_test_tree.odb
top-cts: $(TOP)/5_cts.odb
top-global-route: $(TOP)/5_global_route.odb
top-route: $(TOP)/6_route.odb
top-eco: $(TOP)/6_1_eco.odb
top-pixel-hold: $(TOP)/6_4_pixel.odb
top-eco-3: $(TOP)/6_5_eco.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds

$(TOP)/synth.v: $(IHP_RTL) rtl/rex_params.vh flow/rex_top/config.mk
	@mkdir -p $(@D)
	$(call redo_if_changed,$(call orfs_synth,rex_top,$(IHP_RTL),rtl,$(TOP)) $(abspath $(TOP))/orfs/results/ihp-sg13g2/rex_top/base/1_2_yosys.v && \
		cp $(TOP)/orfs/results/ihp-sg13g2/rex_top/base/1_2_yosys.v $@ && \
		cp $(TOP)/orfs/reports/ihp-sg13g2/rex_top/base/synth_stat.txt $(TOP)/synth_stat.txt)

# The top is laid out on the routed partition's views
# Laid out on the early views (from the partition's clock tree), the top hung the partitions'
# clocks by a latency 0.17 ns longer than the routed partition's, which missed hold at their
# outputs, and sign-off's macros check found the abstract changed under the layout.
# TOP_VIEWS = $(TAP)/early lays the top out up to its ECO on the early views, while the
# partition routes; the ECO rounds and everything after them always read the routed partition's.
TAP_FINAL_VIEWS = $(TAP)/rex_tap.lef $(TAP)/rex_tap_slow.lib $(TAP)/rex_tap_fast.lib $(TAP)/rex_tap_typ.lib
TOP_VIEWS ?= $(TAP)
TOP_LAYOUT_VIEWS = $(TOP_VIEWS)/rex_tap.lef $(TOP_VIEWS)/rex_tap_slow.lib $(TOP_VIEWS)/rex_tap_fast.lib $(TOP_VIEWS)/rex_tap_typ.lib
TOP_SETUP = flow/kit.tcl flow/checks.tcl flow/rex_top/settings.tcl constraints/rex_top_common.sdc constraints/rex_top_func.sdc
TOP_LAYOUT = $(TOP_SETUP) $(TOP_LAYOUT_VIEWS)
TOP_COMMON = $(TOP_SETUP) $(TAP_FINAL_VIEWS)

$(TOP)/2_floorplan.odb: $(TOP)/synth.v flow/rex_top/floorplan.tcl $(TOP_LAYOUT)
	$(call redo_if_changed,BUILD_DIR=$(TOP) TAP_DIR=$(TOP_VIEWS) $(OPENROAD) flow/rex_top/floorplan.tcl 2>&1 | tee $(TOP)/2_floorplan.log)

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb flow/rex_top/pdn.tcl $(TOP_LAYOUT)
	$(call redo_if_changed,BUILD_DIR=$(TOP) TAP_DIR=$(TOP_VIEWS) $(OPENROAD) flow/rex_top/pdn.tcl 2>&1 | tee $(TOP)/3_pdn.log)

$(TOP)/4_1_global_place.odb: $(TOP)/3_pdn.odb flow/rex_top/global_place.tcl flow/scan_stitch.tcl $(TOP_LAYOUT)
	$(call redo_if_changed,BUILD_DIR=$(TOP) TAP_DIR=$(TOP_VIEWS) $(OPENROAD) flow/rex_top/global_place.tcl 2>&1 | tee $(TOP)/4_1_global_place.log)

# Buffer every port, and the mask SRAMs' outputs, at their pins
$(TOP)/4_2_ports.odb: $(TOP)/4_1_global_place.odb flow/rex_top/ports.tcl flow/ports.tcl $(TOP_LAYOUT)
	$(call redo_if_changed,BUILD_DIR=$(TOP) TAP_DIR=$(TOP_VIEWS) $(OPENROAD) flow/rex_top/ports.tcl 2>&1 | tee $(TOP)/4_2_ports.log)

$(TOP)/4_place.odb: $(TOP)/4_2_ports.odb flow/rex_top/place.tcl $(TOP_LAYOUT)
	$(call redo_if_changed,BUILD_DIR=$(TOP) TAP_DIR=$(TOP_VIEWS) $(OPENROAD) flow/rex_top/place.tcl 2>&1 | tee $(TOP)/4_place.log)

# Check both modes' constraints on the placed top
$(TOP)/4_modes.ok: $(TOP)/4_place.odb flow/check_modes.tcl $(TOP_LAYOUT) constraints/rex_top_shift.sdc
	$(call redo_if_changed,for mode in func shift; do \
		BUILD_DIR=$(TOP) TAP_DIR=$(TOP_VIEWS) LEVEL=rex_top MODE=$$mode DATABASE=$< $(OPENROAD) flow/check_modes.tcl 2>&1 | tee $(TOP)/4_check_$$mode.log || exit 1; \
	done && touch $@)

# Build the test controls' trees before the clock tree
$(TOP)/4_3_test_tree.odb: $(TOP)/4_place.odb $(TOP)/4_modes.ok flow/rex_top/test_tree.tcl flow/test_tree.tcl constraints/rex_top_shift.sdc $(TOP_LAYOUT)
	$(call redo_if_changed,BUILD_DIR=$(TOP) TAP_DIR=$(TOP_VIEWS) $(OPENROAD) flow/rex_top/test_tree.tcl 2>&1 | tee $(TOP)/4_3_test_tree.log)

$(TOP)/5_cts.odb: $(TOP)/4_3_test_tree.odb flow/rex_top/cts.tcl flow/rex_top/partition_diodes.tcl flow/antenna_margin.tcl flow/clock.tcl flow/test_tree.tcl flow/repair.tcl constraints/rex_top_shift.sdc $(TOP_LAYOUT)
	$(call redo_if_changed,BUILD_DIR=$(TOP) TAP_DIR=$(TOP_VIEWS) $(OPENROAD) flow/rex_top/cts.tcl 2>&1 | tee $(TOP)/5_cts.log)

$(TOP)/5_global_route.odb: $(TOP)/5_cts.odb flow/global_route.tcl $(STAGE_COMMON) $(TOP_LAYOUT)
	$(call redo_if_changed,$(call stage,rex_top,$(TOP),$(TOP_VIEWS),global_route))

$(TOP)/6_route.odb: $(TOP)/5_global_route.odb flow/route.tcl $(STAGE_COMMON) $(TOP_LAYOUT)
	$(call redo_if_changed,$(call stage,rex_top,$(TOP),$(TOP_VIEWS),route))

$(TOP)/6_route_parasitics/parasitics/slow_1p08V_125C.spef: $(TOP)/6_route.odb signoff/rex_top.toml
	$(call redo_if_changed,$(call signoff_parasitics,rex_top,6_route))

$(TOP)/6_1_eco.odb: $(TOP)/6_route.odb $(TOP)/6_route_parasitics/parasitics/slow_1p08V_125C.spef flow/eco.tcl flow/eco_procs.tcl flow/antenna_margin.tcl flow/repair.tcl $(STAGE_COMMON) $(TOP_COMMON)
	$(call redo_if_changed,SPEF_DIR=$(TOP)/6_route_parasitics/parasitics $(call stage,rex_top,$(TOP),$(TAP),eco))

$(TOP)/6_1_eco_parasitics/parasitics/slow_1p08V_125C.spef: $(TOP)/6_1_eco.odb signoff/rex_top.toml
	$(call redo_if_changed,$(call signoff_parasitics,rex_top,6_1_eco))

# Mend the clock trees' far sinks and balance the gated branches on the first round's extracted wires
$(TOP)/6_2_clock.odb: $(TOP)/6_1_eco.odb $(TOP)/6_1_eco_parasitics/parasitics/slow_1p08V_125C.spef flow/clock_eco.tcl flow/eco_procs.tcl flow/antenna_margin.tcl flow/clock.tcl $(STAGE_COMMON) $(TOP_COMMON)
	$(call redo_if_changed,ECO_FROM=6_1_eco ECO_TO=6_2_clock SPEF_DIR=$(TOP)/6_1_eco_parasitics/parasitics $(call stage,rex_top,$(TOP),$(TAP),clock_eco))

# A second timing round on the clock ECO's extracted wires
$(TOP)/6_2_clock_parasitics/parasitics/slow_1p08V_125C.spef: $(TOP)/6_2_clock.odb signoff/rex_top.toml
	$(call redo_if_changed,$(call signoff_parasitics,rex_top,6_2_clock))

$(TOP)/6_3_eco.odb: $(TOP)/6_2_clock.odb $(TOP)/6_2_clock_parasitics/parasitics/slow_1p08V_125C.spef flow/eco.tcl flow/eco_procs.tcl flow/antenna_margin.tcl flow/repair.tcl $(STAGE_COMMON) $(TOP_COMMON)
	$(call redo_if_changed,ECO_FROM=6_2_clock ECO_TO=6_3_eco SPEF_DIR=$(TOP)/6_2_clock_parasitics/parasitics LEVEL=rex_top BUILD_DIR=$(TOP) TAP_DIR=$(TAP) \
		$(OPENROAD) flow/eco.tcl 2>&1 | tee $(TOP)/eco_3.log)

# Hold the pixel inputs at the partitions' pins on the second round's extracted wires
# The partitions' views read their input hold kinder than flat timing, and the pixel nets are kept
# from repair (flow/rex_top/pixel_hold.tcl).
$(TOP)/6_3_eco_parasitics/parasitics/slow_1p08V_125C.spef: $(TOP)/6_3_eco.odb signoff/rex_top.toml
	$(call redo_if_changed,$(call signoff_parasitics,rex_top,6_3_eco))

$(TOP)/6_4_pixel.odb: $(TOP)/6_3_eco.odb $(TOP)/6_3_eco_parasitics/parasitics/slow_1p08V_125C.spef flow/rex_top/pixel_hold.tcl flow/rex_top/partition_diodes.tcl flow/eco_procs.tcl flow/antenna_margin.tcl $(STAGE_COMMON) $(TOP_COMMON)
	$(call redo_if_changed,CORNER=fast ECO_FROM=6_3_eco ECO_TO=6_4_pixel SPEF_DIR=$(TOP)/6_3_eco_parasitics/parasitics LEVEL=rex_top BUILD_DIR=$(TOP) TAP_DIR=$(TAP) \
		$(OPENROAD) flow/rex_top/pixel_hold.tcl 2>&1 | tee $(TOP)/pixel_hold.log)

# A third timing round on the pixel hold stage's extracted wires
# In the release run the second round's detailed route left a path of the tracking loop at
# -0.128 ns (to u_tracking.stat_saturated). The same round run again on the routed top's
# extraction sized one cell up and left setup at +0.117 ns and hold at +0.031 ns.
$(TOP)/6_4_pixel_parasitics/parasitics/slow_1p08V_125C.spef: $(TOP)/6_4_pixel.odb signoff/rex_top.toml
	$(call redo_if_changed,$(call signoff_parasitics,rex_top,6_4_pixel))

$(TOP)/6_5_eco.odb: $(TOP)/6_4_pixel.odb $(TOP)/6_4_pixel_parasitics/parasitics/slow_1p08V_125C.spef flow/eco.tcl flow/eco_procs.tcl flow/antenna_margin.tcl flow/repair.tcl $(STAGE_COMMON) $(TOP_COMMON)
	$(call redo_if_changed,ECO_FROM=6_4_pixel ECO_TO=6_5_eco SPEF_DIR=$(TOP)/6_4_pixel_parasitics/parasitics LEVEL=rex_top BUILD_DIR=$(TOP) TAP_DIR=$(TAP) \
		$(OPENROAD) flow/eco.tcl 2>&1 | tee $(TOP)/eco_5.log)

# Trial of the planned clock trunk on the top's floorplan, with estimated wires, for each spacing
# (flow/rex_top/trunk_trial.tcl); it saves no database
TRUNK_SPACINGS = 200 300 400 600 800
.PHONY: top-trunk-trial
top-trunk-trial: $(TOP)/3_pdn.odb flow/rex_top/trunk_trial.tcl flow/rex_top/trunk.tcl $(TOP_LAYOUT_VIEWS)
	@for spacing in $(TRUNK_SPACINGS); do \
		SPACING=$$spacing CORNER=slow BUILD_DIR=$(TOP) TAP_DIR=$(TOP_VIEWS) $(OPENROAD) flow/rex_top/trunk_trial.tcl > $(TOP)/trunk_trial_$$spacing.log 2>&1 || exit 1; \
		grep "trunk trial: spacing" $(TOP)/trunk_trial_$$spacing.log || { echo "top-trunk-trial: no summary in $(TOP)/trunk_trial_$$spacing.log"; exit 1; }; \
	done

# The same trunk laid and routed on the routed top beside its built tree, extracted by the
# sign-off command and timed at slow and fast (flow/rex_top/trunk_route_trial.tcl,
# flow/rex_top/trunk_time.tcl); TRUNK_SPACING in um, and TRUNK_LAYERS to hold the clock nets to a
# layer range. It saves trunk_trial_SPACING.odb, which no stage reads.
TRUNK_SPACING ?= 600
TRUNK_FROM ?= final
TRUNK_TRIAL = trunk_trial_$(TRUNK_SPACING)$(if $(TRUNK_LAYERS),_$(subst -,_,$(TRUNK_LAYERS)))
.PHONY: top-trunk-route-trial
top-trunk-route-trial: $(TOP)/$(TRUNK_FROM).odb $(BUILD)/signoff/rex_top/parasitics/slow_1p08V_125C.spef flow/rex_top/trunk_route_trial.tcl flow/rex_top/trunk_time.tcl flow/rex_top/trunk.tcl
	$(if $(TRUNK_LAYERS),CLOCK_LAYERS=$(TRUNK_LAYERS)) SPACING=$(TRUNK_SPACING) ECO_FROM=$(TRUNK_FROM) ECO_TO=$(TRUNK_TRIAL) SPEF_DIR=$(BUILD)/signoff/rex_top/parasitics \
		LEVEL=rex_top BUILD_DIR=$(TOP) TAP_DIR=$(TAP) $(OPENROAD) flow/rex_top/trunk_route_trial.tcl > $(TOP)/$(TRUNK_TRIAL).log 2>&1
	signoff run signoff/rex_top.toml --only parasitics -D stage=$(TRUNK_TRIAL) -D build=$(BUILD) --out $(TOP)/$(TRUNK_TRIAL)_parasitics -j $(SIGNOFF_THREADS) > $(TOP)/$(TRUNK_TRIAL)_parasitics.log 2>&1
	for corner in slow fast; do \
		SPACING=$(TRUNK_SPACING) CORNER=$$corner STAGE=$(TRUNK_TRIAL) SPEF_DIR=$(TOP)/$(TRUNK_TRIAL)_parasitics/parasitics BUILD_DIR=$(TOP) TAP_DIR=$(TAP) \
			$(OPENROAD) flow/rex_top/trunk_time.tcl > $(TOP)/$(TRUNK_TRIAL)_$$corner.log 2>&1 || exit 1; \
		grep "trunk trial: spacing" $(TOP)/$(TRUNK_TRIAL)_$$corner.log || { echo "top-trunk-route-trial: no summary at $$corner"; exit 1; }; \
	done

# The same trunk routed alone on the top's grid stage, with every standard cell and signal net
# taken out (flow/rex_top/trunk_alone_trial.tcl), extracted by the sign-off command and timed at
# slow and fast. The command's parasitics item then fails on the function constraints, which name
# the removed cells, after it has written the SPEF of each corner, so the recipe goes on when the
# slow corner's SPEF exists. TRUNK_LAYERS defaults to TopMetal1-TopMetal2.
TRUNK_ALONE = trunk_alone_$(TRUNK_SPACING)_$(subst -,_,$(or $(TRUNK_LAYERS),TopMetal1-TopMetal2))
.PHONY: top-trunk-alone-trial
top-trunk-alone-trial: $(TOP)/3_pdn.odb flow/rex_top/trunk_alone_trial.tcl flow/rex_top/trunk_time.tcl flow/rex_top/trunk.tcl $(TOP_LAYOUT_VIEWS)
	CLOCK_LAYERS=$(or $(TRUNK_LAYERS),TopMetal1-TopMetal2) SPACING=$(TRUNK_SPACING) CORNER=slow TRIAL=$(TRUNK_ALONE) BUILD_DIR=$(TOP) TAP_DIR=$(TOP_VIEWS) \
		$(OPENROAD) flow/rex_top/trunk_alone_trial.tcl > $(TOP)/$(TRUNK_ALONE).log 2>&1
	signoff run signoff/rex_top.toml --only parasitics -D stage=$(TRUNK_ALONE) -D build=$(BUILD) --out $(TOP)/$(TRUNK_ALONE)_parasitics \
		-j $(SIGNOFF_THREADS) > $(TOP)/$(TRUNK_ALONE)_parasitics.log 2>&1 || test -s $(TOP)/$(TRUNK_ALONE)_parasitics/parasitics/slow_1p08V_125C.spef
	for corner in slow fast; do \
		SPACING=$(TRUNK_SPACING) CORNER=$$corner STAGE=$(TRUNK_ALONE) SPEF_DIR=$(TOP)/$(TRUNK_ALONE)_parasitics/parasitics BUILD_DIR=$(TOP) TAP_DIR=$(TOP_VIEWS) \
			$(OPENROAD) flow/rex_top/trunk_time.tcl > $(TOP)/$(TRUNK_ALONE)_$$corner.log 2>&1 || exit 1; \
		grep "trunk trial: spacing" $(TOP)/$(TRUNK_ALONE)_$$corner.log || { echo "top-trunk-alone-trial: no summary at $$corner"; exit 1; }; \
	done

# The same trunk laid on the top's clock-tree stage, where the plan builds it, and routed globally
# with the whole design (flow/rex_top/trunk_grt_trial.tcl); it reports each trunk net's guide
# layers and the trunk's timing on global-route parasitics at slow. TRUNK_GUIDES, a layer range,
# routes the trunk alone on it first and keeps those guides; TRUNK_ROUTE=1 then routes the result
# in detail, has the sign-off command extract it and times the trunk at slow and fast, and
# TRUNK_SPLIT_ROOT=1 gives the trunk a root buffer for each side. The databases (trunk_grt_*)
# are read by no stage.
TRUNK_GRT = trunk_grt_$(TRUNK_SPACING)$(if $(TRUNK_GUIDES),_guides)$(if $(TRUNK_SPLIT_ROOT),_split)
trunk_grt = PHASE=$(1) LEVEL=rex_top CORNER=slow SPACING=$(TRUNK_SPACING) TRIAL=$(TRUNK_GRT) $(if $(TRUNK_GUIDES),TRUNK_GUIDES=$(TRUNK_GUIDES)) $(if $(TRUNK_SPLIT_ROOT),TRUNK_SPLIT_ROOT=1) \
	BUILD_DIR=$(TOP) TAP_DIR=$(TOP_VIEWS) $(OPENROAD) flow/rex_top/trunk_grt_trial.tcl > $(TOP)/$(TRUNK_GRT)_$(1).log 2>&1
.PHONY: top-trunk-grt-trial
top-trunk-grt-trial: $(TOP)/5_cts.odb flow/rex_top/trunk_grt_trial.tcl flow/rex_top/trunk_time.tcl flow/rex_top/trunk.tcl flow/route.tcl $(STAGE_COMMON) $(TOP_LAYOUT)
	$(call trunk_grt,trunk)
	$(call trunk_grt,design)
	grep "trunk trial: spacing" $(TOP)/$(TRUNK_GRT)_design.log
ifeq ($(TRUNK_ROUTE),1)
	$(call trunk_grt,route)
	signoff run signoff/rex_top.toml --only parasitics -D stage=$(TRUNK_GRT)_routed -D build=$(BUILD) --out $(TOP)/$(TRUNK_GRT)_parasitics \
		-j $(SIGNOFF_THREADS) > $(TOP)/$(TRUNK_GRT)_parasitics.log 2>&1
	for corner in slow fast; do \
		SPACING=$(TRUNK_SPACING) CORNER=$$corner STAGE=$(TRUNK_GRT)_routed SPEF_DIR=$(TOP)/$(TRUNK_GRT)_parasitics/parasitics BUILD_DIR=$(TOP) TAP_DIR=$(TOP_VIEWS) \
			$(OPENROAD) flow/rex_top/trunk_time.tcl > $(TOP)/$(TRUNK_GRT)_routed_$$corner.log 2>&1 || exit 1; \
		grep "trunk trial: spacing" $(TOP)/$(TRUNK_GRT)_routed_$$corner.log || { echo "top-trunk-grt-trial: no summary at $$corner"; exit 1; }; \
	done
endif

# The top's clock stage with the trunk built in (CLOCK_TRUNK=1: flow/rex_top/clock_trunk_build.tcl),
# from the top's test-tree stage into a folder of its own, TRUNK_BUILD: the trunks routed alone on
# the top metal (flow/rex_top/trunk_route.tcl), the design's global route keeping their guides, and
# with TRUNK_ROUTE=1 the detailed route. No stage of the default flow reads it.
TRUNK_BUILD ?= $(BUILD)/rex_top_trunk
trunk_stage = CLOCK_TRUNK=1 $(3) LEVEL=rex_top BUILD_DIR=$(TRUNK_BUILD) TAP_DIR=$(TOP_VIEWS) $(OPENROAD) $(1) > $(TRUNK_BUILD)/$(2).log 2>&1
.PHONY: top-clock-trunk-trial
top-clock-trunk-trial: $(TOP)/4_3_test_tree.odb flow/rex_top/cts.tcl flow/rex_top/partition_diodes.tcl flow/antenna_margin.tcl flow/rex_top/clock_trunk_build.tcl flow/rex_top/clock_trunk.tcl flow/rex_top/trunk.tcl \
		flow/rex_top/trunk_route.tcl flow/global_route.tcl flow/route.tcl $(STAGE_COMMON) $(TOP_LAYOUT)
	mkdir -p $(TRUNK_BUILD)
	cp $(TOP)/4_3_test_tree.odb $(TRUNK_BUILD)/
	$(call trunk_stage,flow/rex_top/cts.tcl,5_cts)
	$(call trunk_stage,flow/rex_top/trunk_route.tcl,5_0_trunk)
	$(call trunk_stage,flow/global_route.tcl,5_global_route,GRT_FROM=5_0_trunk)
	grep "clock trunk: registers\|clock trunk: mean" $(TRUNK_BUILD)/5_cts.log
	grep "worst slack\|^tns" $(TRUNK_BUILD)/5_global_route.log
ifeq ($(TRUNK_ROUTE),1)
	$(call trunk_stage,flow/route.tcl,6_route)
endif

# Show the pixel hold stage failing where its target can't be met (0.5 ns of hold slack)
.PHONY: pixel-hold-bad
pixel-hold-bad: $(TOP)/6_3_eco.odb $(TOP)/6_3_eco_parasitics/parasitics/slow_1p08V_125C.spef flow/rex_top/pixel_hold.tcl
	@if PIXEL_HOLD_TARGET=0.5 CORNER=fast ECO_FROM=6_3_eco ECO_TO=pixel_hold_bad SPEF_DIR=$(TOP)/6_3_eco_parasitics/parasitics LEVEL=rex_top \
		BUILD_DIR=$(TOP) TAP_DIR=$(TAP) $(OPENROAD) flow/rex_top/pixel_hold.tcl > $(TOP)/pixel_hold_bad.log 2>&1; then \
		echo "pixel-hold-bad: the stage passed a target of 0.5 ns"; exit 1; \
	elif grep -q "pixel hold FAIL: .* partition inputs under 0.5 ns" $(TOP)/pixel_hold_bad.log && [ ! -e $(TOP)/pixel_hold_bad.odb ]; then \
		grep "pixel hold FAIL" $(TOP)/pixel_hold_bad.log; \
		echo "pixel-hold-bad: the stage failed on a target of 0.5 ns, as it must"; \
	else \
		echo "pixel-hold-bad: the stage stopped without its FAIL line (see $(TOP)/pixel_hold_bad.log)"; exit 1; \
	fi

# The hand-off comes from the third timing round, or from another stage with TOP_FINAL_STAGE
TOP_FINAL_STAGE ?= 6_5_eco
$(TOP)/final.odb: $(TOP)/$(TOP_FINAL_STAGE).odb flow/final.tcl $(STAGE_COMMON) $(TOP_COMMON)
	$(call redo_if_changed,STAGE=$(TOP_FINAL_STAGE) $(call stage,rex_top,$(TOP),$(TAP),final),$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef)

$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb

$(TOP)/final.gds: $(TOP)/final.odb $(TAP)/final.gds flow/stream.py
	$(call redo_if_changed,DESIGN=rex_top DEF=$(TOP)/final.def OUTPUT=$@ LEFS="$(KIT_LEFS) $(TOP_SRAM_LEF) $(TAP)/rex_tap.lef" \
		STREAMS="$(KIT_GDS) $(TOP_SRAM_GDS) $(TAP_SRAM_GDS) $(TAP)/final.gds" \
		$(KLAYOUT) flow/stream.py 2>&1 | tee $(TOP)/final_gds.log)

# Flat sky130hd reference netlist
# Antenna margin trials: the ECO rounds' antenna loop alone on a level's last stage, then the final
# stage, the GDS and the strict antenna check, in a folder of its own (run record Strict antenna check)
TAP_ANTENNA_TRIAL = $(TAP)/antenna_margin_trial
.PHONY: tap-antenna-margin-trial
tap-antenna-margin-trial: $(TAP)/$(TAP_FINAL_STAGE).odb flow/antenna_margin_trial.tcl flow/antenna_margin.tcl flow/eco_procs.tcl flow/final.tcl flow/stream.py scripts/antenna_strict.py
	@mkdir -p $(TAP_ANTENNA_TRIAL)
	ln -sf $(abspath $(TAP)/$(TAP_FINAL_STAGE).odb) $(TAP_ANTENNA_TRIAL)/$(TAP_FINAL_STAGE).odb
	ECO_FROM=$(TAP_FINAL_STAGE) ECO_TO=6_5_antenna LEVEL=rex_tap BUILD_DIR=$(TAP_ANTENNA_TRIAL) \
		$(OPENROAD) flow/antenna_margin_trial.tcl 2>&1 | tee $(TAP_ANTENNA_TRIAL)/antenna_margin.log
	STAGE=6_5_antenna $(call stage,rex_tap,$(TAP_ANTENNA_TRIAL),,final)
	DESIGN=rex_tap DEF=$(TAP_ANTENNA_TRIAL)/final.def OUTPUT=$(TAP_ANTENNA_TRIAL)/final.gds LEFS="$(KIT_LEFS) $(TAP_SRAM_LEF)" \
		STREAMS="$(KIT_GDS) $(TAP_SRAM_GDS)" $(KLAYOUT) flow/stream.py 2>&1 | tee $(TAP_ANTENNA_TRIAL)/final_gds.log
	python3 scripts/antenna_strict.py --gds $(TAP_ANTENNA_TRIAL)/final.gds --top rex_tap --out $(TAP_ANTENNA_TRIAL)/strict 2>&1 | tee $(TAP_ANTENNA_TRIAL)/strict.log

ANTENNA_TRIAL = $(TOP)/antenna_margin_trial
.PHONY: top-antenna-margin-trial
top-antenna-margin-trial: $(TOP)/$(TOP_FINAL_STAGE).odb $(TAP)/final.gds flow/antenna_margin_trial.tcl flow/antenna_margin.tcl flow/eco_procs.tcl flow/final.tcl flow/stream.py scripts/antenna_strict.py
	@mkdir -p $(ANTENNA_TRIAL)
	ln -sf $(abspath $(TOP)/$(TOP_FINAL_STAGE).odb) $(ANTENNA_TRIAL)/$(TOP_FINAL_STAGE).odb
	ECO_FROM=$(TOP_FINAL_STAGE) ECO_TO=6_6_antenna LEVEL=rex_top BUILD_DIR=$(ANTENNA_TRIAL) TAP_DIR=$(TAP) \
		$(OPENROAD) flow/antenna_margin_trial.tcl 2>&1 | tee $(ANTENNA_TRIAL)/antenna_margin.log
	STAGE=6_6_antenna $(call stage,rex_top,$(ANTENNA_TRIAL),$(TAP),final)
	DESIGN=rex_top DEF=$(ANTENNA_TRIAL)/final.def OUTPUT=$(ANTENNA_TRIAL)/final.gds LEFS="$(KIT_LEFS) $(TOP_SRAM_LEF) $(TAP)/rex_tap.lef" \
		STREAMS="$(KIT_GDS) $(TOP_SRAM_GDS) $(TAP_SRAM_GDS) $(TAP)/final.gds" $(KLAYOUT) flow/stream.py 2>&1 | tee $(ANTENNA_TRIAL)/final_gds.log
	python3 scripts/antenna_strict.py --gds $(ANTENNA_TRIAL)/final.gds --top rex_top --out $(ANTENNA_TRIAL)/strict 2>&1 | tee $(ANTENNA_TRIAL)/strict.log

reference-synth: $(REFERENCE)/synth.v

$(REFERENCE)/synth.v: $(SKY130_RTL) rtl/rex_params.vh flow/reference/config.mk
	@mkdir -p $(@D)
	$(call redo_if_changed,$(call orfs_synth,reference,$(SKY130_RTL),rtl,$(REFERENCE)) $(abspath $(REFERENCE))/orfs/results/sky130hd/rex_top/base/1_2_yosys.v && \
		cp $(REFERENCE)/orfs/results/sky130hd/rex_top/base/1_2_yosys.v $@ && \
		cp $(REFERENCE)/orfs/reports/sky130hd/rex_top/base/synth_stat.txt $(REFERENCE)/synth_stat.txt)

# Pictures of the placed levels, and a small one of the top
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

pictures: $(TAP)/placed.png $(TOP)/placed.png $(TOP)/placed_small.png

$(TAP)/placed.png: $(TAP)/4_place.odb flow/picture.tcl
	DATABASE=$< WIDTH=1200 OUTPUT=$@ $(PICTURE)

$(TOP)/placed.png: $(TOP)/4_place.odb flow/picture.tcl
	DATABASE=$< WIDTH=1200 OUTPUT=$@ $(PICTURE)

$(TOP)/placed_small.png: $(TOP)/4_place.odb flow/picture.tcl
	DATABASE=$< WIDTH=400 OUTPUT=$@ $(PICTURE)

# Pictures of the routed levels with their wires
routed-pictures: $(TAP)/routed.png $(TAP)/routed_small.png $(TOP)/routed.png $(TOP)/routed_small.png

$(TAP)/routed.png: $(TAP)/final.odb flow/picture.tcl
	DATABASE=$< WIDTH=1000 ROUTED=1 OUTPUT=$@ $(PICTURE)

$(TAP)/routed_small.png: $(TAP)/final.odb flow/picture.tcl
	DATABASE=$< WIDTH=400 ROUTED=1 OUTPUT=$@ $(PICTURE)

$(TOP)/routed.png: $(TOP)/final.odb flow/picture.tcl
	DATABASE=$< WIDTH=1600 ROUTED=1 OUTPUT=$@ $(PICTURE)

$(TOP)/routed_small.png: $(TOP)/final.odb flow/picture.tcl
	DATABASE=$< WIDTH=400 ROUTED=1 OUTPUT=$@ $(PICTURE)

# Floorplan and scan targets on the placed levels
check-targets: $(TAP)/4_place.odb $(TOP)/4_place.odb flow/check_targets.tcl
	LEVEL=rex_tap SETTINGS=flow/rex_tap/settings.tcl DATABASE=$(TAP)/4_place.odb $(OPENROAD) flow/check_targets.tcl 2>&1 | tee $(TAP)/4_targets.log
	LEVEL=rex_top SETTINGS=flow/rex_top/settings.tcl DATABASE=$(TOP)/4_place.odb $(OPENROAD) flow/check_targets.tcl 2>&1 | tee $(TOP)/4_targets.log

# Show that the targets script fails on settings that break the targets
check-targets-bad: flow/check_targets.tcl tests/cases/rex_tap_bad_settings.tcl
	@if LEVEL=rex_tap SETTINGS=tests/cases/rex_tap_bad_settings.tcl $(OPENROAD) flow/check_targets.tcl; then \
		echo "check-targets-bad: the bad settings passed the targets script"; exit 1; \
	else \
		echo "check-targets-bad: the targets script failed on the bad settings, as it must"; \
	fi

# Partition cell counts for each legal lag count, from a copy of the RTL with the sizing parameter changed
LAGS = $(BUILD)/lags
cell-counts:
	for lags in 3 5 7; do \
		rm -rf $(LAGS)/$$lags/rtl && mkdir -p $(LAGS)/$$lags && cp -r rtl $(LAGS)/$$lags/rtl && \
		sed -i "s/define REX_CORR_LAGS_X .*/define REX_CORR_LAGS_X $$lags/" $(LAGS)/$$lags/rtl/rex_params.vh && \
		$(call orfs_synth,rex_tap,$(subst rtl/,$(LAGS)/$$lags/rtl/,$(IHP_RTL)),$(LAGS)/$$lags/rtl,$(LAGS)/$$lags) \
			$(abspath $(LAGS))/$$lags/orfs/results/ihp-sg13g2/rex_tap/base/1_2_yosys.v || exit 1; \
		echo "CORR_LAGS_X $$lags: $$(grep -m1 cells $(LAGS)/$$lags/orfs/reports/ihp-sg13g2/rex_tap/base/synth_stat.txt)"; \
	done

# Project's own sign-off scripts
SIGNOFF_TAP = $(BUILD)/signoff/rex_tap
SIGNOFF_TOP = $(BUILD)/signoff/rex_top
SCAN = $(BUILD)/scan_flush
FOUR_STATE = $(BUILD)/four_state
FLAT = $(BUILD)/flat_timing
FLAT_CORNERS = slow_1p08V_125C fast_1p32V_m40C
DENSITY = $(BUILD)/current_density
.PHONY: scan-flush scan-flush-bad four-state four-state-bad flat-timing flat-timing-bad current-density current-density-bad

# Shift an alternating pattern through all 20 chains of the routed netlists
scan-flush: $(TOP)/final.v $(TAP)/final.v
	@mkdir -p $(SCAN)
	python3 scripts/scan_flush.py $(TOP)/final.v $(TAP)/final.v --out $(SCAN)/design 2>&1 | tee $(SCAN)/design.log

# Show that the scan flush fails on two crossed chains and on a broken one
scan-flush-bad: $(TOP)/final.v $(TAP)/final.v tests/cases/scan_flush_crossed_chains.sed tests/cases/scan_flush_broken_chain.sed
	@mkdir -p $(SCAN)
	sed -f tests/cases/scan_flush_crossed_chains.sed $(TOP)/final.v > $(SCAN)/rex_top_crossed.v
	sed -f tests/cases/scan_flush_broken_chain.sed $(TAP)/final.v > $(SCAN)/rex_tap_broken.v
	@if cmp -s $(TOP)/final.v $(SCAN)/rex_top_crossed.v || cmp -s $(TAP)/final.v $(SCAN)/rex_tap_broken.v; then \
		echo "scan-flush-bad: an edit changed nothing in its netlist"; exit 1; \
	fi
	@if python3 scripts/scan_flush.py $(SCAN)/rex_top_crossed.v $(TAP)/final.v --out $(SCAN)/crossed 2>&1 | tee $(SCAN)/crossed.log; then \
		echo "scan-flush-bad: the crossed chains passed the scan flush"; exit 1; \
	fi
	@if python3 scripts/scan_flush.py $(TOP)/final.v $(SCAN)/rex_tap_broken.v --out $(SCAN)/broken 2>&1 | tee $(SCAN)/broken.log; then \
		echo "scan-flush-bad: the broken chain passed the scan flush"; exit 1; \
	fi
	@echo "scan-flush-bad: the scan flush failed on both bad netlists, as it must"

# Check that no control output is unknown after reset
four-state:
	@mkdir -p $(FOUR_STATE)
	python3 scripts/four_state.py --out $(FOUR_STATE)/design 2>&1 | tee $(FOUR_STATE)/design.log

# Show that the four-state check fails on a write response without reset
four-state-bad: tests/cases/four_state_unreset_bvalid/rex_top.v
	@mkdir -p $(FOUR_STATE)
	@if python3 scripts/four_state.py --out $(FOUR_STATE)/bad tests/cases/four_state_unreset_bvalid/rex_top.v 2>&1 | tee $(FOUR_STATE)/bad.log; then \
		echo "four-state-bad: the unreset write response passed the four-state check"; exit 1; \
	fi
	@echo "four-state-bad: the four-state check failed on the unreset write response, as it must"

# Flat timing: corner, mode, SDC, report folder
flat_timing = CORNER=$(1) MODE=$(2) SDC=$(3) REPORT_DIR=$(4) \
	TOP_NETLIST=$(SIGNOFF_TOP)/layout/final.v TOP_SPEF=$(SIGNOFF_TOP)/parasitics/$(1).spef \
	PARTITION_NETLIST=$(SIGNOFF_TAP)/layout/final.v PARTITION_SPEF=$(SIGNOFF_TAP)/parasitics/$(1).spef \
	sta -no_splash -threads 2 -exit scripts/flat_timing.tcl

# Time the top flat with the partitions' netlists and parasitics from the sign-off runs
flat-timing:
	@mkdir -p $(FLAT)
	failed=0; for corner in $(FLAT_CORNERS); do for mode in func shift; do \
		$(call flat_timing,$$corner,$$mode,constraints/rex_top_$$mode.sdc,$(FLAT)) 2>&1 | tee $(FLAT)/$${mode}_$$corner.log || failed=1; \
	done; done; exit $$failed

# Show flat timing failing on a tightened test clock
flat-timing-bad:
	@mkdir -p $(FLAT)
	@if $(call flat_timing,slow_1p08V_125C,shift,tests/cases/flat_timing_tight_clock.sdc,$(FLAT)/bad) > $(FLAT)/bad.log 2>&1; then \
		echo "flat-timing-bad: the tightened clock passed flat timing"; exit 1; \
	elif grep -q "FAIL: worst setup slack" $(FLAT)/bad.log; then \
		echo "flat-timing-bad: flat timing failed on the tightened clock, as it must"; \
	else \
		cat $(FLAT)/bad.log; echo "flat-timing-bad: flat timing failed for another reason"; exit 1; \
	fi

# Current density: database, report folder, power table
current_density = DATABASE=$(1) REPORT_DIR=$(2) $(if $(3),POWER_TABLE=$(3)) FLOW_THREADS=2 CORNER=typ \
	openroad -no_init -exit -threads 2 scripts/current_density.tcl

# Hold both grids to the kit's DC current limits, the partition first for its power
current-density:
	@mkdir -p $(DENSITY)
	$(call current_density,$(TAP)/final.odb,$(DENSITY)/rex_tap,$(SIGNOFF_TAP)/power/instances.tsv) 2>&1 | tee $(DENSITY)/rex_tap.log
	TAP_DIR=$(TAP) MACRO_POWER="rex_tap $$(cat $(DENSITY)/rex_tap/power_mw)" \
		$(call current_density,$(TOP)/final.odb,$(DENSITY)/rex_top,$(SIGNOFF_TOP)/power/instances.tsv) 2>&1 | tee $(DENSITY)/rex_top.log

# Show current density failing on tightened limits
current-density-bad:
	@mkdir -p $(DENSITY)
	@if LIMITS_LEF=tests/cases/current_density_tight_limits.lef $(call current_density,$(TAP)/final.odb,$(DENSITY)/bad,) > $(DENSITY)/bad.log 2>&1; then \
		echo "current-density-bad: the tightened limits passed"; exit 1; \
	elif grep -q "FAIL: V.. on .* against a limit" $(DENSITY)/bad.log; then \
		echo "current-density-bad: current density failed on the tightened limits, as it must"; \
	else \
		cat $(DENSITY)/bad.log; echo "current-density-bad: current density failed for another reason"; exit 1; \
	fi

.PHONY: utilization
UTILIZATION = $(BUILD)/utilization

# Utilization of each partition region, keep-outs and channel widths on the routed levels
utilization: $(TAP)/final.odb $(TOP)/final.odb flow/check_targets.tcl
	@mkdir -p $(UTILIZATION)
	failed=0; \
	LEVEL=rex_tap SETTINGS=flow/rex_tap/settings.tcl DATABASE=$(TAP)/final.odb $(OPENROAD) flow/check_targets.tcl 2>&1 | tee $(UTILIZATION)/rex_tap.log || failed=1; \
	LEVEL=rex_top SETTINGS=flow/rex_top/settings.tcl DATABASE=$(TOP)/final.odb $(OPENROAD) flow/check_targets.tcl 2>&1 | tee $(UTILIZATION)/rex_top.log || failed=1; \
	exit $$failed

.PHONY: loop-bound loop-bound-bad compare-netlists compare-netlists-bad

# Tracking loop bound at every legal lag count, on the case with the widest tap skew
loop-bound:
	python3 scripts/loop_bound.py --case skew --out $(BUILD)/loop_bound --jobs 2

# Show the loop-bound script failing on a bound below the measured count, and on a case whose loop never runs
loop-bound-bad:
	@if python3 scripts/loop_bound.py --case skew --lags 5 --bound 20 --out $(BUILD)/loop_bound; then \
		echo "loop-bound-bad: a bound below the measured count passed"; exit 1; fi
	@if python3 scripts/loop_bound.py --case stall --lags 5 --out $(BUILD)/loop_bound; then \
		echo "loop-bound-bad: a case with the loop disabled passed"; exit 1; fi
	@echo "loop-bound-bad: the script failed on both bad inputs, as it must"

# Sky130 reference netlist against the IHP routed netlists on the sustained workload
compare-netlists: $(REFERENCE)/synth.v $(TOP)/final.v $(TAP)/final.v
	python3 scripts/compare_netlists.py --reference $(REFERENCE)/synth.v --top $(TOP)/final.v \
		--partition $(TAP)/final.v --case workload --out $(BUILD)/compare --jobs 2

# Show the comparison failing on an IHP top netlist with one output bit inverted
compare-netlists-bad: $(REFERENCE)/synth.v $(TOP)/final.v $(TAP)/final.v
	@if python3 scripts/compare_netlists.py --reference $(REFERENCE)/synth.v --top $(TOP)/final.v \
		--partition $(TAP)/final.v --out $(BUILD)/compare --invert-output 'rec_data[7]'; then \
		echo "compare-netlists-bad: the inverted netlist passed"; exit 1; \
	else echo "compare-netlists-bad: the comparison failed on the inverted netlist, as it must"; fi

# Hold both levels' GDS to a stricter copy of the kit's KLayout antenna deck
# The partition's abstract gives the top no metal inside its edge, and the kit's deck passes a gate
# whose driver only a higher metal joins, so neither the top's check nor the deck sees those nets.
ANTENNA_STRICT = $(BUILD)/antenna_strict
.PHONY: antenna-strict

antenna-strict: $(TAP)/final.gds $(TOP)/final.gds scripts/antenna_strict.py
	@mkdir -p $(ANTENNA_STRICT)
	failed=0; \
	python3 scripts/antenna_strict.py --gds $(TAP)/final.gds --top rex_tap --out $(ANTENNA_STRICT) 2>&1 | tee $(ANTENNA_STRICT)/rex_tap.log || failed=1; \
	python3 scripts/antenna_strict.py --gds $(TOP)/final.gds --top rex_top --out $(ANTENNA_STRICT) 2>&1 | tee $(ANTENNA_STRICT)/rex_top.log || failed=1; \
	exit $$failed

# Show the strict antenna check failing on a small layout whose gates carry 100 um of Metal1
.PHONY: antenna-strict-bad
antenna-strict-bad: scripts/antenna_strict.py tests/cases/antenna_strict_bad.py
	@mkdir -p $(ANTENNA_STRICT)/bad
	OUTPUT=$(ANTENNA_STRICT)/bad/antenna_bad.gds klayout -b -r tests/cases/antenna_strict_bad.py
	@if python3 scripts/antenna_strict.py --gds $(ANTENNA_STRICT)/bad/antenna_bad.gds --top antenna_bad --out $(ANTENNA_STRICT)/bad --threads 1 \
		> $(ANTENNA_STRICT)/bad/antenna_bad.log 2>&1; then \
		echo "antenna-strict-bad: the check passed the bad layout"; exit 1; \
	elif grep -q "ANTENNA STRICT FAIL antenna_bad: 14 markers on 2 gates" $(ANTENNA_STRICT)/bad/antenna_bad.log; then \
		echo "antenna-strict-bad: the check failed on both gates of the bad layout, as it must"; \
	else \
		echo "antenna-strict-bad: the check stopped without its FAIL line (see $(ANTENNA_STRICT)/bad/antenna_bad.log)"; exit 1; \
	fi

# Sign-off: every level from the checkout to GDS, the sign-off command at each level, then the
# project's own scripts. Every step runs even when an earlier one fails, and the target fails at
# the end if any did. Each step is a target of its own that writes its exit status beside its log,
# so that make -j runs the partition's sign-off beside the top's layout, the scripts that read the
# RTL alone beside the partition's layout and those that read only the routed netlists beside the
# top's sign-off. SIGNOFF_JOBS sets each sign-off run's jobs; no stage reads it.
SIGNOFF_STEPS = scan-flush four-state flat-timing current-density loop-bound compare-netlists utilization
SIGNOFF_JOBS ?= $(SIGNOFF_THREADS)
SIGNOFF_STATUS = $(BUILD)/signoff_status
.PHONY: signoff signoff-levels signoff-rex_tap signoff-rex_top $(addprefix signoff-step-,$(SIGNOFF_STEPS))

signoff-levels: $(TAP)/final.gds $(TAP)/rex_tap.lef $(TOP)/final.gds $(REFERENCE)/synth.v

# Run a step and keep its exit status: name, command
signoff_step = mkdir -p $(SIGNOFF_STATUS); rm -f $(SIGNOFF_STATUS)/$(1); \
	$(2); echo $$? > $(SIGNOFF_STATUS)/$(1)

signoff-rex_tap: $(TAP)/final.gds $(TAP)/rex_tap.lef
	@$(call signoff_step,rex_tap,signoff run signoff/rex_tap.toml -D build=$(BUILD) --out $(SIGNOFF_TAP) \
		-j $(SIGNOFF_JOBS) 2>&1 | tee $(BUILD)/signoff_rex_tap.log)

signoff-rex_top: signoff-rex_tap signoff-levels
	@$(call signoff_step,rex_top,signoff run signoff/rex_top.toml -D build=$(BUILD) -D tap_report=$(SIGNOFF_TAP)/report.json \
		--out $(SIGNOFF_TOP) -j $(SIGNOFF_JOBS) 2>&1 | tee $(BUILD)/signoff_rex_top.log)

# The scripts run in a make of their own once every result that they read is current
signoff-step-four-state signoff-step-loop-bound:
signoff-step-scan-flush signoff-step-compare-netlists signoff-step-utilization: signoff-levels
signoff-step-flat-timing signoff-step-current-density: signoff-levels signoff-rex_top
$(addprefix signoff-step-,$(SIGNOFF_STEPS)):
	@$(call signoff_step,$(@:signoff-step-%=%),$(MAKE) --no-print-directory $(@:signoff-step-%=%))

signoff: signoff-rex_top $(addprefix signoff-step-,$(SIGNOFF_STEPS))
	@failed=""; \
	for step in rex_tap rex_top $(SIGNOFF_STEPS); do \
		test "$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null)" = 0 || failed="$$failed $$step"; \
	done; \
	grep -h '^SIGNOFF ' $(BUILD)/signoff_rex_tap.log $(BUILD)/signoff_rex_top.log | sed 's/^/signoff: /'; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step ended without error; only the SIGNOFF PASS lines above are signed off"

# CI
CI = $(BUILD)/ci
SIGNOFF_THREADS ?= 8
.PHONY: ci ci-bench ci-mutants ci-early ci-targets cases

ci: ci-bench ci-mutants flow-ci ci-early ci-targets

# Coverage runs from the RTL freeze on
ci-bench:
	signoff run signoff/rex_tap.toml --only lock,design,bench,coverage --out $(CI)/rex_tap-bench -j $(SIGNOFF_THREADS)
	signoff run signoff/rex_top.toml --only lock,design,bench,coverage --out $(CI)/rex_top-bench -j $(SIGNOFF_THREADS)

ci-mutants:
	signoff run signoff/rex_top.toml --only mutants --out $(CI)/rex_top-mutants -j $(SIGNOFF_THREADS)

# The partition is judged on its global placement, the top on its synthesized netlist
ci-early: flow-ci top-synth
	signoff run signoff/rex_tap.toml --early $(TAP)/4_1_global_place.odb --out $(CI)/rex_tap-early -j $(SIGNOFF_THREADS)
	signoff run signoff/rex_top.toml --early $(TOP)/synth.v --out $(CI)/rex_top-early -j $(SIGNOFF_THREADS)

# flow-ci holds the placed partition to the targets; this shows the script failing on bad settings
ci-targets: check-targets-bad

# Regenerate the bench cases from the reference model
cases:
	python3 model/cases.py

# Hand-off to chip integration: GDS, LEF, Liberty, netlists, SPEF and SDC of both levels
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF)_work
HANDOFF_TAP = $(HANDOFF)/rex_tap
HANDOFF_TOP = $(HANDOFF)/rex_top
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
corner_slow = slow_1p08V_125C
corner_typ = typ_1p20V_25C
corner_fast = fast_1p32V_m40C
TAP_PARASITICS = $(TAP)/final_parasitics/parasitics
TOP_PARASITICS = $(HANDOFF_WORK)/rex_top_parasitics/parasitics
.PHONY: handoff

# Delivered files of a level: level
# Each corner's timing view is a pair, the late view for max analysis and the early one for min.
handoff_files = $(1).gds $(1).lef $(1).v $(1)_power.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner)_max.lib $(1)_$(corner)_min.lib $(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)
HANDOFF_FILES = $(addprefix $(HANDOFF_TAP)/,$(call handoff_files,rex_tap)) $(addprefix $(HANDOFF_TOP)/,$(call handoff_files,rex_top)) \
	$(HANDOFF_TOP)/rex_top_func_sky130.sdc $(HANDOFF)/contents.txt

handoff: $(HANDOFF_FILES)
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"

$(HANDOFF)/contents.txt: flow/handoff/contents.txt
	@mkdir -p $(@D)
	cp $< $@

# Copy what the final stages and the sign-off extraction wrote
$(HANDOFF_TAP)/rex_tap.gds: $(TAP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/rex_top.gds: $(TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TAP)/rex_tap.v: $(TAP)/final.odb
	@mkdir -p $(@D)
	cp $(TAP)/final.v $@

$(HANDOFF_TAP)/rex_tap_power.v: $(TAP)/final.odb
	@mkdir -p $(@D)
	cp $(TAP)/final_power.v $@

$(HANDOFF_TOP)/rex_top.v: $(TOP)/final.odb
	@mkdir -p $(@D)
	cp $(TOP)/final.v $@

$(HANDOFF_TOP)/rex_top_power.v: $(TOP)/final.odb
	@mkdir -p $(@D)
	cp $(TOP)/final_power.v $@

$(HANDOFF_TAP)/rex_tap_%.spef: $(TAP_PARASITICS)/slow_1p08V_125C.spef
	@mkdir -p $(@D)
	cp $(TAP_PARASITICS)/$(corner_$*).spef $@

$(HANDOFF_TOP)/rex_top_%.spef: $(TOP_PARASITICS)/slow_1p08V_125C.spef
	@mkdir -p $(@D)
	cp $(TOP_PARASITICS)/$(corner_$*).spef $@

# Extract the top with the sign-off command, as the partition's final views are
$(TOP_PARASITICS)/slow_1p08V_125C.spef: $(TOP)/final.odb signoff/rex_top.toml
	@mkdir -p $(HANDOFF_WORK)
	signoff run signoff/rex_top.toml --only parasitics -D stage=final -D build=$(BUILD) --out $(HANDOFF_WORK)/rex_top_parasitics \
		-j $(SIGNOFF_THREADS) 2>&1 | tee $(HANDOFF_WORK)/rex_top_parasitics.log

# Write the partition's abstract again, so that it carries the antenna areas of this checkout
$(HANDOFF_TAP)/rex_tap.lef: $(TAP)/final.odb $(TAP_PARASITICS)/slow_1p08V_125C.spef flow/rex_tap/views.tcl flow/rex_tap/abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/rex_tap_views
	BUILD_DIR=$(TAP) STAGE=final VIEWS_DIR=$(HANDOFF_WORK)/rex_tap_views SPEF_DIR=$(TAP_PARASITICS) CORNER=slow \
		$(OPENROAD) flow/rex_tap/views.tcl 2>&1 | tee $(HANDOFF_WORK)/rex_tap_views_slow.log
	cp $(HANDOFF_WORK)/rex_tap_views/rex_tap.lef $@

# Write the timing views of a level at a corner, the late one and the early one, each in a
# session of its own: level, corner, level's inputs
# The views bound the netlist with its parasitics (flow/handoff/timing_views.tcl), so that
# neither reads kinder than the layout.
timing_views = for side in max min; do \
		LEVEL=$(1) CORNER=$(2) SIDE=$$side $(3) VIEWS_DIR=$(@D) WORK_DIR=$(HANDOFF_WORK)/$(1)_views \
			$(OPENROAD) flow/handoff/timing_views.tcl 2>&1 | tee $(HANDOFF_WORK)/$(1)_views_$(2)_$$side.log || exit 1; \
	done; \
	tclsh flow/handoff/liberty.tcl $(@D)/$(1)_$(2)_max.lib $(@D)/$(1)_$(2)_min.lib

$(HANDOFF_TAP)/rex_tap_%_max.lib $(HANDOFF_TAP)/rex_tap_%_min.lib: $(TAP)/final.odb $(TAP_PARASITICS)/slow_1p08V_125C.spef \
		flow/handoff/timing_views.tcl flow/handoff/liberty.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(call timing_views,rex_tap,$*,BUILD_DIR=$(TAP) SPEF_DIR=$(TAP_PARASITICS))

$(HANDOFF_TOP)/rex_top_%_max.lib $(HANDOFF_TOP)/rex_top_%_min.lib: $(TOP)/final.odb $(TOP_PARASITICS)/slow_1p08V_125C.spef \
		$(HANDOFF_TAP)/rex_tap_%_max.lib $(HANDOFF_TAP)/rex_tap_%_min.lib flow/handoff/timing_views.tcl flow/handoff/liberty.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(call timing_views,rex_top,$*,BUILD_DIR=$(TOP) TAP_VIEWS=$(HANDOFF_TAP) SPEF_DIR=$(TOP_PARASITICS))

# The top's abstract, with the antenna areas behind each pin
$(HANDOFF_TOP)/rex_top.lef: $(TOP)/final.odb $(HANDOFF_TAP)/rex_tap.lef flow/handoff/top_views.tcl flow/rex_tap/abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	BUILD_DIR=$(TOP) TAP_VIEWS=$(HANDOFF_TAP) VIEWS_DIR=$(@D) $(OPENROAD) flow/handoff/top_views.tcl 2>&1 | tee $(HANDOFF_WORK)/rex_top_views.log

# Constraints of each mode with the budgets resolved against the routed clock tree
$(HANDOFF_TAP)/rex_tap_%.sdc: $(TAP)/final.odb $(TAP_PARASITICS)/slow_1p08V_125C.spef constraints/rex_tap_%.sdc constraints/rex_tap_common.sdc flow/handoff/sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	LEVEL=rex_tap MODE=$* CORNER="$(HANDOFF_CORNERS)" BUILD_DIR=$(TAP) SPEF_DIR=$(TAP_PARASITICS) OUTPUT=$@ \
		$(OPENROAD) flow/handoff/sdc.tcl 2>&1 | tee $(HANDOFF_WORK)/rex_tap_$*_sdc.log

$(HANDOFF_TOP)/rex_top_%.sdc: $(TOP)/final.odb $(TOP_PARASITICS)/slow_1p08V_125C.spef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TAP)/rex_tap_$(corner)_max.lib) \
		constraints/rex_top_%.sdc constraints/rex_top_common.sdc flow/handoff/sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	LEVEL=rex_top MODE=$* CORNER="$(HANDOFF_CORNERS)" BUILD_DIR=$(TOP) TAP_VIEWS=$(HANDOFF_TAP) SPEF_DIR=$(TOP_PARASITICS) OUTPUT=$@ \
		$(OPENROAD) flow/handoff/sdc.tcl 2>&1 | tee $(HANDOFF_WORK)/rex_top_$*_sdc.log

# The sky130 reference netlist's constraints, before any clock tree
$(HANDOFF_TOP)/rex_top_func_sky130.sdc: $(REFERENCE)/synth.v constraints/rex_top_func.sdc constraints/rex_top_common.sdc flow/handoff/reference_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	NETLIST=$< OUTPUT=$@ sta -no_splash -threads 2 -exit flow/handoff/reference_sdc.tcl 2>&1 | tee $(HANDOFF_WORK)/reference_sdc.log

# Check the delivered views as integration reads them
# The GDS is judged by the sign-off runs' drc and lvs, which read the same final.gds of each level.
HANDOFF_CHECK = $(HANDOFF_WORK)/check
.PHONY: handoff-check handoff-views handoff-views-bad handoff-timing handoff-timing-bad

handoff-check: handoff-views handoff-timing

# Link each level's netlist on its abstract and the kit, and compare pins, Liberty views and
# constraints, then read the reference netlist's SDC on its own
reference_sdc_check = NETLIST=$(REFERENCE)/synth.v SDC=$(1) sta -no_splash -threads 2 -exit scripts/handoff_reference_sdc.tcl

handoff-views: $(HANDOFF_FILES) $(REFERENCE)/synth.v
	@mkdir -p $(HANDOFF_CHECK)
	failed=0; for level in rex_tap rex_top; do for mode in $(HANDOFF_MODES); do \
		LEVEL=$$level MODE=$$mode DELIVERY=$(HANDOFF) $(OPENROAD) scripts/handoff_views.tcl 2>&1 | tee $(HANDOFF_CHECK)/views_$${level}_$$mode.log || failed=1; \
	done; done; \
	$(call reference_sdc_check,$(HANDOFF_TOP)/rex_top_func_sky130.sdc) 2>&1 | tee $(HANDOFF_CHECK)/views_reference.log || failed=1; \
	exit $$failed

# Show the views check failing on a partition abstract with a renamed pin, and the reference
# netlist's SDC check on the IHP port driver
handoff-views-bad: $(HANDOFF_FILES) $(REFERENCE)/synth.v tests/cases/handoff_views_renamed_pin.sed tests/cases/handoff_reference_sdc_ihp_driver.sed
	@rm -rf $(HANDOFF_CHECK)/bad_delivery && mkdir -p $(HANDOFF_CHECK)/bad_delivery/rex_tap
	for file in $(HANDOFF_TAP)/*; do ln -s $$(realpath $$file) $(HANDOFF_CHECK)/bad_delivery/rex_tap/; done
	rm $(HANDOFF_CHECK)/bad_delivery/rex_tap/rex_tap.lef
	sed -f tests/cases/handoff_views_renamed_pin.sed $(HANDOFF_TAP)/rex_tap.lef > $(HANDOFF_CHECK)/bad_delivery/rex_tap/rex_tap.lef
	@if cmp -s $(HANDOFF_TAP)/rex_tap.lef $(HANDOFF_CHECK)/bad_delivery/rex_tap/rex_tap.lef; then \
		echo "handoff-views-bad: the edit changed nothing in the abstract"; exit 1; \
	fi
	@if LEVEL=rex_tap MODE=func DELIVERY=$(HANDOFF_CHECK)/bad_delivery $(OPENROAD) scripts/handoff_views.tcl > $(HANDOFF_CHECK)/views_bad.log 2>&1; then \
		echo "handoff-views-bad: the renamed pin passed the views check"; exit 1; \
	elif grep -q "FAIL: the linked netlist lacks 1 of the abstract's signal pins, the first clu_credit_in" $(HANDOFF_CHECK)/views_bad.log; then \
		echo "handoff-views-bad: the views check failed on the renamed pin, as it must"; \
	else \
		cat $(HANDOFF_CHECK)/views_bad.log; echo "handoff-views-bad: the views check failed for another reason"; exit 1; \
	fi
	sed -f tests/cases/handoff_reference_sdc_ihp_driver.sed $(HANDOFF_TOP)/rex_top_func_sky130.sdc > $(HANDOFF_CHECK)/bad_delivery/rex_top_func_sky130.sdc
	@if $(call reference_sdc_check,$(HANDOFF_CHECK)/bad_delivery/rex_top_func_sky130.sdc) > $(HANDOFF_CHECK)/views_reference_bad.log 2>&1; then \
		echo "handoff-views-bad: the IHP driver passed the reference SDC check"; exit 1; \
	elif grep -q "reference sdc check FAILED: .*'sg13g2_buf_4' not found" $(HANDOFF_CHECK)/views_reference_bad.log; then \
		echo "handoff-views-bad: the reference SDC check failed on the IHP driver, as it must"; \
	else \
		cat $(HANDOFF_CHECK)/views_reference_bad.log; echo "handoff-views-bad: the reference SDC check failed for another reason"; exit 1; \
	fi

# Time the top at each corner with the partitions as Liberty views, then as netlists with their
# parasitics, and compare the slacks across the partitions' edges; then time the top's own view
# against its netlist and parasitics, and compare the slacks at its ports
handoff_timing = CORNER=$(1) VIEWS=$(2) DELIVERY=$(HANDOFF) REPORT_DIR=$(3) sta -no_splash -threads 2 -exit scripts/handoff_timing.tcl
handoff_top_timing = CORNER=$(1) VIEWS=$(2) DELIVERY=$(HANDOFF) REPORT_DIR=$(3) sta -no_splash -threads 2 -exit scripts/handoff_top_timing.tcl

handoff-timing: $(HANDOFF_FILES)
	@mkdir -p $(HANDOFF_CHECK)/timing $(HANDOFF_CHECK)/timing_top
	failed=0; for corner in $(HANDOFF_CORNERS); do \
		for views in liberty netlist compare; do \
			$(call handoff_timing,$$corner,$$views,$(HANDOFF_CHECK)/timing) 2>&1 | tee $(HANDOFF_CHECK)/timing/$${views}_$$corner.log || failed=1; \
		done; \
		for views in liberty netlist; do \
			$(call handoff_top_timing,$$corner,$$views,$(HANDOFF_CHECK)/timing_top) 2>&1 | tee $(HANDOFF_CHECK)/timing_top/$${views}_$$corner.log || failed=1; \
		done; \
		$(call handoff_timing,$$corner,compare,$(HANDOFF_CHECK)/timing_top) 2>&1 | tee $(HANDOFF_CHECK)/timing_top/compare_$$corner.log || failed=1; \
	done; exit $$failed

# Show the timing comparison failing on the fast partition views, and on the fast top views, used
# at the slow corner
# A fast view reads its outputs far earlier than the slow netlist, so the bad views must fail at
# output setup.
handoff-timing-bad: $(HANDOFF_FILES)
	@test -f $(HANDOFF_CHECK)/timing/netlist_slow.txt || { echo "handoff-timing-bad: run make handoff-timing first"; exit 1; }
	@test -f $(HANDOFF_CHECK)/timing_top/netlist_slow.txt || { echo "handoff-timing-bad: run make handoff-timing first"; exit 1; }
	@rm -rf $(HANDOFF_CHECK)/timing_bad && mkdir -p $(HANDOFF_CHECK)/timing_bad
	cp $(HANDOFF_CHECK)/timing/netlist_slow.txt $(HANDOFF_CHECK)/timing_bad/
	PARTITION_VIEW=$(HANDOFF_TAP)/rex_tap_fast $(call handoff_timing,slow,liberty,$(HANDOFF_CHECK)/timing_bad) > $(HANDOFF_CHECK)/timing_bad/liberty.log 2>&1
	@if $(call handoff_timing,slow,compare,$(HANDOFF_CHECK)/timing_bad) > $(HANDOFF_CHECK)/timing_bad/compare.log 2>&1; then \
		echo "handoff-timing-bad: the fast view passed at the slow corner"; exit 1; \
	elif grep -q "FAIL: u_tap. output setup: the Liberty view reads" $(HANDOFF_CHECK)/timing_bad/compare.log; then \
		echo "handoff-timing-bad: the comparison failed at output setup on the fast view at the slow corner, as it must"; \
	else \
		cat $(HANDOFF_CHECK)/timing_bad/compare.log; echo "handoff-timing-bad: the comparison failed for another reason"; exit 1; \
	fi
	@rm -rf $(HANDOFF_CHECK)/timing_top_bad && mkdir -p $(HANDOFF_CHECK)/timing_top_bad
	cp $(HANDOFF_CHECK)/timing_top/netlist_slow.txt $(HANDOFF_CHECK)/timing_top_bad/
	TOP_VIEW=$(HANDOFF_TOP)/rex_top_fast $(call handoff_top_timing,slow,liberty,$(HANDOFF_CHECK)/timing_top_bad) > $(HANDOFF_CHECK)/timing_top_bad/liberty.log 2>&1
	@if $(call handoff_timing,slow,compare,$(HANDOFF_CHECK)/timing_top_bad) > $(HANDOFF_CHECK)/timing_top_bad/compare.log 2>&1; then \
		echo "handoff-timing-bad: the fast top view passed at the slow corner"; exit 1; \
	elif grep -q "FAIL: [a-z]* output setup: the Liberty view reads" $(HANDOFF_CHECK)/timing_top_bad/compare.log; then \
		echo "handoff-timing-bad: the comparison failed at output setup on the fast top view at the slow corner, as it must"; \
	else \
		cat $(HANDOFF_CHECK)/timing_top_bad/compare.log; echo "handoff-timing-bad: the top's comparison failed for another reason"; exit 1; \
	fi
