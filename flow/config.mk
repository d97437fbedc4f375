# DESIGN
export DESIGN_NAME = quillback_dfe
export PLATFORM = ihp-sg13g2

ifndef QB_ROOT
QB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
endif
QB_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
QB_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
QB_STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell

# The same source list as every other tool reads, package first.
export VERILOG_FILES ?= $(addprefix $(QB_ROOT)/,$(shell python3 -c \
  "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(QB_ROOT)/design.json))
export SDC_FILE ?= $(QB_ROOT)/constraints/func.sdc
export VERILOG_TOP_PARAMS = HB_TAPS 19
export SYNTH_HDL_FRONTEND = slang

# MACROS
export ADDITIONAL_LEFS = $(foreach m,$(QB_MACROS),$(QB_SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(QB_MACROS),$(QB_SRAM_DIR)/gds/$(m).gds)

# CORNERS
# The SRAMs are characterised at -55 C for the fast corner, the cells at -40 C; both are the kit's fast views.
export SLOW_LIB_FILES = $(QB_STDCELL_LIB)_slow_1p08V_125C.lib \
  $(foreach m,$(QB_MACROS),$(QB_SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(QB_STDCELL_LIB)_fast_1p32V_m40C.lib \
  $(foreach m,$(QB_MACROS),$(QB_SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(QB_STDCELL_LIB)_typ_1p20V_25C.lib \
  $(foreach m,$(QB_MACROS),$(QB_SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Map against the slow views, since that is the corner that sets the clock.
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# The area script maps for delay here and met the period where the speed script fell 1.25 ns short.
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1

# Register arrays keep their element names
export SYNTH_CANONICALIZE_TCL = $(QB_ROOT)/flow/scripts/synth_registers.tcl

# Scan twins are swapped in after the floorplan, so ABC must not pick them for plain registers.
export DONT_USE_CELLS += sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1
