# =============================================================================
# flow.sdc : lane constraints for synthesis and placement
# =============================================================================

create_clock -name core_clk -period 909 [get_ports core_clk]

# scan_en and test_mode stay free here, so shift paths through the scan muxes
# and the clock gates' test pins are timed and repaired with the rest.
source constraints/hdec_lane.common.sdc

# scan_en changes only between shift and capture, with the clocks at the 10 ns
# shift period, so its paths get eleven core cycles here and the same-edge hold
# check. At 909 ps its 3,900 loads would need a tree that no mode uses.
set_multicycle_path -setup 11 -from [get_ports scan_en]
set_multicycle_path -hold 10 -from [get_ports scan_en]
