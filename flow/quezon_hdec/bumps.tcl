# =============================================================================
# bumps.tcl : bump map and the IR feed points on M9
# =============================================================================

# Bumps whose 20 um pad lies on the die, as {net x y}
proc bump_map { } {
  global bump_origin bump_pitch bump_pad
  set die [[block] getDieArea]
  set bumps {}
  for { set i 0 } { $bump_origin + $i * $bump_pitch + $bump_pad / 2.0 <= [dbu [$die xMax]] } { incr i } {
    for { set j 0 } { $bump_origin + $j * $bump_pitch + $bump_pad / 2.0 <= [dbu [$die yMax]] } { incr j } {
      set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
      lappend bumps [list $net [expr {$bump_origin + $i * $bump_pitch}] [expr {$bump_origin + $j * $bump_pitch}]]
    }
  }
  return $bumps
}

# Centres of the net's M9 straps that lie wholly under a pad at x
proc straps_under_pad { net x y } {
  global bump_pad
  set centres {}
  foreach swire [[[block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] ne "M9" } {
        continue
      }
      set left [dbu [$wire xMin]]
      set right [dbu [$wire xMax]]
      if { $left >= $x - $bump_pad / 2.0 && $right <= $x + $bump_pad / 2.0 &&
           [dbu [$wire yMin]] <= $y - $bump_pad / 2.0 && [dbu [$wire yMax]] >= $y + $bump_pad / 2.0 } {
        lappend centres [expr {($left + $right) / 2.0}]
      }
    }
  }
  return [lsort -real -unique $centres]
}

# Feed points for signoff's [power] sources: three on each strap under a pad
proc bump_sources { } {
  global bump_pad
  set sources [dict create VDD {} VSS {}]
  foreach bump [bump_map] {
    lassign $bump net x y
    set centres [straps_under_pad $net $x $y]
    if { [llength $centres] < 2 } {
      error "the $net bump at ($x, $y) covers [llength $centres] M9 straps of its net"
    }
    foreach centre $centres {
      foreach dy [list [expr {-$bump_pad / 4.0}] 0 [expr {$bump_pad / 4.0}]] {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $centre [expr {$y + $dy}]]
      }
    }
  }
  return $sources
}

proc write_bump_sources { path } {
  set sources [bump_sources]
  set file [open $path w]
  foreach net {VDD VSS} {
    puts $file "sources.$net = \["
    puts $file "  [join [dict get $sources $net] ",\n  "],"
    puts $file "\]"
  }
  close $file
  puts "[llength [bump_map]] bumps, feed points in $path"
}

# The sign-off configuration must feed the grid at exactly these points.
proc check_bump_sources { generated committed } {
  set lists {}
  foreach path [list $generated $committed] {
    set file [open $path]
    set text [read $file]
    close $file
    set points {}
    foreach {all net body} [regexp -all -inline {sources\.(VDD|VSS)\s*=\s*\[([^=]*?)\n\]} $text] {
      lappend points $net [regexp -all -inline {\[[^\[\]]*\]} $body]
    }
    lappend lists $points
  }
  if { [lindex $lists 0] ne [lindex $lists 1] } {
    error "the power sources in $committed differ from the grid's, see $generated"
  }
}

# The lane's sign-off IR sources (signoff/hdec_lane.toml, written by
# flow/scripts/ir_sources.tcl) must lie under the M7 straps that the top
# builds over every lane: for each net, the set of their x coordinates must be
# the set of strap centres, in lane coordinates.
proc check_lane_sources { committed centres } {
  set file [open $committed]
  set text [read $file]
  close $file
  set found {}
  foreach {all net body} [regexp -all -inline {sources\.(VDD|VSS)\s*=\s*\[([^=]*?)\n\]} $text] {
    set xs {}
    foreach {point x} [regexp -all -inline {\[\s*"M6"\s*,\s*([-0-9.]+)\s*,} $body] {
      lappend xs [format %.3f $x]
    }
    dict set found $net [lsort -real -unique $xs]
  }
  foreach net {VDD VSS} {
    set want [lsort -real -unique [dict get $centres $net]]
    set have [expr {[dict exists $found $net] ? [dict get $found $net] : {}}]
    if { $have ne $want } {
      error "the lane's $net sources in $committed lie at x = {$have}, not under the top's M7 straps at x = {$want}"
    }
  }
  puts "lane IR sources in $committed lie under the top's M7 straps"
}

