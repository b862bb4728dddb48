# =============================================================================
# signoff_skew.tcl : core_clk skew across the hierarchy
# =============================================================================
# Run with sta once for each corner, in functional mode.

set check skew
set limit_ps 100.0
source [file join [file dirname [info script]] signoff_flat_load.tcl]

# -----------------------------------------------------------------------------
# Arrival at every register and SRAM clock pin
# -----------------------------------------------------------------------------
# The late arrival of the rising edge, so the spread is that of the setup view.
set sinks [all_registers -clock core_clk -clock_pins]
if {![llength $sinks]} {
  finish FAIL "core_clk reaches no register"
}

set earliest {}
set latest {}
set groups {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e20} {
    finish FAIL "no clock arrival at [get_full_name $pin]"
  }
  set name [get_full_name $pin]
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival $name]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival $name]
  }
  set group top
  regexp {^(u_lane[0-3])/} $name -> group
  dict lappend groups $group $arrival
}

# -----------------------------------------------------------------------------
# Spread by level
# -----------------------------------------------------------------------------
puts [format "%-10s %7s %9s %9s %9s" group sinks "min ps" "max ps" "spread"]
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "%-10s %7d %9.1f %9.1f %9.1f" $group [llength $values] $low $high [expr {$high - $low}]]
}
puts "earliest [format %.1f [lindex $earliest 0]] ps at [lindex $earliest 1]"
puts "latest   [format %.1f [lindex $latest 0]] ps at [lindex $latest 1]"

set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set text [format "%.1f ps over %d sinks (limit %.0f)" $skew [llength $sinks] $limit_ps]
if {$skew > $limit_ps} {
  set text "skew $text"
}
if {$trial} {
  finish FAIL "$text, trial run without parasitics"
}
if {$skew > $limit_ps} {
  finish FAIL $text
}
finish PASS $text
