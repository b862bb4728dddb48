# =============================================================================
# lane_latency.tcl : mean register clock latency inside the lane
# =============================================================================

source flow/quezon_hdec/load.tcl
set corner $::env(LANE_CORNER)
set corner_code [dict get {slow SS typical TT fast FF} $corner]
set output $lane_view_dir/latency_$corner.tcl

read_db $::env(LANE_DB)
foreach lib [corner_libs $corner_code] {
  read_liberty $lib
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

# A lane database from before its clock tree has one clock net with thousands
# of loads, whose delay means nothing. The estimate stands in until the lane
# has a tree.
if { ![has_clock_tree] } {
  set estimate [dict get $lane_latency_estimate $corner]
  set file [open $output w]
  puts $file "dict set lane_latency $corner $estimate"
  close $file
  puts "Lane $corner latency: no clock tree in $::env(LANE_DB), estimate $estimate ps"
  exit 0
}

set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
source $platform_dir/setRC.tcl
if { [info exists ::env(LANE_SPEF)] && [file exists $::env(LANE_SPEF)] } {
  read_spef $::env(LANE_SPEF)
} else {
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Mean late arrival at register and SRAM clock pins
# -----------------------------------------------------------------------------
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival ne "" && abs($arrival) < 1e6 } {
    lappend arrivals $arrival
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set file [open $output w]
puts $file [format "dict set lane_latency %s %.1f" $corner $mean]
close $file
puts [format "Lane %s latency: %d clock pins, %.1f to %.1f ps, mean %.1f ps" $corner [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
