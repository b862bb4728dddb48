# =============================================================================
# hold_fix.tcl : hold and slew buffers on the routed top
# =============================================================================

source flow/quezon_hdec/load.tcl
load_stage 5_3_eco clocked
set reports $build_dir/reports
set block [ord::get_db_block]

# Endpoints chosen by the ECO stage, one per line as instance, pin and the
# number of buffers
set file [open $build_dir/5_3_eco.holds]
set lines [split [string trim [read $file]] "\n"]
close $file
set endpoints {}
foreach line $lines {
  if { $line eq "" } {
    continue
  }
  # Names hold escaped brackets, which a Tcl list would unescape
  lassign [split $line " "] name pin buffers
  set inst [$block findInst $name]
  if { $inst eq "NULL" || [$inst findITerm $pin] eq "NULL" } {
    error "hold_fix: $name $pin matches nothing"
  }
  if { ![string is integer -strict $buffers] || $buffers < 1 } {
    error "hold_fix: '$buffers' is no number of buffers for $name $pin"
  }
  lappend endpoints [list [$inst findITerm $pin] $buffers]
}
puts "hold_fix: [llength $endpoints] endpoints"

# Drivers whose nets the ECO stage found over their slew limit, one per line
# as instance and output pin. Each gets a buffer beside it that takes over
# all of its loads.
set file [open $build_dir/5_3_eco.slews]
set lines [split [string trim [read $file]] "\n"]
close $file
set slew_drivers {}
foreach line $lines {
  if { $line eq "" } {
    continue
  }
  lassign [split $line " "] name pin
  set inst [$block findInst $name]
  if { $inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL" } {
    error "hold_fix: slew driver $name $pin matches nothing"
  }
  lappend slew_drivers [$inst findITerm $pin]
}
puts "hold_fix: [llength $slew_drivers] nets over their slew limit"

# A buffer stands first by its endpoint; where the router then finds a pin
# without an access point (DRT-1231 on the ninth build, a neighbour's scan
# enable), the stage is run again with the buffers by their drivers, then
# halfway between. mk/top.mk runs the attempts in turn.
set attempt 0
if { [info exists ::env(HOLD_FIX_ATTEMPT)] } {
  set attempt $::env(HOLD_FIX_ATTEMPT)
}
if { $attempt ni {0 1 2} } {
  error "hold_fix: attempt $attempt is not 0, 1 or 2"
}
puts "hold_fix: attempt $attempt ([lindex {endpoint driver halfway} $attempt] side)"
if { ![llength $endpoints] && ![llength $slew_drivers] } {
  save_stage 5_4_hold_fix
  exit
}

# -----------------------------------------------------------------------------
# Buffers
# -----------------------------------------------------------------------------
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set hold_fix_buffer BUFx2_ASAP7_75t_R
set master [[ord::get_db] findMaster $hold_fix_buffer]
set touched {}
set added {}
set count 0
foreach endpoint $endpoints {
  lassign $endpoint iterm buffers
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set x [$box xMin]
  set y [$box yMin]
  if { $attempt > 0 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      error "hold_fix: [$net getName] has no driving cell"
    }
    set drive_box [$driver getBBox]
    if { $attempt == 1 } {
      set x [$drive_box xMin]
      set y [$drive_box yMin]
    } else {
      set x [expr {($x + [$drive_box xMin]) / 2}]
      set y [expr {($y + [$drive_box yMin]) / 2}]
    }
  }
  # The buffers of one endpoint follow each other on the way to it
  $iterm disconnect
  set current $net
  for { set index 0 } { $index < $buffers } { incr index } {
    set buffer [odb::dbInst_create $block $master hold_fix_$count]
    set output [odb::dbNet_create $block net_hold_fix_$count]
    [$buffer findITerm A] connect $current
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend touched $current $output
    lappend added $buffer
    set current $output
    incr count
  }
  $iterm connect $current
}
set slew_fix_buffer BUFx4f_ASAP7_75t_L
set slew_master [[ord::get_db] findMaster $slew_fix_buffer]
foreach driver $slew_drivers {
  set net [$driver getNet]
  set box [[$driver getInst] getBBox]
  set buffer [odb::dbInst_create $block $slew_master slew_fix_$count]
  set output [odb::dbNet_create $block net_slew_fix_$count]
  if { [llength [$net getBTerms]] } {
    error "hold_fix: the net [$net getName] over its slew limit drives a port"
  }
  foreach load [$net getITerms] {
    if { $load ne $driver } {
      $load disconnect
      $load connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend touched $net $output
  lappend added $buffer
  incr count
}
global_connect

# Only the new buffers move: every other cell is locked while they are
# legalized.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach buffer $added {
  set_placement_padding -instances [get_cells [$buffer getName]] -left 3 -right 3
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# A new cell can leave a neighbour's pin without an access point to its old
# wire (DRT-1231 on an untouched scan enable net), so the nets of every cell
# within 2 um of a new one are routed again as well.
set reach [um 2.0]
proc cells_near { block box reach } {
  set near {}
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if { [$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach ||
         [$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach } {
      continue
    }
    lappend near $inst
  }
  return $near
}
proc touch_nets { cells } {
  upvar touched touched
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
        lappend touched $net
      }
    }
  }
}
foreach buffer $added {
  touch_nets [cells_near $block [$buffer getBBox] $reach]
}
# A pin that an earlier attempt's router found without an access point is
# freed as well: the wires of every net of the cells within 2 um of its cell
# are taken up, so that no kept wire round it is in the way. On the eleventh
# build all three attempts stopped on the scan enable pin of a flop 16 um from
# every new buffer, whose net was routed again only because another of its 21
# pins stood beside one; the full route had reached that pin.
for { set earlier 0 } { $earlier < $attempt } { incr earlier } {
  set file [open $build_dir/logs/hold_fix.$earlier.log]
  set text [read $file]
  close $file
  foreach {match name pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $text] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" || [$inst findITerm $pin] eq "NULL" } {
      error "hold_fix: the pin $name/$pin of attempt $earlier matches nothing"
    }
    puts "hold_fix: freeing the cells round $name/$pin (attempt $earlier)"
    touch_nets [cells_near $block [$inst getBBox] $reach]
  }
}
foreach net [lsort -unique $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/5_4_congestion.rpt

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
detailed_route \
  -output_drc $reports/5_4_drc.rpt \
  -droute_end_iter $route_end_iteration \
  -verbose 1

if { [check_antennas -report_file $reports/5_4_antenna.rpt] } {
  error "antenna violations, see $reports/5_4_antenna.rpt"
}
set markers 0
if { [file exists $reports/5_4_drc.rpt] } {
  set file [open $reports/5_4_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "hold_fix: $count hold and slew buffers, $markers routing markers"
if { $markers } {
  error "hold_fix: $markers routing markers, see $reports/5_4_drc.rpt"
}
global_connect
save_stage 5_4_hold_fix
