# =============================================================================
# skew_slow_lane.sdc : functional mode with lane 0 twice as slow
# =============================================================================

source constraints/quezon_hdec.func.sdc

# Every cell of lane 0, its clock tree included, at twice its late delay
set_timing_derate -late -cell_delay 2.0 [get_cells u_lane0/*]
