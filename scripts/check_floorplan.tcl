# =============================================================================
# check_floorplan.tcl : placed lane against floorplan and scan targets
# =============================================================================
# CHECK_DB names the placed database. CHECK_CASE, when set, names a script
# that damages it first, to show that each check can fail.

source flow/hdec_lane/settings.tcl
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc result {name problems} {
  global passed failed
  if {[llength $problems]} {
    incr failed
    puts "FAIL $name: [llength $problems] problems"
    foreach problem [lrange $problems 0 9] {
      puts "     $problem"
    }
  } else {
    incr passed
    puts "PASS $name"
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# The input port behind a pin, through buffers, inverters and clock gates
proc driving_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next [$driver findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Scan inputs and output ports reached from a net, through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_mid [expr {([$die xMin] + [$die xMax]) / 2}]

# -----------------------------------------------------------------------------
# Utilization: 54% of the core within 3 points
# -----------------------------------------------------------------------------
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells and taps %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
set problems {}
if {abs($utilization - 54.0) > 3.0} {
  lappend problems [format "%.1f%% is outside 54 +- 3%%" $utilization]
}
if {$target_utilization != 54.0} {
  lappend problems "settings aim at $target_utilization%"
}
result utilization $problems

# -----------------------------------------------------------------------------
# SRAM stacks: four, against the east and west core edges, pins to the logic
# -----------------------------------------------------------------------------
set problems {}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
if {[llength $srams] != 4} {
  lappend problems "[llength $srams] macros, not 4"
}
set columns {}
foreach sram $srams {
  set name [$sram getName]
  set box [$sram getBBox]
  if {[$box xMin] == [$core xMin]} {
    dict lappend columns west $sram
    set inward 1
  } elseif {[$box xMax] == [$core xMax]} {
    dict lappend columns east $sram
    set inward -1
  } else {
    lappend problems "$name is not flush with the east or west core edge"
    continue
  }
  set pins_x {}
  foreach iterm [$sram getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    lappend pins_x [[$iterm getBBox] xMin]
  }
  set pin_x [tcl::mathfunc::min {*}$pins_x]
  if {$inward > 0} {
    set pin_x [tcl::mathfunc::max {*}$pins_x]
  }
  set box_mid [expr {([$box xMin] + [$box xMax]) / 2}]
  if {($pin_x - $box_mid) * $inward <= 0} {
    lappend problems "$name ([$sram getOrient]) turns its pins away from the logic"
  }
}
foreach column {west east} {
  if {![dict exists $columns $column] || [llength [dict get $columns $column]] != 2} {
    lappend problems "the $column stack does not hold two SRAMs"
    continue
  }
  set top [tcl::mathfunc::max {*}[lmap sram [dict get $columns $column] {[$sram getBBox] yMax}]]
  if {[$core yMax] - $top > 0.048 * $dbu} {
    lappend problems "the $column stack ends [um [expr {[$core yMax] - $top}]] um below the core's north edge"
  }
}
result sram_stacks $problems

# -----------------------------------------------------------------------------
# Keep-out: rows stop short of every SRAM by the halo, no cell on an SRAM
# -----------------------------------------------------------------------------
# Rows are what keep legal cells out of the halo, so the rows are held to it.
# Cells are held only to the SRAMs themselves, because timing-driven global
# placement may leave a new buffer between rows until it is legalized.
set problems {}
set halo [expr {round($sram_halo * $dbu)}]
foreach sram $srams {
  set keep [$sram getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend problems "row [$row getName] reaches within [um $halo] um of [$sram getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach sram $srams {
    set keep [$sram getBBox]
    if {[$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax] &&
        [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
      lappend problems "[$inst getName] lies on [$sram getName]"
    }
  }
}
if {$sram_halo < 1.0} {
  lappend problems "settings give a halo of $sram_halo um"
}
result keep_out $problems

# -----------------------------------------------------------------------------
# Pins: south edge, request and completion west, crossbar east, rest between
# -----------------------------------------------------------------------------
set problems {}
set groups {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes [$bterm getBPins]
  if {![llength $boxes]} {
    lappend problems "$name has no pin shape"
    continue
  }
  set box [lindex [[lindex $boxes 0] getBoxes] 0]
  if {[$box yMin] != [$die yMin]} {
    lappend problems "$name is not on the south edge"
  }
  if {[layer_number [[$box getTechLayer] getName]] > [layer_number M6]} {
    lappend problems "$name is on [[$box getTechLayer] getName]"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[regexp {^(req_|cpl_)} $name]} {
    dict lappend groups west $x
    if {$x >= $die_mid} {
      lappend problems "$name lies in the eastern half"
    }
  } elseif {[regexp {^(xbar_|pass_)} $name]} {
    dict lappend groups east $x
    if {$x <= $die_mid} {
      lappend problems "$name lies in the western half"
    }
  } else {
    dict lappend groups middle $x
  }
}
if {[dict size $groups] == 3} {
  set west_end [tcl::mathfunc::max {*}[dict get $groups west]]
  set east_start [tcl::mathfunc::min {*}[dict get $groups east]]
  foreach x [dict get $groups middle] {
    if {$x < $west_end || $x > $east_start} {
      lappend problems "a middle pin at [um $x] um lies outside the request and crossbar groups"
    }
  }
}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $layers] ne "M6"} {
    lappend problems "$supply pins are on '[lsort -unique $layers]', not M6"
  }
}
result pins $problems

# -----------------------------------------------------------------------------
# Routing layers: M6 at most, for signals and supplies
# -----------------------------------------------------------------------------
set problems {}
if {$max_route_layer ne "M6"} {
  lappend problems "settings route up to $max_route_layer"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      }
      if {[layer_number [$layer getName]] > [layer_number M6]} {
        lappend problems "[$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
}
result routing_layers $problems

# -----------------------------------------------------------------------------
# Scan chains: one per scan_in bit, all on core_clk, balanced, every flop once
# -----------------------------------------------------------------------------
set problems {}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
    if {[driving_port [$inst findITerm SE]] ne "scan_en"} {
      lappend problems "[$inst getName] has SE off scan_en"
    }
    if {[driving_port [$inst findITerm CLK]] ne "core_clk"} {
      lappend problems "[$inst getName] is not clocked from core_clk"
    }
  }
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend problems "[$inst getName] is not a scan flop"
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] &&
      [driving_port [$inst findITerm SE]] ne "test_mode"} {
    lappend problems "clock gate [$inst getName] has SE off test_mode"
  }
}
set lengths {}
foreach bit {0 1 2 3} {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set length 0
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend problems "chain $bit forks or stops after $length flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$bit\]"} {
        lappend problems "chain $bit ends on $target"
      }
      break
    }
    set name [$target getName]
    if {![dict exists $flops $name] || [dict get $flops $name]} {
      lappend problems "chain $bit passes $name twice or a plain flop"
      break
    }
    dict set flops $name 1
    incr length
    set net [[$target findITerm QN] getNet]
  }
  lappend lengths $length
}
set unchained [dict size [dict filter $flops value 0]]
if {$unchained} {
  lappend problems "$unchained scan flops are on no chain"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend problems "chain lengths $lengths differ by more than one"
}
puts "chain lengths $lengths"
result scan_chains $problems

# -----------------------------------------------------------------------------
# IR sources of the sign-off configuration on the lane's M6 straps
# -----------------------------------------------------------------------------
set problems {}
set toml [open signoff/hdec_lane.toml]
set text [read $toml]
close $toml
foreach supply {VDD VSS} {
  if {![regexp "sources\\.$supply = \\\[(.*?)\n\\\]" $text -> list]} {
    lappend problems "no sources for $supply"
    continue
  }
  set points [regexp -all -inline {\["M6", ([0-9.]+), ([0-9.]+)\]} $list]
  if {![llength $points]} {
    lappend problems "no M6 sources for $supply"
  }
  set straps {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach {-> x y} $points {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set on 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set on 1
        break
      }
    }
    if {!$on} {
      lappend problems "$supply source at ([um $x], [um $y]) is on no M6 strap of $supply"
    }
  }
}
result ir_sources $problems

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
