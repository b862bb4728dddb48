# =============================================================================
# checks.tcl : stage checks that stop the flow
# =============================================================================

proc stop_flow {message} {
  puts "FLOW STOP: $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# OpenSTA only warns when an object in the SDC matches nothing.
proc check_sdc_messages {messages} {
  set unmatched [regexp -all -line -inline {^.*(not found|no valid objects).*$} $messages]
  if {[llength $unmatched]} {
    stop_flow "constraints that match nothing:\n[join $unmatched \n]"
  }
}

proc check_constrained {} {
  tee -variable report -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
  if {[string trim $report] ne ""} {
    stop_flow "unconstrained or unclocked timing:\n$report"
  }
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      stop_flow "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      stop_flow "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      stop_flow "macro $name is off the manufacturing grid"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        stop_flow "macros $name and [$other getName] overlap"
      }
    }
    lappend placed $inst
  }
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
# Before legalization the cells sit off the rails, so the grid is then checked
# on its own shapes and macros only.
proc check_supplies {{cells_legal 1}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    stop_flow "$open supply pins are not on a supply net"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      set options [expr {$cells_legal ? {} : {-floorplanning}}]
      if {[catch {check_power_grid -net [$net getName] {*}$options} message]} {
        stop_flow "power grid of [$net getName]: $message"
      }
    }
  }
}
