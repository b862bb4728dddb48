# =============================================================================
# finish.tcl : fill, supply connections and the final database
# =============================================================================

source flow/quezon_hdec/load.tcl
load_stage 5_5_setup_fix clocked

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Plain fill only, since decap cells placed after routing can break spacing to
# the wires above them.
filler_placement $fill_cells
check_placement -verbose

# Every row must be taken end to end by cells, taps and fill.
set used {}
foreach inst [[block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  dict incr used [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set rows {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  dict incr rows [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set gaps 0
dict for {y length} $rows {
  if { ![dict exists $used $y] || [dict get $used $y] < $length } {
    incr gaps
  }
}
if { $gaps } {
  error "$gaps rows are not filled"
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
global_connect
set open 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      incr open
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { $open } {
  error "$open supply pins are not on a supply net"
}
check_power_grid -net VDD
check_power_grid -net VSS

report_design_area
report_cell_usage
write_def $build_dir/6_final.def
save_stage 6_final
