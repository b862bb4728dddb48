# =============================================================================
# clock_tree.tcl : clock tree, then setup and hold repair
# =============================================================================

source flow/scripts/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_base [file rootname $stage_out]

# -----------------------------------------------------------------------------
# Root clock gate
# -----------------------------------------------------------------------------
# The gate stands on the first row, over the clock pin, so that the free branch
# ahead of it is a single short wire.
set root_gate [$block findInst $root_clock_gate]
if {$root_gate eq "NULL"} {
  stop_flow "no root clock gate $root_clock_gate"
}
set clock_pin [lindex [[$block findBTerm $clock_port] getBPins] 0]
set pin_box [$clock_pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core [$block getCoreArea]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == [$core yMin]} {
    set first_row $row
  }
}
set site_width [[$first_row getSite] getWidth]

$root_gate swapMaster [[ord::get_db] findMaster $root_gate_master]
set gate_width [[$root_gate getMaster] getWidth]
set gate_x [expr {($pin_x - $gate_width / 2 - [$core xMin]) / $site_width * $site_width + [$core xMin]}]
$root_gate setPlacementStatus PLACED
$root_gate setOrient [$first_row getOrient]
$root_gate setLocation $gate_x [$core yMin]
$root_gate setPlacementStatus FIRM
puts [format "root clock gate %s (%s) at %.3f %.3f um" $root_clock_gate $root_gate_master \
  [expr {double($gate_x) / $dbu}] [expr {double([$core yMin]) / $dbu}]]
detailed_placement

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, clocked far
# from their registers. Their clock pins come off the net for the build and
# join the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $sram_clock_pin]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    stop_flow "[$inst getName] has no clock"
  }
  dict set sram_clocks [$inst getName] [$net getName]
  $pin disconnect
}

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
# The platform's clock wire estimate is a mean over layers. The tree is routed
# on M5 and above, whose resistance is less than half of it.
set_wire_rc -clock -layer $clock_wire_layer
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -dont_use_dummy_load \
  -repair_clock_nets
report_cts -out_file $report_base.cts

# -----------------------------------------------------------------------------
# Delay chains
# -----------------------------------------------------------------------------
# The tree builder pads the registers and clock gates on the clock port with
# chains of delay buffers to meet the gated branch, and it overshoots: the
# port registers on the free branch arrived 50 ps after the mean at sign-off,
# over the 45 ps allowed. A chain loses its first buffer while the registers
# below it arrive later than the mean plus clock_chain_offset at the slow
# corner. The flow's clock wires read about 13 ps slower than extracted ones,
# so the offset is below zero.
proc chain_heads {block} {
  set heads {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} {
      lappend heads $inst
    }
  }
  return $heads
}

# Register clock pins below a net, through buffers and clock gates
proc chain_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks "[string map {\\ {}} [$inst getName]]/CLK"
      }
    }
  }
  return $sinks
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The buffer's loads move to its input net, and the buffer and its net go.
proc bypass {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc slow_latencies {} {
  estimate_parasitics -placement
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $::clock_port] {
    dict set found [get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
  }
  return $found
}

set_propagated_clock [all_clocks]
set removed 0
for {set round 0} {$round < $clock_chain_rounds} {incr round} {
  set latencies [slow_latencies]
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
  set trimmed 0
  foreach head [chain_heads $block] {
    set times {}
    foreach sink [chain_sinks [[$head findITerm Y] getNet]] {
      if {[dict exists $latencies $sink]} {
        lappend times [dict get $latencies $sink]
      }
    }
    if {![llength $times]} continue
    set late [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    if {$late > $clock_chain_offset + $clock_chain_step / 2.0} {
      puts [format "delay chain at %s: %d registers %+.1f ps from the mean, one buffer out" \
        [$head getName] [llength $times] $late]
      bypass $head
      incr trimmed
    }
  }
  incr removed $trimmed
  if {!$trimmed} break
}
puts "delay chains: $removed buffers out"

# -----------------------------------------------------------------------------
# SRAM clocks onto the register tree
# -----------------------------------------------------------------------------
# Each SRAM gets a clock buffer of its own beside its clock pin. The buffer is
# fed from the net of its clock's tree that brings the pin closest to the
# mean register arrival at the slow corner.
proc tree_nets {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
          ![string match clkbuf_sram_* [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc slow_arrival {pin_name} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  return [sta::time_sta_ui [dict get [lindex [dict values $arrival] 0] slow]]
}

estimate_parasitics -placement
set mean [mean_clock_arrival $clock_port slow]
puts [format "mean register arrival %.1f ps at the slow corner" $mean]

set index 0
dict for {name net_name} $sram_clocks {
  set sram [$block findInst $name]
  set pin [$sram findITerm $sram_clock_pin]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Candidates are ranked by the late arrival at their driver, one buffer
  # short of the mean, and by distance, then tried.
  set candidates {}
  foreach net [tree_nets [$block findNet $net_name]] {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    set arrival [get_property [get_pins "[string map {\\ {}} [$driver getName]]/Y"] arrival_max_rise]
    set score [expr {abs($arrival + $sram_buffer_delay - $mean) + $sram_clock_ps_per_um * $distance}]
    lappend candidates [list $score $net]
  }
  set candidates [lrange [lsort -real -index 0 $candidates] 0 [expr {$sram_clock_candidates - 1}]]
  if {![llength $candidates]} {
    stop_flow "no clock buffer under $net_name for $name"
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] "clkbuf_sram_$index"]
  set leaf [odb::dbNet_create $block "clknet_sram_$index"]
  incr index
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf

  # Beside the pin, outside the SRAM's halo, on the logic side
  set sram_box [$sram getBBox]
  set halo [expr {round($sram_halo * $dbu)}]
  if {$pin_x > ([$sram_box xMin] + [$sram_box xMax]) / 2} {
    set x [expr {[$sram_box xMax] + $halo}]
  } else {
    set x [expr {[$sram_box xMin] - $halo - [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED

  set pin_name "[string map {\\ {}} $name]/$sram_clock_pin"
  set best ""
  foreach candidate $candidates {
    set net [lindex $candidate 1]
    [$buffer findITerm A] connect $net
    set miss [expr {[slow_arrival $pin_name] - $mean}]
    if {$best eq "" || abs($miss) < abs($best_miss)} {
      set best $net
      set best_miss $miss
    }
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $best
  puts [format "%s clock from %s through %s, %+.1f ps from the mean" $name [$best getName] [$buffer getName] $best_miss]
}
detailed_placement

# -----------------------------------------------------------------------------
# Budgets against the built tree
# -----------------------------------------------------------------------------
# Port budgets count from the mean register arrival once the tree exists.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
tee -variable sdc_messages -quiet [list read_sdc $sdc_file]
check_sdc_messages $sdc_messages
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup > $report_base.skew
report_clock_skew -hold >> $report_base.skew
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Repair at both corners
# -----------------------------------------------------------------------------
repair_design -verbose
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
  -max_utilization $repair_max_util -verbose
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -max_utilization $repair_max_util -verbose
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_constrained
check_macros
check_supplies

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew -setup >> $report_base.skew
report_clock_min_period
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $report_base.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $report_base.hold.rpt

# Clock pin slew against the ASAP7 limit, read at the slow corner
set worst_slew 0.0
set worst_pin ""
foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical */$sram_clock_pin]] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "worst clock pin slew %.1f ps at %s" $worst_slew $worst_pin]

write_db $stage_out
