# =============================================================================
# hold_fix.tcl : hold buffers on the routed top
# =============================================================================

source flow/quezon_hdec/load.tcl
load_stage 5_3_eco clocked
set reports $build_dir/reports
set block [ord::get_db_block]

# Endpoints chosen by the ECO stage, one per line as instance and pin
set file [open $build_dir/5_3_eco.holds]
set lines [split [string trim [read $file]] "\n"]
close $file
set endpoints {}
foreach line $lines {
  if { $line eq "" } {
    continue
  }
  # Names hold escaped brackets, which a Tcl list would unescape
  lassign [split $line " "] name pin
  set inst [$block findInst $name]
  if { $inst eq "NULL" || [$inst findITerm $pin] eq "NULL" } {
    error "hold_fix: $name $pin matches nothing"
  }
  lappend endpoints [$inst findITerm $pin]
}
puts "hold_fix: [llength $endpoints] endpoints"
if { ![llength $endpoints] } {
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
foreach iterm $endpoints {
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master hold_fix_$count]
  set output [odb::dbNet_create $block net_hold_fix_$count]
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [$iterm getBBox]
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
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

foreach net $touched {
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
puts "hold_fix: $count hold buffers, $markers routing markers"
if { $markers } {
  error "hold_fix: $markers routing markers, see $reports/5_4_drc.rpt"
}
global_connect
save_stage 5_4_hold_fix
