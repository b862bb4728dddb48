# =============================================================================
# floorplan.tcl : quezon_hdec die, lanes, master list SRAMs and pins
# =============================================================================

source flow/quezon_hdec/load.tcl
read_top_libraries
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc flow/quezon_hdec/flow.sdc

# -----------------------------------------------------------------------------
# Lane step and die
# -----------------------------------------------------------------------------
proc snap_up { value grid } {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

set lane [[ord::get_db] findMaster $lane_master]
set lane_width  [dbu [$lane getWidth]]
set lane_height [dbu [$lane getHeight]]

set m7_pitch  [m7_strap_pitch $lane_width]
set lane_step [expr {$m7_pitch * ceil(($lane_width + $lane_channel) / $m7_pitch - 1e-9)}]
set channel   [expr {$lane_step - $lane_width}]
if { $channel > $lane_channel_max || $m7_pitch > $m7_pitch_max } {
  error "lane step $lane_step um leaves a channel of $channel um and an M7 pitch of $m7_pitch um"
}

set lane_x0    [snap_up $edge_margin_x $lane_grid]
set lower_y    $edge_margin_y
set band_y0    [expr {$lower_y + $lane_height}]
set band_y1    [expr {$band_y0 + $band_height}]
set upper_y    $band_y1
set die_width  [expr {$lane_x0 + $lane_step + $lane_width + $edge_margin_x}]
set die_height [expr {$upper_y + $lane_height + $edge_margin_y}]

# The package fixes the bump map, and a bump whose pad overhangs the die is
# lost. At 282.6 um the east column (x = 275 um) was lost that way, which left
# the east end of the band 50 um from its nearest bumps, so the die grows to
# take in any pad that it cuts.
proc take_in_pads { size } {
  global bump_origin bump_pitch bump_pad lane_grid
  set last [expr {floor(($size - $bump_origin + $bump_pad / 2.0 - 1e-6) / $bump_pitch)}]
  set pad_end [expr {$bump_origin + $last * $bump_pitch + $bump_pad / 2.0}]
  if { $pad_end > $size } {
    return [snap_up $pad_end $lane_grid]
  }
  return $size
}
set die_width  [take_in_pads $die_width]
set die_height [take_in_pads $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer

puts [format "Die %.3f x %.3f um, lane %.3f x %.3f um, step %.3f um, channel %.3f um, M7 pitch %.3f um" \
  $die_width $die_height $lane_width $lane_height $lane_step $channel $m7_pitch]

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------
set lane_origin [dict create \
  u_lane0 [list $lane_x0 $upper_y] \
  u_lane1 [list [expr {$lane_x0 + $lane_step}] $upper_y] \
  u_lane2 [list $lane_x0 $lower_y] \
  u_lane3 [list [expr {$lane_x0 + $lane_step}] $lower_y]]

foreach name $lane_instances {
  place_macro -macro_name $name -location [dict get $lane_origin $name] \
    -orientation [dict get $lane_orient $name] -exact
}

# -----------------------------------------------------------------------------
# Master list SRAMs
# -----------------------------------------------------------------------------
# The western SRAM is mirrored so that both pin edges face the engine. Both
# stand on the M7 strap grid, so that a VDD and a VSS strap cross each.
set list_rams {}
foreach inst [[block] getInsts] {
  if { [[$inst getMaster] getName] eq $list_master } {
    lappend list_rams [$inst getName]
  }
}
set list_rams [lsort $list_rams]
if { [llength $list_rams] != 2 } {
  error "expected two $list_master instances, found [llength $list_rams]"
}

set list_width  [dbu [[[ord::get_db] findMaster $list_master] getWidth]]
set list_height [dbu [[[ord::get_db] findMaster $list_master] getHeight]]
set centre_x    [expr {$lane_x0 + $lane_width + $channel / 2.0}]
# The SRAM pins are on M4, so the SRAM origins sit on the M4 track pitch.
set list_y      [expr {floor(($band_y0 + ($band_height - $list_height) / 2.0) / $m4_track_pitch) * $m4_track_pitch}]
set strap_x0    [expr {$lane_x0 + $m7_lane_phase - $list_strap_inset}]

# Rounded away from the engine, so that the gap never shrinks below list_gap
proc on_strap_grid { x direction } {
  global strap_x0 m7_pitch
  set steps [$direction [expr {($x - $strap_x0) / $m7_pitch}]]
  return [expr {$strap_x0 + $steps * $m7_pitch}]
}
proc down { value } { return [expr {floor($value + 1e-9)}] }
proc up { value } { return [expr {ceil($value - 1e-9)}] }

place_macro -macro_name [lindex $list_rams 0] -orientation MY -exact \
  -location [list [on_strap_grid [expr {$centre_x - $list_gap / 2.0 - $list_width}] down] $list_y]
place_macro -macro_name [lindex $list_rams 1] -orientation R0 -exact \
  -location [list [on_strap_grid [expr {$centre_x + $list_gap / 2.0}] up] $list_y]

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $lane_halo \
  -halo_width_y $lane_halo_y

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set host_ports    [port_names {host*}]
set channel_ports [port_names {chan*}]
# The lanes' scan ports (scan_in and scan_out 0 to 15, four of each a lane)
# stand at the foot of the channel between lanes 2 and 3, those of the
# western lanes west of the clock pin and those of the eastern lanes east of
# it. The lanes' scan pins face the band, so from anywhere else on the south
# edge a route has to pass a lane; on the eighth and ninth builds the ports
# lay under lane 2 and global route took scan_in[8] to [11] round its west
# side (375 ps of wire on the ninth build).
set lane_scan_west {}
set lane_scan_east {}
foreach bit {0 1 2 3 8 9 10 11} {
  lappend lane_scan_west "scan_in\[$bit\]" "scan_out\[$bit\]"
}
foreach bit {4 5 6 7 12 13 14 15} {
  lappend lane_scan_east "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set lane_scan_west [port_names $lane_scan_west]
set lane_scan_east [port_names $lane_scan_east]
set south_ports {}
foreach name [port_names {ahb_* fabric_clk fabric_rst_n core_rst_n scan_* test_mode}] {
  if { [lsearch -exact $lane_scan_west $name] < 0 && [lsearch -exact $lane_scan_east $name] < 0 } {
    lappend south_ports $name
  }
}

set_io_pin_constraint -pin_names $host_ports    -region left:$band_y0-$band_y1
set_io_pin_constraint -pin_names $channel_ports -region right:$band_y0-$band_y1
set_io_pin_constraint -pin_names $south_ports \
  -region bottom:[expr {$centre_x - 60}]-[expr {$centre_x + 60}]

# The core clock enters at the south edge's centre, below the lane channel.
set clock_x [expr {round($centre_x / $m7_track_pitch) * $m7_track_pitch}]
place_pin -pin_name core_clk -layer $pin_layer_v -location [list $clock_x 0] \
  -pin_size [list $clock_pin_width [expr {4 * $clock_pin_width}]] -force_to_die_boundary

# The lanes' scan ports step away from the clock pin at the pin spacing. With
# the pin placer's regions instead, the other south ports took their slots
# (PPL-0107).
foreach {side names} [list -1 $lane_scan_west 1 $lane_scan_east] {
  set index 0
  foreach name $names {
    set x [expr {$clock_x + $side * ($clock_pin_keepout + $lane_scan_gap + $index * $pin_spacing_um)}]
    place_pin -pin_name $name -layer $pin_layer_v -location [list $x 0] \
      -pin_size $lane_scan_pin_size -force_to_die_boundary
    incr index
  }
}

place_pins -hor_layers [list $pin_layer_h M6] -ver_layers $pin_layer_v -min_distance $pin_spacing_um \
  -corner_avoidance 2 \
  -exclude bottom:[expr {$clock_x - $clock_pin_keepout}]-[expr {$clock_x + $clock_pin_keepout}]

# -----------------------------------------------------------------------------
# Ties and macros
# -----------------------------------------------------------------------------
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# place_macro has refused any macro off the core or on another one. The
# macros are fixed for the later stages and listed.
foreach inst [[block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-40s %-16s %-3s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [dbu [$box xMin]] [dbu [$box yMin]]]
}

save_stage 2_1_floorplan
