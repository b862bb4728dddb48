# =============================================================================
# detail_route.tcl : detailed route of the globally routed top
# =============================================================================

source flow/quezon_hdec/load.tcl
load_stage 5_1_global_route clocked
set reports $build_dir/reports
file mkdir $reports

# The guides live in the database's global route, which read_db restores.
if { ![grt::have_routes] } {
  error "5_1_global_route has no global route"
}

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
detailed_route \
  -output_drc $reports/5_2_drc.rpt \
  -output_maze $reports/5_2_maze.log \
  -drc_report_iter_step 5 \
  -droute_end_iter $route_end_iteration \
  -verbose 1

if { [check_antennas -report_file $reports/5_2_antenna.rpt] } {
  error "antenna violations, see $reports/5_2_antenna.rpt"
}

global_connect
report_design_area
save_stage 5_2_detail_route

# Markers that the router leaves are taken up by the route fix stage, which
# fails on any that it cannot explain.
set markers 0
if { [file exists $reports/5_2_drc.rpt] } {
  set file [open $reports/5_2_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "Detailed route: $markers violations"
