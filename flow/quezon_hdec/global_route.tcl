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
# tree's own estimate at the clock tree stage reads up to about 90 ps at SS.
# A clock net whose slew at any load exceeds clock_route_slew ps at SS on
# the routes is repaired and routed again. A weak driver gets a clock buffer
# beside it, which takes over all of its loads. A strong clock buffer gains
# nothing from that: its far loads, those over clock_route_far ps, get a
# buffer at the centre of each group of them within clock_route_span um.
# On the global route of the feed reach build the BUFx16f net
# clknet_1_0_0_core_clk (13 loads over 168 um) read 226.7 ps at SS, and the
# configuration registers' first stage behind it came at 641.5 ps at SS and
# missed hold by 66.7 ps at FF. With its far loads so buffered the latest
# register came at 602.5 ps and hold read -27.8 ps.
set clock_route_slew   120.0
set clock_route_far    90.0
set clock_route_span   30.0
set clock_route_buffer BUFx12f_ASAP7_75t_L
set clock_route_strong {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

proc split_groups { loads limit } {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { max($width, $height) <= $limit || [llength $loads] < 2 } {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_groups [lrange $sorted $half end] $limit]]
}

proc clock_route_buffer { net loads x y } {
  global clock_route_buffer clock_route_index
  set master [[ord::get_db] findMaster $clock_route_buffer]
  set buffer [odb::dbInst_create [ord::get_db_block] $master clkroute_$clock_route_index]
  set output [odb::dbNet_create [ord::get_db_block] clknet_route_$clock_route_index]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  incr clock_route_index
}

estimate_parasitics -global_routing
set clock_repairs {}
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
  set far {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if { ![string is double -strict $slew] } {
      continue
    }
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if { $slew > $clock_route_far } {
      set iterm [sta::sta_to_db_pin $pin]
      set box [$iterm getBBox]
      lappend far [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if { $worst <= $clock_route_slew } {
    continue
  }
  set driver_master [[[$driver getInst] getMaster] getName]
  set strong [expr {[lsearch -exact $clock_route_strong $driver_master] >= 0}]
  puts [format "global_route: clock net %s from %s (%s) reaches %.1f ps of slew at SS at %s, %s" \
    [$db_net getName] [[$driver getInst] getName] $driver_master $worst $worst_pin \
    [expr {$strong ? "[llength $far] far loads take buffers" : "takes a buffer"}]]
  lappend clock_repairs [list $db_net $driver $strong $far]
}
if { [llength $clock_repairs] } {
  global_route -start_incremental
  set clock_route_index 0
  foreach repair $clock_repairs {
    lassign $repair net driver strong far
    if { $strong } {
      foreach group [split_groups $far [um $clock_route_span]] {
        set count [llength $group]
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / $count}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / $count}]
        clock_route_buffer $net [lmap load $group {lindex $load 0}] $x $y
      }
    } else {
      set loads {}
      foreach load [$net getITerms] {
        if { $load ne $driver } {
          lappend loads $load
        }
      }
      set box [[$driver getInst] getBBox]
      clock_route_buffer $net $loads [$box xMin] [$box yMin]
    }
  }
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_clock.rpt
  estimate_parasitics -global_routing
  puts "global_route: [llength $clock_repairs] clock nets repaired with $clock_route_index buffers"
} else {
  puts "global_route: no clock net repaired"
}

# -----------------------------------------------------------------------------
# Unit gates timed on the routes
# -----------------------------------------------------------------------------
# The configuration and queue unit gates are fed at the clock tree stage on
# placement estimates, and their units' deep trees then take more from the
# routes than the rest: on the global route of the feed reach build the
# configuration registers' late leaves (97th percentile) came 32.5 ps behind
# the other registers' (577.9 against 545.4 ps at SS), where the estimate had
# put both near 467 ps. A unit whose late leaves come more than the tolerance
# behind the other registers' gives up the delay buffers at its gate, and
# then takes its feed from the root net, as far as each step's gain is
# needed. An early unit is left to the hold repair.
proc sta_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc registers_behind { gate } {
  set pins {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] } {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif { [string match ICG* $master] } {
        lappend queue [[$inst findITerm GCLK] getNet]
      } else {
        lappend pins [sta_pin $iterm]
      }
    }
  }
  return $pins
}

proc late_arrival { pins } {
  global clock_balance_percentile
  set values [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  return [lindex $values [expr {int($clock_balance_percentile * ([llength $values] - 1))}]]
}

proc arrival_at { inst pin } {
  return [get_property [sta_pin [$inst findITerm $pin]] arrival_max_rise]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

set unit_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^u_core_regs/u_cfg_gate/u_icg$|^u_xbar/g_lane\\?\[[0-3]\\?\]\.u_queue_gate/u_icg$} [$inst getName]] } {
    lappend unit_gates $inst
  }
}
if { [llength $unit_gates] != 5 } {
  error "global_route: [llength $unit_gates] unit gates found, expected 5"
}
set behind {}
set unit_names {}
foreach gate $unit_gates {
  set pins [registers_behind $gate]
  dict set behind [$gate getName] $pins
  foreach pin $pins {
    dict set unit_names [get_full_name $pin] 1
  }
}
set other_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set name [get_full_name $pin]
  if { ![regexp {^u_lane[0-3]/core_clk$} $name] && ![dict exists $unit_names $name] } {
    lappend other_pins $pin
  }
}
set reference [late_arrival $other_pins]
puts [format "global_route: %d other registers' late leaves at %.1f ps at SS" [llength $other_pins] $reference]

set root ""
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match clkroot* [$inst getName]] } {
    set root $inst
  }
}
if { $root eq "" } {
  error "global_route: no clock root buffer"
}
set root_net [[$root findITerm Y] getNet]

global_route -start_incremental
foreach gate $unit_gates {
  set name [$gate getName]
  set late [late_arrival [dict get $behind $name]]
  set excess [expr {$late - $reference}]
  set steps {}
  set clock_pin [$gate findITerm CLK]
  while { $excess > $clock_balance_tolerance } {
    set inst [[driver_of [$clock_pin getNet]] getInst]
    set inst_name [$inst getName]
    if { [string match clkunitdelay_* $inst_name] } {
      set gain [expr {[arrival_at $inst Y] - [arrival_at $inst A]}]
      if { $gain > $excess + $clock_balance_tolerance } {
        break
      }
      set input [[$inst findITerm A] getNet]
      set output [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $input
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } elseif { [string match clkunit_* $inst_name] && [[$inst findITerm A] getNet] ne $root_net } {
      set gain [expr {[arrival_at $inst A] - [arrival_at $root Y]}]
      if { $gain > $excess + $clock_balance_tolerance } {
        break
      }
      set feed_input [$inst findITerm A]
      $feed_input disconnect
      $feed_input connect $root_net
      set inst_name "$inst_name to the root net"
    } else {
      break
    }
    lappend steps [format "%s (%.1f ps)" $inst_name $gain]
    set excess [expr {$excess - $gain}]
  }
  puts [format "global_route: unit gate %s late leaves at %.1f ps, %.1f ps behind: %s" $name $late \
    [expr {$late - $reference}] [expr {[llength $steps] ? [join $steps {, }] : "left"}]]
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_units.rpt
estimate_parasitics -global_routing
foreach gate $unit_gates {
  puts [format "global_route: unit gate %s late leaves now at %.1f ps against %.1f ps" [$gate getName] \
    [late_arrival [dict get $behind [$gate getName]]] [late_arrival $other_pins]]
}

# The clock tree stage also put delay buffers behind many gates and ahead of
# many leaves, to bring them to the target on the estimate. Where the
# registers behind such a chain now come more than the tolerance behind the
# other registers' late leaves, its buffers go, from the top of the chain,
# as far as each one's delay is needed. On the same database the
# configuration registers behind u_core_regs/_16930_ came 602.5 ps late
# through three of them (59.7 ps at SS), and u_core_regs/access_valid
# 574.5 ps through two ahead of its leaf.
proc is_delay_buffer { inst } {
  return [expr {[string match *clkgate_delay_* [$inst getName]] || [string match *clkdelay_* [$inst getName]]}]
}

proc registers_after { inst } {
  set pins {}
  set queue [list [[$inst findITerm Y] getNet]]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if { [string match BUF* $master] } {
        lappend queue [[$load findITerm Y] getNet]
      } elseif { [string match ICG* $master] } {
        lappend queue [[$load findITerm GCLK] getNet]
      } else {
        lappend pins [sta_pin $iterm]
      }
    }
  }
  return $pins
}

# The first buffer of each chain, fed by something other than a delay buffer
set chain_heads {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![is_delay_buffer $inst] } {
    continue
  }
  set driver [driver_of [[$inst findITerm A] getNet]]
  if { $driver eq "" || ![is_delay_buffer [$driver getInst]] } {
    lappend chain_heads $inst
  }
}

set delays_removed 0
set chains_eased 0
global_route -start_incremental
foreach head $chain_heads {
  set pins [registers_after $head]
  if { ![llength $pins] } {
    continue
  }
  set excess [expr {[late_arrival $pins] - $reference}]
  set delay $head
  set eased 0
  while { $excess > $clock_balance_tolerance && $delay ne "" } {
    set gain [expr {[arrival_at $delay Y] - [arrival_at $delay A]}]
    if { $gain > $excess + $clock_balance_tolerance } {
      break
    }
    set input [[$delay findITerm A] getNet]
    set output [[$delay findITerm Y] getNet]
    set next ""
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        if { [is_delay_buffer [$iterm getInst]] } {
          set next [$iterm getInst]
        }
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
    set excess [expr {$excess - $gain}]
    set delay $next
    incr delays_removed
    set eased 1
  }
  incr chains_eased $eased
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_delays.rpt
estimate_parasitics -global_routing
puts [format "global_route: %d delay buffers of %d late chains taken out, other registers' late leaves at %.1f ps" \
  $delays_removed $chains_eased [late_arrival $other_pins]]

# The lanes were aligned to the top's registers on the estimate, and the
# top's deeper trees then took more from the routes: on the same database the
# lane registers' mean (the lane pin plus the lane's own latency) came 13.5 ps
# ahead of the top registers' mean at SS. A lane whose registers lie more
# than half a delay buffer ahead gets delay buffers at its clock pin. That
# also gives the lane outputs' hold paths into the crossbar queues, which
# failed flat, that much more room.
source $lane_view_dir/latency.tcl
set top_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if { ![regexp {^u_lane[0-3]/} [get_full_name $pin]] } {
    lappend top_pins $pin
  }
}
set top_values [lmap pin $top_pins {get_property $pin arrival_max_rise}]
set top_mean [expr {[tcl::mathop::+ {*}$top_values] / [llength $top_values]}]
set lane_step 18.0
set lane_delays 0
global_route -start_incremental
foreach lane $lane_instances {
  set pin [get_pins $lane/core_clk]
  set lane_mean [expr {[get_property $pin arrival_max_rise] + [dict get $lane_latency slow]}]
  set count [expr {int(($top_mean - $lane_mean) / $lane_step + 0.5)}]
  # insert_buffer at a lane pin crashes in legalization (pointOffMacro), so
  # each buffer is made beside the pin's driver.
  set lane_iterm [[[ord::get_db_block] findInst $lane] findITerm core_clk]
  for { set index 0 } { $index < $count } { incr index } {
    set net [$lane_iterm getNet]
    set box [[[driver_of $net] getInst] getBBox]
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $clock_delay_buffer] \
      clklanedelay_${lane}_$index]
    set output [odb::dbNet_create [ord::get_db_block] clknet_lanedelay_${lane}_$index]
    $output setSigType CLOCK
    $lane_iterm disconnect
    $lane_iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr lane_delays
  }
  puts [format "global_route: %s registers at %.1f ps against the top's %.1f ps, %d delay buffers" \
    $lane $lane_mean $top_mean [expr {max($count, 0)}]]
}
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_lanes.rpt
estimate_parasitics -global_routing
foreach lane $lane_instances {
  puts [format "global_route: %s registers now at %.1f ps" $lane \
    [expr {[get_property [get_pins $lane/core_clk] arrival_max_rise] + [dict get $lane_latency slow]}]]
}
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
