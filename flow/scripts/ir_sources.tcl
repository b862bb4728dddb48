# =============================================================================
# ir_sources.tcl : IR feed points where the top's M7 crosses M6 pins
# =============================================================================

# ir_sources.tcl with STAGE_IN set to the lane's power stage database and
# M7_OVER_LANE to the strap centres that the top's power stage writes
# (build/quezon_hdec/m7_over_lane.tcl by default).
source flow/$::env(DESIGN_LEVEL)/settings.tcl
set m7_over_lane build/quezon_hdec/m7_over_lane.tcl
if {[info exists ::env(M7_OVER_LANE)]} {
  set m7_over_lane $::env(M7_OVER_LANE)
}
source $m7_over_lane
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# One point per crossing of an M7 strap with a supply pin strap of its net
dict for {supply centres} $m7_strap_centres {
  set rows {}
  set spans {}
  foreach bpin [[$block findBTerm $supply] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} continue
      lappend rows [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
  }
  set points {}
  foreach y $rows span $spans {
    lassign $span left right
    foreach x $centres {
      if {$x >= $left && $x <= $right} {
        lappend points [format {["%s", %.3f, %.3f]} $supply_pin_layer $x $y]
      }
    }
  }
  puts "sources.$supply = \["
  foreach point $points {
    puts "  $point,"
  }
  puts "\]"
}
