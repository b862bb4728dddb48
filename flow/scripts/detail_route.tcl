# =============================================================================
# detail_route.tcl : detailed route of the globally routed database
# =============================================================================

set ::clock_tree_built 1
source flow/scripts/load.tcl
set_propagated_clock [all_clocks]
set report_base [file rootname $stage_out]

if {![grt::have_routes]} {
  stop_flow "$stage_in has no global route"
}

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
detailed_route \
  -output_drc $report_base.drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter $route_end_iteration \
  -verbose 1

if {[check_antennas -report_file $report_base.antenna.rpt]} {
  stop_flow "antenna violations, see $report_base.antenna.rpt"
}

# The router's own checker must end clean. A marker left here comes back at
# sign-off's routing check.
set markers 0
if {[file exists $report_base.drc.rpt]} {
  set report [open $report_base.drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "detailed route: $markers violations"
if {$markers} {
  stop_flow "$markers routing violations, see $report_base.drc.rpt"
}

global_connect
report_design_area
write_db $stage_out
