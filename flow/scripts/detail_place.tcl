# =============================================================================
# detail_place.tcl : legal placement with timing repair at the slow corner
# =============================================================================

source flow/scripts/load.tcl
set report_base [file rootname $stage_out]

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------
# Every port meets a buffer of its own, so that the level above sees one
# known load or drive at each pin.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design -verbose
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 1.0 $tie
}
detailed_placement

# -----------------------------------------------------------------------------
# Setup repair
# -----------------------------------------------------------------------------
# Hold waits for the clock tree, since every clock is ideal here.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
  -max_utilization $repair_max_util -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_constrained
check_macros
check_supplies

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $report_base.setup.rpt

write_db $stage_out
