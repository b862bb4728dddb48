# =============================================================================
# floorplan.tcl : lane outline, SRAM stacks, taps and pins
# =============================================================================

source flow/scripts/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Outline and rows
# -----------------------------------------------------------------------------
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# SRAM stacks
# -----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
set expected [expr {2 * [dict size $sram_columns]}]
if {[llength $srams] != $expected} {
  stop_flow "expected $expected $sram_master instances, two per stack, found [llength $srams]"
}

set master [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set upper_y [expr {floor(($core_top - $sram_height) / $sram_track_grid) * $sram_track_grid}]
set lower_y [expr {floor(($upper_y - $sram_height - $sram_stack_gap) / $sram_track_grid) * $sram_track_grid}]

foreach {column orient} $sram_columns {
  set x [expr {$column eq "west" ? $core_left : $core_right - $sram_width}]
  foreach y [list $lower_y $upper_y] {
    set srams [lassign $srams name]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    puts [format "%-40s %-6s %8.3f %8.3f" $name $orient $x $y]
  }
}

# -----------------------------------------------------------------------------
# Taps and end caps
# -----------------------------------------------------------------------------
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $sram_halo \
  -halo_width_y $sram_halo

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Each group is spread evenly over its range of the south edge, in name order,
# on the pin layer's tracks.
set layer [[ord::get_db_tech] findLayer $pin_layer_v]
set track_pitch [expr {double([$layer getPitch]) / $dbu}]
set track_origin [expr {double([lindex [[$block findTrackGrid $layer] getGridX] 0]) / $dbu}]
set placed {}
foreach {range patterns} $pin_groups {
  lassign $range start end
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  set names [lsort -dictionary $names]
  set step [expr {($end - $start) / [llength $names]}]
  if {$step < 2 * $track_pitch} {
    stop_flow "[llength $names] pins do not fit between $start and $end um"
  }
  set index 0
  foreach name $names {
    if {[dict exists $placed $name]} {
      stop_flow "pin $name is in two groups"
    }
    set x [expr {$start + ($index + 0.5) * $step}]
    set x [expr {round(($x - $track_origin) / $track_pitch) * $track_pitch + $track_origin}]
    place_pin -pin_name $name -layer $pin_layer_v -location [list $x 0.096] \
      -pin_size {0.024 0.192} -force_to_die_boundary -placed_status
    dict set placed $name $x
    incr index
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    stop_flow "pin [$bterm getName] is in no group"
  }
}

# -----------------------------------------------------------------------------
# Unit sizes
# -----------------------------------------------------------------------------
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set path [split [$inst getName] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set flop [string match DFF* [$master getName]]
  if {![dict exists $units $unit]} {
    dict set units $unit {0 0 0.0}
  }
  lassign [dict get $units $unit] cells flops total
  dict set units $unit [list [incr cells] [incr flops $flop] [expr {$total + $area}]]
}
set report [open [file rootname $stage_out].units w]
puts $report [format "%-16s %8s %8s %10s" unit cells flops "area um2"]
foreach unit [lsort [dict keys $units]] {
  puts $report [format "%-16s %8d %8d %10.1f" $unit {*}[dict get $units $unit]]
}
close $report

check_macros
write_db $stage_out
