# Flat sky130hd reference synthesis

export PLATFORM = sky130hd
export DESIGN_NAME = rex_top
export DESIGN_NICKNAME = rex_top

# RTL, with the sky130 wrappers
export VERILOG_FILES = $(RTL_FILES)
export VERILOG_INCLUDE_DIRS = $(RTL_INCLUDE_DIRS)
# Synthesis only takes the clock period; the reference netlist is not placed or timed here.
export SDC_FILE = $(REPO_ROOT)/constraints/rex_top_func.sdc

# SRAM views
# OpenRAM ships only a typical view of these macros, which is enough for a netlist whose timing is not a target.
SRAM_VIEWS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(SRAM_VIEWS)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $(SRAM_VIEWS)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# Mapping
export ABC_CLOCK_PERIOD_IN_PS = 8470
export ABC_AREA = 1
