# =============================================================================
# swaps.tcl : flavour swaps on failing paths of a routed top
# =============================================================================

proc worst { side } {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

# A new cell would need the router again on a database whose wires it then
# takes as obstacles, so the repair keeps every pin where it was routed. The
# flavours of an ASAP7 cell share one layout: a cell on a failing path takes
# a slower flavour for hold or a faster one for setup, where the other check
# keeps its guard.
proc flavour_twin { master step } {
  set order {R L SL}
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour] } {
    return ""
  }
  set index [expr {[lsearch $order $flavour] + $step}]
  if { $index < 0 || $index >= [llength $order] } {
    return ""
  }
  set twin [[ord::get_db] findMaster $stem[lindex $order $index]]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# Gates of the path first, then the launching flop. A scan hop from QN
# straight into SI has no gate, so only its flop can take the slower flavour.
proc path_cells { endpoint side scene } {
  set path [find_timing_paths -path_delay $side -scenes $scene -to $endpoint]
  set gates {}
  set flops {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] ne "output" } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if { [$master isBlock] || [string match ICG* [$master getName]] } {
      continue
    }
    if { [$master isSequential] } {
      lappend flops [list $inst $pin]
    } else {
      lappend gates [list $inst $pin]
    }
  }
  return [concat $gates $flops]
}

# Sign-off checks hold at the slow corner too, where a scan hop can miss by
# a fraction of a picosecond, so hold endpoints are gathered at both.
proc failing_endpoints { side floor } {
  set scenes [expr {$side eq "min" ? {fast slow} : {slow}}]
  set found {}
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 2000 \
                    -endpoint_path_count 1 -slack_max $floor] {
      lappend found [list [get_property $path endpoint] $scene]
    }
  }
  return $found
}

# side: min for hold, max for setup; returns the number of swaps. With gates
# at 0 a clock gate keeps its flavour.
proc swap_pass { side floor guard {gates 1} } {
  set step  [expr {$side eq "min" ? -1 : 1}]
  set other [expr {$side eq "min" ? "slack_max" : "slack_min"}]
  set swaps 0
  foreach failing [failing_endpoints $side $floor] {
    lassign $failing endpoint scene
    set cells [path_cells $endpoint $side $scene]
    # A clock gate's enable that misses setup may take the gate's faster
    # flavour, whose setup time is shorter (u_xbar/u_queue_gate on the tenth
    # top build: -2.6 ps with every gate of its path already SLVT, +4.4 ps
    # with the gate in SLVT). Its clock output then comes a little earlier,
    # which the next passes see.
    if { $gates && $side eq "max" && ![get_property $endpoint is_port] } {
      set gate [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
      if { [string match ICG* [[$gate getMaster] getName]] } {
        lappend cells [list $gate $endpoint]
      }
    }
    foreach cell $cells {
      lassign $cell inst pin
      set twin [flavour_twin [$inst getMaster] $step]
      if { $twin eq "" || [get_property $pin $other] < $guard } {
        continue
      }
      puts "eco: [$inst getName] [[$inst getMaster] getName] -> [$twin getName]"
      # A clock gate goes through the timer's own replacement. After the
      # tenth top build's first pass, with its queue gate swapped among 23
      # other cells, this session still read setup -1065.3 ps where a fresh
      # session on the swapped database reads -15.4 ps, so the passes after
      # a gate swap work from a wrong worst slack (two more swaps, both
      # toward a faster flavour); the sign-off run times the result.
      if { [string match ICG* [[$inst getMaster] getName]] } {
        replace_cell [get_cells -of_objects $pin] [$twin getName]
      } else {
        $inst swapMaster $twin
      }
      dict set ::swapped [$inst getName] [$twin getName]
      incr swaps
      if { [get_property $endpoint slack_$side] >= $floor } {
        break
      }
    }
  }
  return $swaps
}
