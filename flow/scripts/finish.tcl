# =============================================================================
# finish.tcl : fill, supply connections, final database and DEF
# =============================================================================

set ::clock_tree_built 1
source flow/scripts/load.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Plain fill only, since decap cells placed after routing can break spacing to
# the wires over them.
filler_placement $fill_cells
check_placement -verbose

# Every site of every row is taken by a cell, taps included
set used {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict incr used [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr rows [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set gaps 0
dict for {y length} $rows {
  if {![dict exists $used $y] || [dict get $used $y] != $length} {
    incr gaps
  }
}
if {$gaps} {
  stop_flow "$gaps rows are not filled"
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
global_connect
check_macros
check_supplies
check_constrained

report_design_area
report_cell_usage
write_db $stage_out
write_def [file rootname $stage_out].def
