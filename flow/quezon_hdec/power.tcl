# =============================================================================
# power.tcl : quezon_hdec power grid from M1 rails to M9 bump straps
# =============================================================================

source flow/quezon_hdec/load.tcl
load_stage 2_1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Strap positions
# -----------------------------------------------------------------------------
# Offsets place strap centres. M7 straps keep the phase that the floorplan
# gave the lanes and SRAMs: a VDD strap centre lies m7_lane_phase inside
# every lane.
set core     [[block] getCoreArea]
set core_x   [dbu [$core xMin]]
set core_y   [dbu [$core yMin]]
set lane     [[block] findInst [lindex $lane_instances 0]]
set m7_pitch [m7_strap_pitch [dbu [[$lane getMaster] getWidth]]]
set m7_first [expr {[dbu [[$lane getBBox] xMin]] + $m7_lane_phase - $core_x}]
set m7_offset [expr {fmod($m7_first, $m7_pitch)}]

# M9 straps stand under the bump pads: VDD at 22.5 + 10k um and VSS at
# 17.5 + 10k um, so every 20 um pad covers two straps of each net.
set m9_offset [expr {fmod(17.5 - $core_x + 10 * $m9_pitch, $m9_pitch)}]
set m8_offset [expr {fmod(17.5 - $core_y + 10 * $m8_pitch, $m8_pitch)}]

# -----------------------------------------------------------------------------
# Clearance at the lanes' pin edges
# -----------------------------------------------------------------------------
# pdngen keeps its straps off routing obstructions. These M5 obstructions
# stop the straps strap_pin_clearance short of every lane's pin edge, where
# lane pins stand at every few M5 tracks, and are removed after pdngen.
set strap_clearance {}
foreach name $lane_instances {
  set box [[[block] findInst $name] getBBox]
  set x0 [expr {[$box xMin] - [um $lane_halo]}]
  set x1 [expr {[$box xMax] + [um $lane_halo]}]
  # R0 lanes stand above the band with their pins at the bottom edge; MX
  # lanes below it with their pins at the top edge.
  if { [[[block] findInst $name] getOrient] eq "R0" } {
    set y0 [expr {[$box yMin] - [um $strap_pin_clearance]}]
    set y1 [$box yMin]
  } else {
    set y0 [$box yMax]
    set y1 [expr {[$box yMax] + [um $strap_pin_clearance]}]
  }
  lappend strap_clearance [odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer M5] $x0 $y0 $x1 $y1]
}

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# The top's own cells are fed as the lane's are: M1 and M2 rails tapped by M5
# straps, M6 straps from the M5 straps to the M7 straps, and M7 to M9 up to
# the bumps. The M5 straps run over the master list SRAMs and land on their
# M4 supply bars.
define_pdn_grid -name top -voltage_domains CORE -starts_with GROUND -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $band_m5_width -pitch $band_m5_pitch -offset $band_m5_offset \
  -spacing [expr {$band_m5_pitch / 2.0 - $band_m5_width}]
add_pdn_stripe -grid top -layer M6 -width $band_m6_width -pitch $band_m6_pitch -offset $band_m6_offset \
  -spacing [expr {$band_m6_pitch / 2.0 - $band_m6_width}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset \
  -spacing [expr {$m7_pitch / 2.0 - $m7_width}] -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset \
  -spacing [expr {$m8_pitch / 2.0 - $m8_width}] -starts_with GROUND
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset \
  -spacing [expr {$m9_pitch / 2.0 - $m9_width}] -starts_with GROUND
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------
# The lanes' M6 supply pins take vias from every M7 strap that crosses them.
define_pdn_grid -name lanes -macro -instances $lane_instances -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# -----------------------------------------------------------------------------
# Master list SRAMs
# -----------------------------------------------------------------------------
define_pdn_grid -name list_rams -macro -cells $list_master -voltage_domains CORE \
  -halo [list $list_halo $list_halo $list_halo $list_halo]
add_pdn_connect -grid list_rams -layers {M4 M5}

pdngen

foreach obstruction $strap_clearance {
  odb::dbObstruction_destroy $obstruction
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Every macro supply pin must be on its own net.
foreach inst [[block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach net {VDD VSS} {
    set iterm [$inst findITerm $net]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net } {
      error "[$inst getName] $net is not on the $net net"
    }
  }
}

# -----------------------------------------------------------------------------
# M7 straps over the lanes
# -----------------------------------------------------------------------------
# The lane's own IR run is fed where these straps cross its M6 pins, so their
# centres are written in lane coordinates for the lane flow. Every lane must
# see them at the same places.
proc m7_centres_over { inst net } {
  set box [$inst getBBox]
  set centres {}
  foreach swire [[[block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] ne "M7" } {
        continue
      }
      set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
      if { $centre > [$box xMin] && $centre < [$box xMax] &&
           [$wire yMin] <= [$box yMin] && [$wire yMax] >= [$box yMax] } {
        lappend centres [format %.3f [dbu [expr {$centre - [$box xMin]}]]]
      }
    }
  }
  return [lsort -real -unique $centres]
}

set lane_straps {}
foreach name $lane_instances {
  set inst [[block] findInst $name]
  set straps [list VDD [m7_centres_over $inst VDD] VSS [m7_centres_over $inst VSS]]
  if { [dict size $lane_straps] && $straps ne [dict get $lane_straps [lindex $lane_instances 0]] } {
    error "$name sees M7 straps at $straps, [lindex $lane_instances 0] at [dict get $lane_straps [lindex $lane_instances 0]]"
  }
  dict set lane_straps $name $straps
}
set straps [dict get $lane_straps [lindex $lane_instances 0]]
set file [open $build_dir/m7_over_lane.tcl w]
puts $file "# M7 straps of quezon_hdec over every hdec_lane, strap centres in lane coordinates (um)"
puts $file [format "set m7_strap_pitch %.3f" $m7_pitch]
puts $file [format "set m7_strap_phase {VDD %.3f VSS %.3f}" [lindex [dict get $straps VDD] 0] [lindex [dict get $straps VSS] 0]]
puts $file "set m7_strap_width $m7_width"
puts $file "set m7_strap_centres {VDD {[dict get $straps VDD]} VSS {[dict get $straps VSS]}}"
close $file
puts "M7 over each lane: VDD at [dict get $straps VDD], VSS at [dict get $straps VSS]"

source flow/quezon_hdec/bumps.tcl
write_bump_sources $build_dir/power_sources.toml
check_bump_sources $build_dir/power_sources.toml signoff/quezon_hdec.toml
check_lane_sources signoff/hdec_lane.toml $straps

save_stage 2_2_power
