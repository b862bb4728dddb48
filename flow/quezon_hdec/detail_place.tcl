# =============================================================================
# detail_place.tcl : port buffers, repair and legal placement of the top
# =============================================================================

source flow/quezon_hdec/load.tcl
load_stage 3_2_scan_stitch
set_dont_use $dont_use_cells

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Ports are buffered only now, so that the stitch found the scan ports as the
# RTL left them.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Lane scan routes
# -----------------------------------------------------------------------------
# The lanes' scan ports stand at the foot of the channel between lanes 2 and 3
# and their pins face the band, so each of these nets runs up the channel and
# along the band. Repair buffers a net on its straight estimate, which here
# crosses a lane where no cell can stand: on the ninth build the buffers of
# scan_in[11] were legalized to both sides of lane 2 and global route took the
# wire between them round the lane (375 ps of wire, -303.8 ps). So each net
# gets its buffers here, on its way: halfway up the channel, at the channel's
# top and, for the northern lanes, in the band below the lane's pin. Its nets
# are then kept from repair.
set block [ord::get_db_block]
set lane_scan_master [[ord::get_db] findMaster $lane_scan_buffer]
proc lane_box { name } {
  return [[[ord::get_db_block] findInst $name] getBBox]
}
set channel_mid  [expr {([dbu [[lane_box u_lane2] xMax]] + [dbu [[lane_box u_lane3] xMin]]) / 2.0}]
set band_low     [dbu [[lane_box u_lane2] yMax]]
set band_high    [dbu [[lane_box u_lane0] yMin]]
set channel_half [expr {([dbu [[lane_box u_lane2] yMin]] + $band_low) / 2.0}]
set channel_top  [expr {$band_low + $lane_scan_band_step}]
set band_mid     [expr {($band_low + $band_high) / 2.0}]

# Timing-driven global placement has already buffered some of these nets on
# their straight estimate (on the first try of this step, a buffer beside
# lane 1's pin left 53 um of wire from the channel to scan_out[7]'s port
# buffer). Such buffers are taken out first, so that the chain runs from the
# port's own buffer to the lane's pin. The port buffer is returned.
proc strip_buffers { iterm direction } {
  while { 1 } {
    set net [$iterm getNet]
    set others {}
    foreach other [$net getITerms] {
      if { $other ne $iterm } {
        lappend others $other
      }
    }
    if { [llength $others] != 1 || [llength [$net getBTerms]] } {
      error "lane scan route: [[$iterm getInst] getName] [[$iterm getMTerm] getName] has\
        [llength $others] other pins and [llength [$net getBTerms]] ports"
    }
    set other [lindex $others 0]
    set inst [$other getInst]
    set far_iterm [$inst findITerm [expr {$direction eq "in" ? "A" : "Y"}]]
    if { ![string match BUF* [[$inst getMaster] getName]] || $far_iterm eq "NULL" } {
      error "lane scan route: [$inst getName] on [$net getName] is not a buffer"
    }
    set far_net [$far_iterm getNet]
    if { [llength [$far_net getBTerms]] } {
      return $other
    }
    puts "lane scan route: [$inst getName] taken out of [$net getName]"
    $iterm disconnect
    $other disconnect
    $far_iterm disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $iterm connect $far_net
  }
}

set lane_scan_nets 0
set lane_scan_buffers 0
foreach lane $lane_instances {
  set inst [$block findInst $lane]
  set west  [expr {$lane in {u_lane0 u_lane2}}]
  set north [expr {$lane in {u_lane0 u_lane1}}]
  set x_channel [expr {$west ? $channel_mid - $lane_scan_channel_offset : $channel_mid + $lane_scan_channel_offset}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![regexp {^scan_(in|out)\[(\d+)\]$} $pin -> direction bit] } {
      continue
    }
    set others [list [strip_buffers $iterm $direction]]
    # The port's buffer stands at its port. Repair at global placement put
    # scan_in[0]'s 62 um along the die's south edge, so that the net ran
    # there and back before it turned up the channel (-12.5 ps at SS in
    # func on the clean rebuild).
    set port_buffer [[lindex $others 0] getInst]
    set port_net [[$port_buffer findITerm [expr {$direction eq "in" ? "A" : "Y"}]] getNet]
    set port_box [[lindex [$port_net getBTerms] 0] getBBox]
    $port_buffer setLocation [$port_box xMin] [$port_box yMin]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set x_pin [dbu [expr {([$box xMin] + [$box xMax]) / 2}]]
    # Points from the port to the lane
    set points [list [list $x_channel $channel_half] [list $x_channel $channel_top]]
    if { $north } {
      lappend points [list $x_pin $band_mid]
    }
    if { $direction eq "in" } {
      set load $iterm
    } else {
      set load [lindex $others 0]
      set points [lreverse $points]
    }
    $load disconnect
    set current $net
    set chain [list $net]
    set index 0
    foreach point $points {
      set name "lanescan_${lane}_scan_${direction}${bit}_$index"
      set buffer [odb::dbInst_create $block $lane_scan_master $name]
      set output [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $current
      [$buffer findITerm Y] connect $output
      $buffer setLocation [um [lindex $point 0]] [um [lindex $point 1]]
      $buffer setPlacementStatus PLACED
      lappend chain $output
      set current $output
      incr index
      incr lane_scan_buffers
    }
    $load connect $current
    # Marked only now, since odb refuses a connection to a net so marked
    foreach chain_net $chain {
      $chain_net setDoNotTouch 1
    }
    incr lane_scan_nets
  }
}
global_connect
if { $lane_scan_nets != 32 } {
  error "lane scan route: $lane_scan_nets lane scan nets, expected 32"
}
puts "lane scan route: $lane_scan_nets nets, $lane_scan_buffers buffers"
estimate_parasitics -placement
repair_design -max_utilization $repair_max_util
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_util
detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap input fanout} \
  -format full_clock_expanded > $reports/3_3_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_3_electrical.rpt
report_design_area
report_worst_slack -max
report_tns

# Unconstrained endpoints, unclocked registers and loops stop the flow.
check_setup -verbose > $reports/3_3_check_setup.rpt
if { [file size $reports/3_3_check_setup.rpt] > 0 } {
  error "check_setup is not clean, see $reports/3_3_check_setup.rpt"
}

write_def $build_dir/3_3_detail_place.def
save_stage 3_3_detail_place
