# =============================================================================
# views.tcl : hand-off views of one corner from the final database
# =============================================================================

set level $::env(DESIGN_LEVEL)
set stage_in $::env(STAGE_IN)
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl
source flow/scripts/checks.tcl

# -----------------------------------------------------------------------------
# Database and the one corner's libraries
# -----------------------------------------------------------------------------
# One corner a session. With several loaded, every view takes the slow
# clock-to-output times, which hides hold at the level above.
read_db $stage_in
source $platform/liberty_suppressions.tcl
set process [dict get {slow SS typical TT fast FF} $corner]
set cell_libs {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt $vt_flavours {
  foreach {group release} $cell_libs {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release
  }
}
foreach lib [dict get $macro_libs slow] {
  read_liberty $lib
}

# -----------------------------------------------------------------------------
# Constraints without drivers
# -----------------------------------------------------------------------------
# write_timing_model counts an input's driving cell into every arc, so the
# views come from the flow constraints without set_driving_cell. Sourced
# project files are written inline.
proc inline_sdc {path} {
  set text ""
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*source\s+(constraints/\S+\.sdc)\s*$} $line -> inner]} {
      append text [inline_sdc $inner]
    } elseif {![regexp {^\s*set_driving_cell\s} $line]} {
      append text "$line\n"
    }
  }
  close $file
  return $text
}

file mkdir $view_dir
set sdc $view_dir/$design.sdc
set file [open $sdc w]
puts -nonewline $file [inline_sdc $sdc_file]
close $file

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
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# The model carries the lane's own clock latency, not a source latency.
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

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
puts "$design $corner views from $stage_in"
