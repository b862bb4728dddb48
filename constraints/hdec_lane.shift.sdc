# =============================================================================
# hdec_lane.shift.sdc : lane scan shift mode for sign-off
# =============================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]

# Scan enable and test mode are left free and timed from their input delays
# at the shift clock, so that every SE pin and every clock gate's test pin is
# checked for the switch between shift and capture. The flow's eleven-cycle
# bound on scan enable rests on this mode.
source constraints/hdec_lane.common.sdc
