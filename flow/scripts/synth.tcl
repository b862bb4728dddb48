# =============================================================================
# synth.tcl : Yosys synthesis with inferred clock gates
# =============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# -----------------------------------------------------------------------------
# Generic synthesis, one module per unit
# -----------------------------------------------------------------------------
synth -top $::env(DESIGN_NAME) {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print
opt -purge

# Registers are named after the variables they drive, which keeps equivalence
# points matched by name. Yosys's rename is imported as renames, because Tcl
# has its own rename.
splitnets
renames -wire t:*DFF*

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------
# A flop whose synchronous reset overrides its enable keeps a free clock, so
# where the design asks for it the reset joins the enable first. The top's
# configuration, extent and port registers were clocked in idle that way.
if { [env_var_equals CLOCK_GATE_RESET_ENABLE 1] } {
  dfflegalize \
    -cell {$_DFF_?_} 01 -cell {$_DFFE_??_} 01 \
    -cell {$_SDFF_???_} 01 -cell {$_SDFFCE_????_} 01
  opt_merge
  opt_clean
}

# Flops that share an enable get one ICG. The test pin is tied low here and
# moved to test_mode by the scan swap stage, after the hierarchy is flattened.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat -top $::env(DESIGN_NAME) {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
