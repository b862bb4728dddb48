# =============================================================================
# eco.tcl : flavour swaps that repair the routed database
# =============================================================================

set ::clock_tree_built 1
source flow/scripts/load.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report_base [file rootname $stage_out]

# -----------------------------------------------------------------------------
# Extracted parasitics, read once for each corner
# -----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report_base.spef
foreach corner {slow fast} {
  read_spef -corner $corner $report_base.spef
}

proc worst {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts [format "routed: setup %.1f ps, hold %.1f ps" [worst max] [worst min]]

# -----------------------------------------------------------------------------
# Threshold voltage swaps
# -----------------------------------------------------------------------------
# A router run on this database routes every net again over the old wires, so
# the repair keeps every pin where it is. The kit's flavours of a cell share
# one layout, so a cell on a failing path takes a slower flavour for hold or
# a faster one for setup, and no wire changes. A swap is made only where the
# other side keeps its guard, and the swaps stop after a few passes.

proc flavour_twin {master step} {
  set order {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch $order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return [[ord::get_db] findMaster $stem[lindex $order $index]]
}

# Gates of the path first, then the launching flop. A scan hop from QN
# straight into SI has no gate, so only its flop can take the slower flavour.
proc path_cells {endpoint side} {
  set scene [expr {$side eq "min" ? "fast" : "slow"}]
  set path [find_timing_paths -path_delay $side -scenes $scene -to $endpoint]
  set gates {}
  set flops {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isSequential]} {
      lappend flops [list $inst $pin]
    } else {
      lappend gates [list $inst $pin]
    }
  }
  return [concat $gates $flops]
}

proc failing_endpoints {side floor} {
  set scene [expr {$side eq "min" ? "fast" : "slow"}]
  set found {}
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $floor] {
    lappend found [get_property $path endpoint]
  }
  return $found
}

# side: min for hold, max for setup. Returns the number of swaps.
proc swap_pass {side floor guard} {
  set step [expr {$side eq "min" ? -1 : 1}]
  set other [expr {$side eq "min" ? "slack_max" : "slack_min"}]
  set swaps 0
  foreach endpoint [failing_endpoints $side $floor] {
    foreach cell [path_cells $endpoint $side] {
      lassign $cell inst pin
      set twin [flavour_twin [$inst getMaster] $step]
      if {$twin eq "" || [get_property $pin $other] < $guard} continue
      puts "eco: [$inst getName] [[$inst getMaster] getName] -> [$twin getName]"
      $inst swapMaster $twin
      lappend ::swapped [$inst getName] [$twin getName]
      incr swaps
      if {[get_property $endpoint slack_$side] >= $floor} break
    }
  }
  return $swaps
}

set swapped {}
for {set pass 1} {$pass <= $eco_passes && ([worst max] < 0 || [worst min] < $eco_hold_floor)} {incr pass} {
  set swaps [swap_pass min $eco_hold_floor $eco_guard]
  incr swaps [swap_pass max 0 [expr {$eco_hold_floor + $eco_guard}]]
  puts [format "eco pass %d: %d swaps, setup %.1f ps, hold %.1f ps" $pass $swaps [worst max] [worst min]]
  if {!$swaps} break
}

# -----------------------------------------------------------------------------
# Reports and the swap list
# -----------------------------------------------------------------------------
# Extraction has dropped the router's patches from this session's database,
# so only the list of swaps is written. eco_apply.tcl makes them on the
# routed database as it was read.
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $report_base.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $report_base.hold.rpt

set file [open $stage_out w]
foreach {name master} $swapped {
  puts $file "$name $master"
}
close $file
