# =============================================================================
# views.tcl : quezon_hdec hand-off views of one corner
# =============================================================================

source flow/quezon_hdec/load.tcl
source flow/scripts/checks.tcl
source flow/scripts/inline_sdc.tcl
set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set process  [dict get {slow SS typical TT fast FF} $corner]

# -----------------------------------------------------------------------------
# Libraries and final database
# -----------------------------------------------------------------------------
# One corner a session. With several loaded, every view takes the slow
# clock-to-output times, which hides hold at the level above. The lane is
# timed by its own view of the same corner, as written from its final
# database.
read_cell_lefs
read_lef $platform_dir/lef/$list_master.lef
read_lef $lane_view_dir/$lane_master.lef
foreach lib [corner_libs $process] {
  read_liberty $lib
}
read_liberty $platform_dir/lib/NLDM/$list_master.lib
read_liberty $lane_view_dir/${lane_master}_$corner.lib
read_db $build_dir/6_final.odb
file mkdir $view_dir

# -----------------------------------------------------------------------------
# Abstract and netlist
# -----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches from the
# database in memory.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $view_dir/$design.v
}

# -----------------------------------------------------------------------------
# Functional constraints without drivers
# -----------------------------------------------------------------------------
# write_timing_model counts an input's driving cell into every arc, so the
# model comes from the sign-off functional mode without set_driving_cell.
set sdc $view_dir/${design}_$corner.views.sdc
write_inline_sdc constraints/$design.func.sdc $sdc 0
set ::clock_tree_built 1
tee -variable sdc_messages -quiet [list read_sdc $sdc]
check_sdc_messages $sdc_messages
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The kit has one set of extraction rules, so every corner's SPEF comes from
# the same model.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------
# The model carries the top's own clock latency, not a source latency.
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
puts "$design $corner views from $build_dir/6_final.odb"
