export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = vendace
export PLATFORM = ihp-sg13g2

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell /usr/bin/python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/vendace_func.sdc

# macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# corners
# Synthesis maps against the slow corner, where sign-off times setup.
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# synthesis
# The area script maps for delay on this kit, where the default script gives slower logic. Its target is revision B's
# period less the setup uncertainty and the scan multiplexer that the flow adds later.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8000

# Memories are mapped to flip-flops before synthesis, so that every flip-flop keeps the name of its word in the RTL.
# Later, Yosys would merge the words of an unpacked array into wide words and name the flip-flops after those, which
# the comparison of the netlist with the RTL cannot pair.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_memories.tcl

# Every module keeps its boundary, so that each lane keeps its own copy of the registers that hold the same value in
# every lane. Flat synthesis merges them into one.
export SYNTH_HIERARCHICAL = 1
