# =============================================================================
# lane_abstract.tcl : hdec_lane LEF and Liberty of one corner for the top
# =============================================================================

source flow/quezon_hdec/load.tcl
set corner $::env(LANE_CORNER)
set corner_code [dict get {slow SS typical TT fast FF} $corner]

read_db $::env(LANE_DB)
foreach lib [corner_libs $corner_code] {
  read_liberty $lib
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

# -----------------------------------------------------------------------------
# Constraints without drivers
# -----------------------------------------------------------------------------
# write_timing_model counts an input's driving cell into every arc, which
# hides hold at the top, so the lane's flow constraints are read without
# set_driving_cell. Sourced project files are inlined so that none is missed.
proc inline_sdc { path } {
  set text ""
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*source\s+(\S+\.sdc)\s*$} $line -> inner] } {
      append text [inline_sdc $inner]
    } elseif { ![regexp {^\s*set_driving_cell\s} $line] } {
      append text "$line\n"
    }
  }
  close $file
  return $text
}

file mkdir $lane_view_dir
set sdc $lane_view_dir/hdec_lane.abstract.sdc
set file [open $sdc w]
puts -nonewline $file [inline_sdc $::env(LANE_SDC)]
close $file
set tree [has_clock_tree]
if { $tree } {
  set ::clock_tree_built 1
}
read_sdc $sdc
if { $tree } {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
source $platform_dir/setRC.tcl
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst isPlaced] } {
    set placed 1
    break
  }
}
if { $placed } {
  estimate_parasitics -placement
}

# The model carries the lane's own latency, not the source latency at the top.
# Without a tree in the lane, the estimate stands in as ideal latency, so
# that the top's tree and the model agree on where the lane registers are.
set_clock_latency -source 0 [all_clocks]
if { !$tree } {
  set_clock_latency [dict get $lane_latency_estimate $corner] [all_clocks]
}
write_timing_model -library_name hdec_lane_$corner $lane_view_dir/hdec_lane_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $lane_view_dir/hdec_lane.lef
}
puts "Lane $corner view from $::env(LANE_DB), placed cells: $placed"
