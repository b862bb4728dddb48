# =============================================================================
# global_route.tcl : global route, repair on its parasitics, antennas
# =============================================================================

set ::clock_tree_built 1
source flow/scripts/load.tcl
set_propagated_clock [all_clocks]
set report_base [file rootname $stage_out]

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 30 -congestion_report_file $report_base.congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Repair on global route parasitics
# -----------------------------------------------------------------------------
# Each repair moves cells, so the nets it touches are routed again at once.
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_base.congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
  -max_utilization $repair_max_util -verbose
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -max_utilization $repair_max_util -verbose
set_dont_use [get_lib_cells $hold_cells]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_base.congestion_timing.rpt
check_placement -verbose

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# The ASAP7 technology LEF states no antenna rules and the kit has no diode,
# so this check must find nothing. A violation would mean a changed LEF.
if {[check_antennas -report_file $report_base.antenna.rpt]} {
  stop_flow "antenna violations, see $report_base.antenna.rpt"
}

global_connect
check_constrained
check_supplies

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $report_base.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $report_base.hold.rpt

write_db $stage_out
