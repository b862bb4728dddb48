# =============================================================================
# ir_sources.tcl : IR feed points where the top's M7 crosses M6 pins
# =============================================================================

source flow/$::env(DESIGN_LEVEL)/settings.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# One point per crossing of an M7 strap with a supply pin strap of its net
dict for {supply phase} $m7_strap_phase {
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
    for {set x $phase} {$x <= $right} {set x [expr {$x + $m7_strap_pitch}]} {
      if {$x >= $left} {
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
