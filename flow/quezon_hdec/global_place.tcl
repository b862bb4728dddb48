# =============================================================================
# global_place.tcl : quezon_hdec timing-driven global placement
# =============================================================================

source flow/quezon_hdec/load.tcl
load_stage 2_3_scan_swap
set_dont_use $dont_use_cells

# -----------------------------------------------------------------------------
# Lower channel
# -----------------------------------------------------------------------------
# The AHB slave and the bridge stand at the south end of the channel between
# the lower lanes. Left free, the placer also filled the rest of the channel
# with core register logic (1,834 cells), so that every net between it and
# the band crossed the channel's mouth, where global route ran over on the
# vertical layers and cleared it by detours round the lanes (a clock leaf by
# 300 um, -1.42 ns of setup). A soft blockage keeps global placement out of
# the channel north of the AHB end; legalization and repair may still use it.
set ahb_end 22.0
set lower_west [[block] findInst [lindex $lane_instances 2]]
set lower_east [[block] findInst [lindex $lane_instances 3]]
set channel [odb::dbBlockage_create [block] \
  [[$lower_west getBBox] xMax] [expr {[[$lower_west getBBox] yMin] + [um $ahb_end]}] \
  [[$lower_east getBBox] xMin] [[$lower_west getBBox] yMax]]
$channel setSoft

global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left $place_padding -pad_right $place_padding

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_global_place
