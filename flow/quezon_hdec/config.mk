# =============================================================================
# config.mk : quezon_hdec synthesis settings for OpenROAD-flow-scripts
# =============================================================================

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_DIR   := $(PROJECT_DIR)/flow/quezon_hdec

export PLATFORM        = asap7
export DESIGN_NAME     = quezon_hdec
export DESIGN_NICKNAME = quezon_hdec

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# The file list is design.json's, so the bench and the flow read the same RTL.
# The lane is hardened and kept as a black box here.
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
export VERILOG_FILES      = $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SDC_FILE           = $(LEVEL_DIR)/flow.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = hdec_lane
export SYNTH_CANONICALIZE_TCL = $(LEVEL_DIR)/canonicalize.tcl

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# LVT first, so that flops and clock buffers are LVT. DONT_USE_CELLS is given
# on make's command line, because the platform overwrites it.
export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT
# The lane's SRAM is listed too: its wrapper is among the sources, though only
# the lane instantiates it.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The stock adder map (FAx1, HAxp5) gives slow adders at this clock. Clock
# gates are inferred ahead of flop mapping, their test pins tied low until the
# scan swap moves them to test_mode.
export SYNTH_SCRIPT           = $(PROJECT_DIR)/flow/scripts/synth.tcl
export ADDER_MAP_FILE         :=
# FSM recoding renames state registers (the crossbar's round-robin pointer
# became new one-hot registers), so it is left out to keep registers matched
# to the RTL by name.
export SYNTH_ARGS             = -noabc -nofsm
export ABC_CLOCK_PERIOD_IN_PS = 909
export CLOCK_GATE_CELL        = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS   = 4
# Registers whose synchronous reset overrides their enable are gated too,
# the reset joining the enable: without it 1,461 of them were clocked in idle.
export CLOCK_GATE_RESET_ENABLE = 1
export SYNTH_MEMORY_MAX_BITS  = 16384
