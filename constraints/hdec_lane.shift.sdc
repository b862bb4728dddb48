# =============================================================================
# hdec_lane.shift.sdc : lane scan shift mode for sign-off
# =============================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]

# Shift mode: every scan flop takes SI, so only the chains are timed.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: every clock gate is open, so gated flops shift too.
set_case_analysis 1 [get_ports test_mode]

source constraints/hdec_lane.common.sdc
