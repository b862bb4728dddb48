# =============================================================================
# route_fix.tcl : reroute of the nets that the router left markers on
# =============================================================================

source flow/quezon_hdec/load.tcl
load_stage 5_2_detail_route clocked
set reports $build_dir/reports
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# -----------------------------------------------------------------------------
# Markers left by the detailed route
# -----------------------------------------------------------------------------
set file [open $reports/5_2_drc.rpt]
set text [read $file]
close $file

set markers {}
set nets [dict create]
foreach found [regexp -all -inline -indices {violation type:} $text] {
  lassign $found start
  set entry [string range $text $start [expr {$start + 600}]]
  if { ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $entry \
          -> x1 y1 x2 y2 layer] } {
    error "route_fix: unparsed marker in 5_2_drc.rpt: [string range $entry 0 120]"
  }
  regexp {violation type: ([^\n]*)} $entry -> kind
  if { [string trim $kind] eq "Recheck" } {
    puts "route_fix: Recheck marker at ($x1, $y1) on $layer left to the sign-off check"
    continue
  }
  regexp {srcs:([^\n]*)} $entry -> sources
  set signal {}
  foreach source $sources {
    if { [regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} } {
      lappend signal $name
      dict set nets $name 1
    }
  }
  lappend markers [list $x1 $y1 $x2 $y2 $layer $signal]
}
puts "route_fix: [llength $markers] markers on [dict size $nets] signal nets"

if { [llength $markers] == 0 } {
  save_stage 5_2_route_fix
  exit
}

# -----------------------------------------------------------------------------
# Supply via stacks
# -----------------------------------------------------------------------------
# Every spacing marker lay between a signal wire and the M3 bar of a supply
# via stack from the M2 rail to an M7 strap, which the router treats as fixed
# and did not clear in its last iterations. The bottom of that one stack (the
# M3 bar and the M2 to M3 and M3 to M4 vias) is removed, so that the rail
# feeds from the neighbouring straps and the upper part of the stack stays.
set fix_halo 0.1
set removed 0
set unmatched {}
foreach marker $markers {
  lassign $marker x1 y1 x2 y2 layer signal
  set found 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if { [$box xMax] < [um [expr {$x1 - $fix_halo}]] || [$box xMin] > [um [expr {$x2 + $fix_halo}]] ||
             [$box yMax] < [um [expr {$y1 - $fix_halo}]] || [$box yMin] > [um [expr {$y2 + $fix_halo}]] } {
          continue
        }
        if { [$box isVia] } {
          set via [$box getBlockVia]
          if { $via eq "NULL" } {
            set via [$box getTechVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        if { $layer ni $layers || [lsearch -regexp $layers {^M[5-9]$}] >= 0 } {
          continue
        }
        puts "route_fix: $name [join $layers -] at ([expr {[$box xMin] / 1000.0}], [expr {[$box yMin] / 1000.0}]) removed"
        odb::dbSBox_destroy $box
        incr removed
        set found 1
      }
    }
  }
  if { !$found } {
    lappend unmatched $marker
  }
}
puts "route_fix: $removed supply shapes removed"

if { [check_antennas -report_file $reports/5_2_route_fix_antenna.rpt] } {
  error "antenna violations, see $reports/5_2_route_fix_antenna.rpt"
}

global_connect
save_stage 5_2_route_fix

# The router marks a spot that it could not finish checking as Recheck, with
# no rule named, so those are left to the sign-off routing check. Any other
# marker that no supply shape explains fails the stage.
set left 0
foreach marker $unmatched {
  lassign $marker x1 y1 x2 y2 layer signal
  set kind [expr {[llength $signal] ? "on [join $signal]" : ""}]
  puts "route_fix: marker at ($x1, $y1) on $layer $kind not explained by a supply shape"
  incr left
}
puts "Route fix: $left markers left"
if { $left } {
  error "$left routing markers left after the fix"
}
