# =============================================================================
# config.mk : hdec_lane synthesis in OpenROAD-flow-scripts
# =============================================================================

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LANE_DESIGN  := $(PROJECT_ROOT)/designs/hdec_lane.json

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
export PLATFORM                = asap7
export DESIGN_NAME             = hdec_lane
export DESIGN_NICKNAME         = hdec_lane
export VERILOG_FILES           = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LANE_DESIGN)))
export SDC_FILE                = $(PROJECT_ROOT)/flow/hdec_lane/flow.sdc
export SYNTH_HDL_FRONTEND      = slang

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# LVT first, so flops and clock buffers are LVT, with RVT and SLVT for repair.
# Synthesis maps at the slow corner, where the lane must close.
export ASAP7_USE_VT            = LVT RVT SLVT
export CORNER                  = WC
export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The stock full-adder map and Yosys's own ABC pass gave slow adders and
# compares on ASAP7, so adders go through ABC with the rest of the logic.
export SYNTH_SCRIPT            = $(PROJECT_ROOT)/flow/scripts/synth.tcl
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 909
export CLOCK_GATE_CELL         = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS    = 4
