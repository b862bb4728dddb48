# =============================================================================
# signoff_utilization.tcl : lane utilization at RTL freeze
# =============================================================================
# Run with openroad. UTILIZATION_DB names the lane database, and
# UTILIZATION_CASE, when set, a script that damages it first.

set target    54.0
set tolerance 1.0

proc finish {verdict text} {
  puts "$verdict utilization: $text"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {![info exists ::env(UTILIZATION_DB)] || ![file exists $::env(UTILIZATION_DB)]} {
  finish FAIL "no lane database '[expr {[info exists ::env(UTILIZATION_DB)] ? $::env(UTILIZATION_DB) : ""}]'"
}
read_db $::env(UTILIZATION_DB)
if {[info exists ::env(UTILIZATION_CASE)] && $::env(UTILIZATION_CASE) ne ""} {
  source $::env(UTILIZATION_CASE)
}

set block [ord::get_db_block]
if {[$block getName] ne "hdec_lane"} {
  finish FAIL "the database holds [$block getName], not hdec_lane"
}
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Areas
# -----------------------------------------------------------------------------
# Fill and decap are left out, as in the sign-off placement figure.
set cells 0.0
set taps  0.0
set srams 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set srams [expr {$srams + $area}]
    incr count
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set taps [expr {$taps + $area}]
  } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
    set cells [expr {$cells + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cells + $taps + $srams) / $core_area}]

puts [format "%-16s %10s" "" "um2"]
puts [format "%-16s %10.1f" "cells" $cells]
puts [format "%-16s %10.1f" "taps" $taps]
puts [format "%-16s %10.1f" "SRAMs ($count)" $srams]
puts [format "%-16s %10.1f" "core" $core_area]
puts [format "%-16s %9.1f%%" "utilization" $utilization]

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
set faults {}
if {abs($utilization - $target) > $tolerance} {
  lappend faults [format "%.1f%% is outside %.0f%% +- %.0f" $utilization $target $tolerance]
}
if {$count != 4} {
  lappend faults "$count SRAMs in the lane, not 4"
}
if {[llength $faults]} {
  finish FAIL [join $faults ", "]
}
finish PASS [format "%.1f%% (%.0f%% +- %.0f)" $utilization $target $tolerance]
