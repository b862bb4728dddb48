# =============================================================================
# scan.tcl : helpers shared by the scan stages
# =============================================================================

# The net on a port, created when the port drives nothing yet
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    stop_flow "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Tie cells whose outputs drive nothing, with their nets
proc remove_idle_ties {block} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set idle 1
    set nets {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend nets $net
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set idle 0
      }
    }
    if {$idle} {
      odb::dbInst_destroy $inst
      foreach net $nets {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  return $removed
}

# A net that nothing reads loses its driver when that is a buffer, an
# inverter or a tie cell, and so on back along the chain. The RTL ties each
# scan output low through a buffer, and that chain would otherwise keep the
# port's name and drive it too in the written netlist.
proc remove_dead_drivers {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} continue
    if {$driver ne "" && [regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}
