# =============================================================================
# global_route.tcl : global route on M2 to M7, repair, antennas
# =============================================================================

source flow/quezon_hdec/load.tcl
load_stage 4_2_clock_repair clocked
set_dont_use $dont_use_cells
set reports $build_dir/reports
file mkdir $reports

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
# M1 holds the cell pins and M8 and M9 carry power only. Over the lanes only
# M7 is free, so every east-west bus has to turn inside the band.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Repair on global route parasitics
# -----------------------------------------------------------------------------
# Every repair moves or adds cells, so the nets it touches are routed again
# before the next step reads them. The lane views give their input pins no
# slew limit, so a port feeding a lane pin across the band kept one 250 um
# wire with 400 ps of slew. A length limit splits such wires. Detailed
# routes run longer than global ones: on the first routed top, four pins that
# global route left under the 320 ps limit reached 388 ps, so slew and load
# are repaired with a margin.
set route_max_wire 120
set route_slew_margin 20
global_route -start_incremental
repair_design -max_wire_length $route_max_wire -slew_margin $route_slew_margin -cap_margin $route_slew_margin \
  -max_utilization $repair_max_util
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt

# Timing repair runs on the routes as they stand and the design is routed
# again afterwards. Inside an incremental route, repair on the fifth top
# build stopped the router on a corrupt edge count:
#   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (145, 192) usage=65535 limit=3300
#
# The repair keeps every buffer: on the sixth top build it took out the one
# repeater of host1_req_hpa[49] on its 190 um way to lane 1 (place6193), and
# the full route after it read 615 ps of slew and 204 ps of wire at the lane
# pin, -62.1 ps.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $repair_max_util \
  -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization $repair_max_util
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion_timing.rpt

# That full route can take a long way round: on the ninth top build it gave
# scan_in[11] 375 ps of wire and 1,128 ps of slew at lane 2's pin, -303.8 ps
# of setup, after both repairs had passed. Slew and load are repaired once
# more on the final routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -max_wire_length $route_max_wire -slew_margin $route_slew_margin -cap_margin $route_slew_margin \
  -max_utilization $repair_max_util
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_final.rpt

# -----------------------------------------------------------------------------
# Clock nets taken a long way round
# -----------------------------------------------------------------------------
# Global route can take a clock net far round a crowded spot. In the second
# clean rebuild it took the 19.5 um net from the clock gate
# u_core_regs/_16871_ (ICGx1) to its tree's first buffer up 42 um and back,
# about 100 um, and the gate's output slew came to 254.6 ps at SS, 113.9 ps of
# delay: a hold miss of -100.0 ps at SS on a scan hop between two of the
# configuration registers, and over the 60 ps clock slew limit at TT. The
# driver of a clock net whose slew at any load exceeds clock_route_slew ps
# at SS on the routes gets a clock buffer beside it, which takes over all of
# its loads and is routed again, unless it is a strong clock buffer already;
# such a net is only listed. The tree's own estimate at the clock tree stage
# reads up to about 90 ps at SS. Tried on the same build's global-route
# database, routed again: that route took other clock nets round instead,
# and listed two BUFx16f nets (234.3 and 151.3 ps) and one at 120.1 ps.
set clock_route_slew   120.0
set clock_route_buffer BUFx12f_ASAP7_75t_L
set clock_route_strong {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
estimate_parasitics -global_routing
set clock_drivers {}
foreach net [get_nets -hierarchical *] {
  set db_net [sta::sta_to_db_net $net]
  if { $db_net eq "NULL" || [$db_net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [$db_net getFirstOutput]
  if { $driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] } {
    continue
  }
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if { [string is double -strict $slew] && $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if { $worst <= $clock_route_slew } {
    continue
  }
  # A strong clock buffer ahead of the long wire would gain nothing.
  set driver_master [[[$driver getInst] getMaster] getName]
  if { [lsearch -exact $clock_route_strong $driver_master] >= 0 } {
    puts [format "global_route: clock net %s from %s (%s) reaches %.1f ps of slew at SS at %s, left" \
      [$db_net getName] [[$driver getInst] getName] $driver_master $worst $worst_pin]
    continue
  }
  puts [format "global_route: clock net %s from %s (%s) reaches %.1f ps of slew at SS at %s, takes a buffer" \
    [$db_net getName] [[$driver getInst] getName] $driver_master $worst $worst_pin]
  lappend clock_drivers $driver
}
if { [llength $clock_drivers] } {
  global_route -start_incremental
  set master [[ord::get_db] findMaster $clock_route_buffer]
  set index 0
  foreach driver $clock_drivers {
    set net [$driver getNet]
    set box [[$driver getInst] getBBox]
    set buffer [odb::dbInst_create [ord::get_db_block] $master clkroute_$index]
    set output [odb::dbNet_create [ord::get_db_block] clknet_route_$index]
    $output setSigType CLOCK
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
    incr index
  }
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_clock.rpt
  estimate_parasitics -global_routing
}
puts "global_route: [llength $clock_drivers] clock nets took a buffer"
check_placement -verbose

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# The ASAP7 technology LEF states no antenna rules and the kit has no diode,
# so the check must find nothing; a violation would mean a changed LEF.
if { [check_antennas -report_file $reports/5_1_antenna.rpt] } {
  error "antenna violations, see $reports/5_1_antenna.rpt"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
global_connect
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 10 -fields {slew cap input fanout} \
  -format full_clock_expanded > $reports/5_1_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input fanout} \
  -format full_clock_expanded > $reports/5_1_hold.rpt

save_stage 5_1_global_route
