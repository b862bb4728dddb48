# =============================================================================
# detail_place.tcl : port buffers, repair and legal placement of the top
# =============================================================================

source flow/quezon_hdec/load.tcl
load_stage 3_2_scan_stitch
set_dont_use $dont_use_cells

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Ports are buffered only now, so that the stitch found the scan ports as the
# RTL left them.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
estimate_parasitics -placement
repair_design -max_utilization $repair_max_util
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_util
detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap input fanout} \
  -format full_clock_expanded > $reports/3_3_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_3_electrical.rpt
report_design_area
report_worst_slack -max
report_tns

# Unconstrained endpoints, unclocked registers and loops stop the flow.
check_setup -verbose > $reports/3_3_check_setup.rpt
if { [file size $reports/3_3_check_setup.rpt] > 0 } {
  error "check_setup is not clean, see $reports/3_3_check_setup.rpt"
}

write_def $build_dir/3_3_detail_place.def
save_stage 3_3_detail_place
