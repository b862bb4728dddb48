# =============================================================================
# signoff_flat_timing.tcl : setup and hold across the hierarchy
# =============================================================================
# Run with sta once for each mode and corner.

set check flat_timing
source [file join [file dirname [info script]] signoff_flat_load.tcl]

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_tns -digits 1

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]

# A design with no timed path reports an infinite slack.
if {abs($setup) > 1e20 || abs($hold) > 1e20} {
  finish FAIL "no constrained path was found"
}
set setup_ps [expr {[sta::time_sta_ui $setup]}]
set hold_ps  [expr {[sta::time_sta_ui $hold]}]
set text [format "setup %+.1f ps, hold %+.1f ps" $setup_ps $hold_ps]
if {$setup_ps < 0 || $hold_ps < 0} {
  set text "negative slack, $text"
}
if {$trial} {
  finish FAIL "$text, trial run without parasitics"
}
if {$setup_ps < 0 || $hold_ps < 0} {
  finish FAIL $text
}
finish PASS $text
