# Top level synthesis, tap partitions as black boxes

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rex_top
export DESIGN_NICKNAME = rex_top

# RTL, with the IHP wrappers
export VERILOG_FILES = $(RTL_FILES)
export VERILOG_INCLUDE_DIRS = $(RTL_INCLUDE_DIRS)
export SDC_FILE = $(REPO_ROOT)/constraints/rex_top_func.sdc
export SYNTH_BLACKBOXES = rex_tap

# Kit views, mapped at the slow corner
KIT_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export ADDITIONAL_LEFS = $(KIT_VIEWS)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
# The partition's line buffer SRAM is named too, because its RTL is read before it becomes a black box.
export ADDITIONAL_LIBS = $(KIT_VIEWS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_VIEWS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export LIB_FILES = $(KIT_VIEWS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# Mapping
export ABC_CLOCK_PERIOD_IN_PS = 8470
export ABC_AREA = 1
