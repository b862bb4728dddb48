# =============================================================================
# eco.tcl : routed timing repair on extracted parasitics
# =============================================================================

source flow/quezon_hdec/load.tcl
load_stage 5_2_detail_route clocked
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set reports $build_dir/reports
file mkdir $reports

# The kit has one set of extraction rules, read for both corners.
proc extract_corners { spef } {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc worst_slacks { } {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Master, place and orientation of every cell, to find what a repair touched
proc cell_places { } {
  set places {}
  foreach inst [[block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc unchanged { places inst } {
  set name [$inst getName]
  return [expr {[dict exists $places $name] &&
    [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]}]
}

define_process_corner -ext_model_index 0 X
extract_corners $build_dir/5_3_eco.before.spef
lassign [worst_slacks] setup hold
puts [format "Routed: setup %.1f ps, hold %.1f ps" $setup $hold]
report_tns -max
report_tns -min

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Only a failing database is touched. Unchanged cells are locked while new and
# resized ones are legalized, and every signal net on a changed cell loses its
# wires, so that the router takes it up again.
if { $setup < 0 || $hold < $eco_hold_floor } {
  set before [cell_places]

  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $repair_max_util
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization $repair_max_util

  set locked {}
  foreach inst [[block] getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [unchanged $before $inst] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst [[block] getInsts] {
    if { [unchanged $before $inst] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt

  detailed_route \
    -output_drc $reports/5_3_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1

  set markers 0
  if { [file exists $reports/5_3_drc.rpt] } {
    set file [open $reports/5_3_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  if { $markers } {
    error "$markers routing violations after the repair, see $reports/5_3_drc.rpt"
  }
  if { [check_antennas -report_file $reports/5_3_antenna.rpt] } {
    error "antenna violations, see $reports/5_3_antenna.rpt"
  }

  extract_corners $build_dir/5_3_eco.after.spef
  lassign [worst_slacks] setup hold
  puts [format "After the ECO: setup %.1f ps, hold %.1f ps" $setup $hold]
} else {
  puts "ECO: nothing to repair"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
global_connect
check_placement -verbose
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 10 -fields {slew cap input fanout} \
  -format full_clock_expanded > $reports/5_3_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input fanout} \
  -format full_clock_expanded > $reports/5_3_hold.rpt

save_stage 5_3_eco
