# =============================================================================
# units.tcl : cells, flops and clock gates of each top-level unit
# =============================================================================
# tclsh units.tcl SYNTH_STAT.TXT

set file [open [lindex $argv 0]]
set text [read $file]
close $file

# Local counts of each module instance, from Yosys's per-module statistics
set totals [dict create]
set module ""
foreach line [split $text "\n"] {
  if { [regexp {^=== (\S+) ===$} $line -> name] } {
    set module [lindex [split $name \$] end]
    continue
  }
  if { [string match "*Chip area*" $line] } {
    set module ""
  }
  if { $module eq "" || $module eq "design hierarchy" } {
    continue
  }
  if { [regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count cell] } {
    set path [split $module .]
    set unit [expr {[llength $path] > 1 ? [lindex $path 1] : "(top)"}]
    if { $cell eq "cells" } {
      dict update totals $unit entry { dict incr entry cells $count }
    } elseif { [string match DFF* $cell] } {
      dict update totals $unit entry { dict incr entry flops $count }
    } elseif { [string match ICG* $cell] } {
      dict update totals $unit entry { dict incr entry gates $count }
    }
  }
}

set sum [dict create cells 0 flops 0 gates 0]
puts [format "%-20s %8s %8s %6s" unit cells flops gates]
foreach unit [lsort [dict keys $totals]] {
  set entry [dict merge {cells 0 flops 0 gates 0} [dict get $totals $unit]]
  puts [format "%-20s %8d %8d %6d" $unit [dict get $entry cells] [dict get $entry flops] [dict get $entry gates]]
  foreach key {cells flops gates} {
    dict incr sum $key [dict get $entry $key]
  }
}
puts [format "%-20s %8d %8d %6d" total [dict get $sum cells] [dict get $sum flops] [dict get $sum gates]]
