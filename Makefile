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

# ORFS synthesis: level, RTL files, include folder, work folder
orfs_synth = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(4))/orfs NUM_CORES=$(FLOW_THREADS) \
	REPO_ROOT=$(CURDIR) RTL_FILES="$(abspath $(2))" RTL_INCLUDE_DIRS="$(abspath $(3))"

.PHONY: tap-synth tap-floorplan tap-pdn tap-global-place tap-place tap-views
.PHONY: top-synth top-floorplan top-pdn top-place reference-synth
.PHONY: flow-ci check-targets check-targets-bad cell-counts pictures

# Tap partition
tap-synth: $(TAP)/synth.v
tap-floorplan: $(TAP)/2_floorplan.odb
tap-pdn: $(TAP)/3_pdn.odb
tap-global-place: $(TAP)/4_1_global_place.odb $(TAP)/4_1_modes.ok
tap-place: $(TAP)/4_place.odb
tap-views: $(TAP)/rex_tap.lef $(TAP)/rex_tap_slow.lib $(TAP)/rex_tap_fast.lib $(TAP)/rex_tap_typ.lib

$(TAP)/synth.v: $(IHP_RTL) rtl/rex_params.vh flow/rex_tap/config.mk
	@mkdir -p $(@D)
	$(call orfs_synth,rex_tap,$(IHP_RTL),rtl,$(TAP)) $(abspath $(TAP))/orfs/results/ihp-sg13g2/rex_tap/base/1_2_yosys.v
	cp $(TAP)/orfs/results/ihp-sg13g2/rex_tap/base/1_2_yosys.v $@
	cp $(TAP)/orfs/reports/ihp-sg13g2/rex_tap/base/synth_stat.txt $(TAP)/synth_stat.txt

TAP_COMMON = flow/kit.tcl flow/checks.tcl flow/rex_tap/settings.tcl constraints/rex_tap_common.sdc constraints/rex_tap_func.sdc

$(TAP)/2_floorplan.odb: $(TAP)/synth.v flow/rex_tap/floorplan.tcl $(TAP_COMMON)
	BUILD_DIR=$(TAP) $(OPENROAD) flow/rex_tap/floorplan.tcl 2>&1 | tee $(TAP)/2_floorplan.log

$(TAP)/3_pdn.odb: $(TAP)/2_floorplan.odb flow/rex_tap/pdn.tcl $(TAP_COMMON)
	BUILD_DIR=$(TAP) $(OPENROAD) flow/rex_tap/pdn.tcl 2>&1 | tee $(TAP)/3_pdn.log

$(TAP)/4_1_global_place.odb: $(TAP)/3_pdn.odb flow/rex_tap/global_place.tcl flow/scan_stitch.tcl flow/fence.tcl $(TAP_COMMON)
	BUILD_DIR=$(TAP) $(OPENROAD) flow/rex_tap/global_place.tcl 2>&1 | tee $(TAP)/4_1_global_place.log

# Check both modes' constraints on the placed partition
$(TAP)/4_1_modes.ok: $(TAP)/4_1_global_place.odb flow/check_modes.tcl $(TAP_COMMON) constraints/rex_tap_shift.sdc
	for mode in func shift; do \
		BUILD_DIR=$(TAP) LEVEL=rex_tap MODE=$$mode DATABASE=$< $(OPENROAD) flow/check_modes.tcl 2>&1 | tee $(TAP)/4_1_check_$$mode.log || exit 1; \
	done
	touch $@

$(TAP)/4_place.odb: $(TAP)/4_1_global_place.odb $(TAP)/4_1_modes.ok flow/rex_tap/place.tcl flow/fence.tcl $(TAP_COMMON)
	BUILD_DIR=$(TAP) $(OPENROAD) flow/rex_tap/place.tcl 2>&1 | tee $(TAP)/4_place.log

$(TAP)/rex_tap.lef: $(TAP)/4_place.odb flow/rex_tap/views.tcl
	BUILD_DIR=$(TAP) CORNER=slow $(OPENROAD) flow/rex_tap/views.tcl 2>&1 | tee $(TAP)/views_slow.log
	BUILD_DIR=$(TAP) CORNER=fast $(OPENROAD) flow/rex_tap/views.tcl 2>&1 | tee $(TAP)/views_fast.log
	BUILD_DIR=$(TAP) CORNER=typ $(OPENROAD) flow/rex_tap/views.tcl 2>&1 | tee $(TAP)/views_typ.log

$(TAP)/rex_tap_slow.lib $(TAP)/rex_tap_fast.lib $(TAP)/rex_tap_typ.lib: $(TAP)/rex_tap.lef

# Run in CI: the partition through global placement, held to the targets
flow-ci: $(TAP)/4_1_global_place.odb $(TAP)/4_1_modes.ok flow/check_targets.tcl
	LEVEL=rex_tap SETTINGS=flow/rex_tap/settings.tcl DATABASE=$< $(OPENROAD) flow/check_targets.tcl 2>&1 | tee $(TAP)/4_1_targets.log

# Top level
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb $(TOP)/4_modes.ok

$(TOP)/synth.v: $(IHP_RTL) rtl/rex_params.vh flow/rex_top/config.mk
	@mkdir -p $(@D)
	$(call orfs_synth,rex_top,$(IHP_RTL),rtl,$(TOP)) $(abspath $(TOP))/orfs/results/ihp-sg13g2/rex_top/base/1_2_yosys.v
	cp $(TOP)/orfs/results/ihp-sg13g2/rex_top/base/1_2_yosys.v $@
	cp $(TOP)/orfs/reports/ihp-sg13g2/rex_top/base/synth_stat.txt $(TOP)/synth_stat.txt

TOP_COMMON = flow/kit.tcl flow/checks.tcl flow/rex_top/settings.tcl constraints/rex_top_common.sdc constraints/rex_top_func.sdc \
	$(TAP)/rex_tap.lef $(TAP)/rex_tap_slow.lib $(TAP)/rex_tap_fast.lib

$(TOP)/2_floorplan.odb: $(TOP)/synth.v flow/rex_top/floorplan.tcl $(TOP_COMMON)
	BUILD_DIR=$(TOP) TAP_DIR=$(TAP) $(OPENROAD) flow/rex_top/floorplan.tcl 2>&1 | tee $(TOP)/2_floorplan.log

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb flow/rex_top/pdn.tcl $(TOP_COMMON)
	BUILD_DIR=$(TOP) TAP_DIR=$(TAP) $(OPENROAD) flow/rex_top/pdn.tcl 2>&1 | tee $(TOP)/3_pdn.log

$(TOP)/4_place.odb: $(TOP)/3_pdn.odb flow/rex_top/place.tcl flow/scan_stitch.tcl $(TOP_COMMON)
	BUILD_DIR=$(TOP) TAP_DIR=$(TAP) $(OPENROAD) flow/rex_top/place.tcl 2>&1 | tee $(TOP)/4_place.log

# Check both modes' constraints on the placed top
$(TOP)/4_modes.ok: $(TOP)/4_place.odb flow/check_modes.tcl $(TOP_COMMON) constraints/rex_top_shift.sdc
	for mode in func shift; do \
		BUILD_DIR=$(TOP) TAP_DIR=$(TAP) LEVEL=rex_top MODE=$$mode DATABASE=$< $(OPENROAD) flow/check_modes.tcl 2>&1 | tee $(TOP)/4_check_$$mode.log || exit 1; \
	done
	touch $@

# Flat sky130hd reference netlist
reference-synth: $(REFERENCE)/synth.v

$(REFERENCE)/synth.v: $(SKY130_RTL) rtl/rex_params.vh flow/reference/config.mk
	@mkdir -p $(@D)
	$(call orfs_synth,reference,$(SKY130_RTL),rtl,$(REFERENCE)) $(abspath $(REFERENCE))/orfs/results/sky130hd/rex_top/base/1_2_yosys.v
	cp $(REFERENCE)/orfs/results/sky130hd/rex_top/base/1_2_yosys.v $@
	cp $(REFERENCE)/orfs/reports/sky130hd/rex_top/base/synth_stat.txt $(REFERENCE)/synth_stat.txt

# Pictures of the placed levels, and a small one of the top
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

pictures: $(TAP)/placed.png $(TOP)/placed.png $(TOP)/placed_small.png

$(TAP)/placed.png: $(TAP)/4_place.odb flow/picture.tcl
	DATABASE=$< WIDTH=1200 OUTPUT=$@ $(PICTURE)

$(TOP)/placed.png: $(TOP)/4_place.odb flow/picture.tcl
	DATABASE=$< WIDTH=1200 OUTPUT=$@ $(PICTURE)

$(TOP)/placed_small.png: $(TOP)/4_place.odb flow/picture.tcl
	DATABASE=$< WIDTH=400 OUTPUT=$@ $(PICTURE)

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

# CI
CI = $(BUILD)/ci
SIGNOFF_THREADS ?= 8
.PHONY: ci ci-bench ci-mutants ci-early ci-targets cases

ci: ci-bench ci-mutants flow-ci ci-early ci-targets

ci-bench:
	signoff run signoff/rex_tap.toml --only lock,design,bench --out $(CI)/rex_tap-bench -j $(SIGNOFF_THREADS)
	signoff run signoff/rex_top.toml --only lock,design,bench --out $(CI)/rex_top-bench -j $(SIGNOFF_THREADS)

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
