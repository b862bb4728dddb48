# =============================================================================
# hdec_lane.func.sdc : lane functional mode for sign-off
# =============================================================================

create_clock -name core_clk -period 909 [get_ports core_clk]

# Functional mode: every scan flop takes D, not SI.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: clock gates follow their enables, not the test pin.
set_case_analysis 0 [get_ports test_mode]

source constraints/hdec_lane.common.sdc
