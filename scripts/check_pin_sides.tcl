# =============================================================================
# check_pin_sides.tcl : top LEF pins on their specified edges
# =============================================================================
# tclsh scripts/check_pin_sides.tcl LEF

set edge_rules {
  west  {host*_req_* host*_cpl_*}
  east  {chan*_req_* chan*_credit}
  south {ahb_* fabric_clk fabric_rst_n core_clk core_rst_n scan_en test_mode scan_in* scan_out*}
}
set tolerance 0.001

lassign $argv lef_path
if {$lef_path eq "" || ![file readable $lef_path]} {
  puts "FAIL pin_sides: no LEF at '$lef_path'"
  exit 1
}
set file [open $lef_path]
set text [read $file]
close $file

# -----------------------------------------------------------------------------
# Outline and pin shapes
# -----------------------------------------------------------------------------
if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
  puts "FAIL pin_sides: $lef_path has no SIZE"
  exit 1
}

set uses {}
set rects {}
set name ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    dict set uses $name SIGNAL
    dict set rects $name {}
  } elseif {$name ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
    dict set uses $name $use
  } elseif {$name ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    dict lappend rects $name [list $x0 $y0 $x1 $y1]
  } elseif {$name ne "" && [string trim $line] eq "END $name"} {
    set name ""
  }
}

# -----------------------------------------------------------------------------
# Edge of every signal pin
# -----------------------------------------------------------------------------
proc touched_edges {rect} {
  global width height tolerance
  lassign $rect x0 y0 x1 y1
  set edges {}
  if {abs($x0) < $tolerance} { lappend edges west }
  if {abs($x1 - $width) < $tolerance} { lappend edges east }
  if {abs($y0) < $tolerance} { lappend edges south }
  if {abs($y1 - $height) < $tolerance} { lappend edges north }
  return $edges
}

set problems {}
set counts {west 0 east 0 south 0}
dict for {name use} $uses {
  if {$use in {POWER GROUND}} continue
  set expected ""
  dict for {edge patterns} $edge_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  if {$expected eq ""} {
    lappend problems "$name has no edge in the specification"
    continue
  }
  if {![llength [dict get $rects $name]]} {
    lappend problems "$name has no shape"
    continue
  }
  foreach rect [dict get $rects $name] {
    set edges [touched_edges $rect]
    if {$edges ne [list $expected]} {
      lappend problems "$name at {$rect} lies on '$edges', not $expected"
    }
  }
  dict incr counts $expected
}

if {[dict size $uses] == 0} {
  lappend problems "no pins"
}
foreach problem $problems {
  puts "  $problem"
}
set summary "west [dict get $counts west], east [dict get $counts east], south [dict get $counts south] signal pins in $lef_path"
if {[llength $problems]} {
  puts "FAIL pin_sides: [llength $problems] problems; $summary"
  exit 1
}
puts "PASS pin_sides: $summary"
