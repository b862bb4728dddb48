# =============================================================================
# global_place.tcl : quezon_hdec timing-driven global placement
# =============================================================================

source flow/quezon_hdec/load.tcl
load_stage 2_3_scan_swap
set_dont_use $dont_use_cells

# -----------------------------------------------------------------------------
# Channels
# -----------------------------------------------------------------------------
# The AHB slave and the bridge stand at the south end of the channel between
# the lower lanes. Left free, the placer also filled the rest of the channel
# with core register logic (1,834 cells), so that every net between it and
# the band crossed the channel's mouth, where global route ran over on the
# vertical layers and cleared it by detours round the lanes (a clock leaf by
# 300 um, -1.42 ns of setup). A soft blockage keeps global placement out of
# the channel north of the AHB end; legalization and repair may still use it.
#
# The channel between the upper lanes holds nothing of the top's own, but
# left free it took 1,176 of the band's cells on the tenth build, among them
# the drivers of 85 of the 122 nets that feed all four lanes (act_*, cfg_*,
# tw_*, lane_epoch), 5 to 14 um above the band. The shortest tree from there
# runs along the upper lanes' pin row, the one row of GCells at their edge
# with almost no horizontal room (4 tracks), and global route's first pass
# put 19,682 of its 22,889 overflow in that row (84 nets in one GCell); its
# overflow iterations then took some nets round the lanes. The same soft
# blockage keeps that channel free.
set ahb_end 22.0
set upper_west [[block] findInst [lindex $lane_instances 0]]
set upper_east [[block] findInst [lindex $lane_instances 1]]
set lower_west [[block] findInst [lindex $lane_instances 2]]
set lower_east [[block] findInst [lindex $lane_instances 3]]
set lower_channel [odb::dbBlockage_create [block] \
  [[$lower_west getBBox] xMax] [expr {[[$lower_west getBBox] yMin] + [um $ahb_end]}] \
  [[$lower_east getBBox] xMin] [[$lower_west getBBox] yMax]]
$lower_channel setSoft
set upper_channel [odb::dbBlockage_create [block] \
  [[$upper_west getBBox] xMax] [[$upper_west getBBox] yMin] \
  [[$upper_east getBBox] xMin] [[$upper_west getBBox] yMax]]
$upper_channel setSoft

global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left $place_padding -pad_right $place_padding

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_global_place
