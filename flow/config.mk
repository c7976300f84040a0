# ==========================================================================
# config.mk : ORFS synthesis settings for mlseg
# ==========================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = mlseg
export DESIGN_NICKNAME = mlseg
export PLATFORM        = ihp-sg13g2

# --------------------------------------------------------------------------
# Sources and constraints
# --------------------------------------------------------------------------

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(PROJECT_ROOT)/design.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/mlseg_func.sdc

# The RTL is read through slang, which takes its SystemVerilog as written.
export SYNTH_HDL_FRONTEND = slang

# ABC reads the period from here rather than from the SDC, which sources
# other files.
export ABC_CLOCK_PERIOD_IN_PS = 8695

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_256x48_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------

# Synthesis maps against the slow corner, where the block is signed off.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# The area script maps for delay and gave the faster netlist on this kit.
export ABC_AREA           = 1
export SYNTH_HIERARCHICAL = 0
export NUM_CORES          = 8
