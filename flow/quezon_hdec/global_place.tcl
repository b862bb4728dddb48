# =============================================================================
# global_place.tcl : quezon_hdec timing-driven global placement
# =============================================================================

source flow/quezon_hdec/load.tcl
load_stage 2_3_scan_swap
set_dont_use $dont_use_cells

# -----------------------------------------------------------------------------
# Channels
# -----------------------------------------------------------------------------
# The AHB slave and the bridge stand at the south end of the channel between
# the lower lanes. Left free, the placer also filled the rest of the channel
# with core register logic (1,834 cells), so that every net between it and
# the band crossed the channel's mouth, where global route ran over on the
# vertical layers and cleared it by detours round the lanes (a clock leaf by
# 300 um, -1.42 ns of setup). A soft blockage keeps global placement out of
# the channel north of the AHB end; legalization and repair may still use it.
#
# The channel between the upper lanes holds nothing of the top's own, but
# left free it took 1,176 of the band's cells on the tenth build, among them
# the drivers of 85 of the 122 nets that feed all four lanes (act_*, cfg_*,
# tw_*, lane_epoch), 5 to 14 um above the band. The shortest tree from there
# runs along the upper lanes' pin row, the one row of GCells at their edge
# with almost no horizontal room (4 tracks), and global route's first pass
# put 19,682 of its 22,889 overflow in that row (84 nets in one GCell); its
# overflow iterations then took some nets round the lanes. The same soft
# blockage keeps that channel free.
set ahb_end 22.0
set upper_west [[block] findInst [lindex $lane_instances 0]]
set upper_east [[block] findInst [lindex $lane_instances 1]]
set lower_west [[block] findInst [lindex $lane_instances 2]]
set lower_east [[block] findInst [lindex $lane_instances 3]]
set lower_channel [odb::dbBlockage_create [block] \
  [[$lower_west getBBox] xMax] [expr {[[$lower_west getBBox] yMin] + [um $ahb_end]}] \
  [[$lower_east getBBox] xMin] [[$lower_west getBBox] yMax]]
$lower_channel setSoft
set upper_channel [odb::dbBlockage_create [block] \
  [[$upper_west getBBox] xMax] [[$upper_west getBBox] yMin] \
  [[$upper_east getBBox] xMin] [[$upper_west getBBox] yMax]]
$upper_channel setSoft

# -----------------------------------------------------------------------------
# Strips outside the lanes
# -----------------------------------------------------------------------------
# The core reaches 2 to 6 um past the lanes' outer edges, and logic placed
# there is wired to the band over a lane, on M7 alone. On the first build of
# the per-lane queue gates global placement put 111 cells of the core
# registers' access path (the acc_rdata registers and their AND gates) in
# the south strip under lane 3, up to 27 um east of the last south pin; their
# nets to the band crossed the lane, and global route's first pass read 10,282
# of overflow against 4,578 on the eleventh build, with 662,136 um of wire
# after it against 458,466. Soft blockages keep global placement out of the
# north strip, the strips beside the lanes and the south strip beyond the
# south pins (AHB-Lite, clocks, resets and test), whose port logic stays
# under them.
proc soft_blockage { x_min y_min x_max y_max } {
  if { $x_max > $x_min && $y_max > $y_min } {
    [odb::dbBlockage_create [block] $x_min $y_min $x_max $y_max] setSoft
  }
}

set core [[block] getCoreArea]
set south_pins {}
foreach bterm [[block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    if { [[$bpin getBBox] yMax] <= [$core yMin] } {
      lappend south_pins [[$bpin getBBox] xMin] [[$bpin getBBox] xMax]
    }
  }
}
set south_pins [lsort -integer $south_pins]
set pin_margin [um 5.0]
set upper_top    [[$upper_west getBBox] yMax]
set lower_bottom [[$lower_west getBBox] yMin]
soft_blockage [$core xMin] $upper_top [$core xMax] [$core yMax]
soft_blockage [$core xMin] [$core yMin] [expr {[lindex $south_pins 0] - $pin_margin}] $lower_bottom
soft_blockage [expr {[lindex $south_pins end] + $pin_margin}] [$core yMin] [$core xMax] $lower_bottom
foreach {west east} [list $upper_west $upper_east $lower_west $lower_east] {
  soft_blockage [$core xMin] [[$west getBBox] yMin] [[$west getBBox] xMin] [[$west getBBox] yMax]
  soft_blockage [[$east getBBox] xMax] [[$east getBBox] yMin] [$core xMax] [[$east getBBox] yMax]
}

# Bad input of make top-guard-case
if { [info exists ::env(GLOBAL_PLACE_CASE)] && $::env(GLOBAL_PLACE_CASE) ne "" } {
  source $::env(GLOBAL_PLACE_CASE)
}

global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left $place_padding -pad_right $place_padding

# -----------------------------------------------------------------------------
# Channel guard
# -----------------------------------------------------------------------------
# The blockages are soft, so the placer can still spill the band's logic into
# a channel. The stage stops when a channel holds any cell that the flow does
# not put there on purpose.
proc overlaps { inst x_min y_min x_max y_max } {
  set box [$inst getBBox]
  return [expr {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max}]
}

set lower_x_min [[$lower_west getBBox] xMax]
set lower_x_max [[$lower_east getBBox] xMin]
set lower_y_min [[$lower_west getBBox] yMin]
set ahb_line    [expr {$lower_y_min + [um $ahb_end]}]

# AHB end and its paths to the band
# Nets from the AHB end to the core registers run the length of the lower
# channel, so their registers, inverters and repair buffers are placed along
# it (24 cells on the eleventh build, up to three cells from the AHB end).
# They are left out. Clock, reset and scan enable nets of more than 16 pins
# are not followed, and a path ends at a register.
set ahb_cells [dict create]
set frontier {}
foreach inst [[block] getInsts] {
  if { ![$inst isFixed] && [overlaps $inst $lower_x_min $lower_y_min $lower_x_max $ahb_line] } {
    dict set ahb_cells [$inst getName] 1
    lappend frontier $inst
  }
}
for { set step 0 } { $step < 3 } { incr step } {
  set next {}
  foreach inst $frontier {
    if { $step > 0 && ([is_scan_flop $inst] || [is_plain_flop $inst] || [is_clock_gate $inst]) } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16 } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { [dict exists $ahb_cells [$neighbour getName]] || [[$neighbour getMaster] isBlock]
             || [$neighbour isFixed]
             || ![overlaps $neighbour $lower_x_min $lower_y_min $lower_x_max [[$lower_west getBBox] yMax]] } {
          continue
        }
        dict set ahb_cells [$neighbour getName] 1
        lappend next $neighbour
      }
    }
  }
  set frontier $next
}

# Cells in each channel
# Taps and end caps stand locked in every row segment of both channels from
# the floorplan on, and port buffers come only with detailed placement, so
# every movable cell left in a channel is counted. Depth is measured from the
# band edge of the channel to the cell's centre.
set channels [list \
  upper [[$upper_west getBBox] xMax] [[$upper_west getBBox] yMin] [[$upper_east getBBox] xMin] \
    [[$upper_west getBBox] yMax] [[$upper_west getBBox] yMin] \
  lower $lower_x_min $lower_y_min $lower_x_max [[$lower_west getBBox] yMax] [[$lower_west getBBox] yMax]]
set intrusions {}
foreach {channel x_min y_min x_max y_max band_edge} $channels {
  set count 0
  set deepest ""
  set depth_max -1
  foreach inst [[block] getInsts] {
    if { [[$inst getMaster] isBlock] || [$inst isFixed] || [dict exists $ahb_cells [$inst getName]]
         || ![overlaps $inst $x_min $y_min $x_max $y_max] } {
      continue
    }
    incr count
    set box [$inst getBBox]
    set depth [expr {abs(([$box yMin] + [$box yMax]) / 2 - $band_edge)}]
    if { $depth > $depth_max } {
      set depth_max $depth
      set deepest $inst
    }
  }
  puts "Channel guard: $channel channel holds $count cells of the band"
  if { $count > 0 } {
    lappend intrusions [format "%s channel %d cells, deepest %s (%s) %.2f um from the band" \
      $channel $count [$deepest getName] [[$deepest getMaster] getName] [dbu $depth_max]]
  }
}
puts "Channel guard: [dict size $ahb_cells] cells on the AHB end and its paths left out"
if { [llength $intrusions] > 0 } {
  error "channel guard: [join $intrusions {; }]"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_global_place
