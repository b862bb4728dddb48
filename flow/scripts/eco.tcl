# =============================================================================
# eco.tcl : timing repair on the routed database with extracted parasitics
# =============================================================================

set ::clock_tree_built 1
source flow/scripts/load.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report_base [file rootname $stage_out]

# Extracted parasitics, read once for each corner
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Cells and where they stand, to find what a repair touched
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

define_process_corner -ext_model_index 0 X
extract_corners $report_base.before.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "routed: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Only a failing database is touched. Unchanged cells stay locked while the
# new and resized ones are legalized, and every net on a cell that changed
# loses its wires, so that the router takes it up again.
if {$setup_slack < 0 || $hold_slack < $eco_hold_floor} {
  set before [cell_places $block]

  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
    -max_utilization $repair_max_util -verbose
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_utilization $repair_max_util -verbose
  set_dont_use [get_lib_cells $hold_cells]

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $report_base.congestion.rpt

  detailed_route \
    -output_drc $report_base.drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1

  set markers 0
  if {[file exists $report_base.drc.rpt]} {
    set report [open $report_base.drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
  if {$markers} {
    stop_flow "$markers routing violations after the repair, see $report_base.drc.rpt"
  }
  if {[check_antennas -report_file $report_base.antenna.rpt]} {
    stop_flow "antenna violations, see $report_base.antenna.rpt"
  }

  extract_corners $report_base.after.spef
} else {
  puts "eco: nothing to repair"
}

global_connect
check_placement -verbose
check_supplies

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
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
