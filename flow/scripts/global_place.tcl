# =============================================================================
# global_place.tcl : timing- and routability-driven global placement
# =============================================================================

source flow/scripts/load.tcl

global_placement -timing_driven -routability_driven -density $place_density

# The buffers of the last timing-driven round stay where they were made, some
# of them over an SRAM. Legal places keep them off the SRAMs and give the scan
# stitch real locations.
detailed_placement

# Timing-driven placement buffers long and heavy nets, and the new buffers
# need their supplies.
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

check_macros
check_supplies 0
write_db $stage_out
