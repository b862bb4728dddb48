# =============================================================================
# global_place.tcl : quezon_hdec timing-driven global placement
# =============================================================================

source flow/quezon_hdec/load.tcl
load_stage 2_3_scan_swap
set_dont_use $dont_use_cells

global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left $place_padding -pad_right $place_padding

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_global_place
