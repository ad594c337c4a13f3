# ORFS design configuration, read for synthesis only

# Design
export DESIGN_NAME     = patch_classifier
export DESIGN_NICKNAME = patch_classifier
export PLATFORM        = asap7
export VERILOG_FILES   = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang
ifeq ($(REVISION),final)
export VERILOG_DEFINES = -D PATCH_CLASSIFIER_FINAL
endif

# Libraries: setup corner for mapping, LVT first so flops and clock buffers are LVT
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Synthesis
# The stock full-adder map and ABC's own pass inside synth give slow 8x8
# multipliers on ASAP7, so both are off and the flow's speed script maps.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Small tables and register arrays are inferred as memories and mapped to flops
export SYNTH_MEMORY_MAX_BITS   = 32768
