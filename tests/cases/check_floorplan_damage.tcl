# =============================================================================
# check_floorplan_damage.tcl : lane edits that the floorplan check must catch
# =============================================================================

set block [ord::get_db_block]
set core [$block getCoreArea]

# A west SRAM turned back to R0, so that its pins face the lane's west edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == [$core xMin]} {
    set sram $inst
    break
  }
}
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setLocation $x $y
$sram setPlacementStatus FIRM

# A standard cell on that SRAM, and a row into its halo
set box [$sram getBBox]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [expr {[$box xMax] - 2000}] [expr {[$box yMin] + 2160}]
    break
  }
}
set site [[lindex [$block getRows] 0] getSite]
odb::dbRow_create $block damage_row $site [expr {[$box xMax] + 54}] [expr {[$box yMin] + 2160}] \
  R0 HORIZONTAL 20 [$site getWidth]

# A host request pin on the north edge
place_pin -pin_name req_valid -layer M5 -location {30.0 90.624} -pin_size {0.024 0.192} \
  -force_to_die_boundary -placed_status

# A scan chain cut at one flop
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
