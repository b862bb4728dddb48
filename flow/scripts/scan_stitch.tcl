# =============================================================================
# scan_stitch.tcl : scan chains by clock domain and location
# =============================================================================

source flow/scripts/load.tcl
source flow/scripts/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The input port that drives a pin, through buffers, inverters and clock gates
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

# -----------------------------------------------------------------------------
# Scan flops by clock domain
# -----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [driving_port [$inst findITerm CLK]]
  if {![dict exists $scan_chains $source]} {
    stop_flow "scan flop [$inst getName] is clocked from '$source', which has no chains"
  }
  dict lappend flops $source $inst
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------
# A domain's flops are cut into as many vertical stripes as it has chains,
# with equal counts. Each chain runs up its stripe in bands of scan_row_band,
# turning at the end of every band. A chain never ends on a flop whose name
# matches scan_never_last, nor on one that drives a port.
proc drives_port {inst} {
  set net [[$inst findITerm QN] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

proc never_last {inst patterns} {
  if {[drives_port $inst]} {
    return 1
  }
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

set report [open [file rootname $stage_out].chains w]
set links 0
dict for {clock bits} $scan_chains {
  if {![dict exists $flops $clock]} {
    stop_flow "no scan flops on $clock"
  }
  set members {}
  foreach inst [dict get $flops $clock] {
    lassign [$inst getLocation] x y
    lappend members [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set members [lsort -real -index 1 $members]
  set count [llength $members]
  set chains [llength $bits]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set stripe {}
    foreach member [lrange $members $first $last] {
      lassign $member inst x y
      set band [expr {int($y / $scan_row_band)}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend stripe [list $inst $band $key]
    }
    set stripe [lsort -real -index 2 $stripe]
    set stripe [lsort -integer -index 1 $stripe]
    set order [lmap member $stripe {lindex $member 0}]

    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [never_last [lindex $order $end] $scan_never_last]} {
      incr end -1
    }
    if {$end < [llength $order] - 1} {
      set tail [lindex $order $end]
      set order [lreplace $order $end $end]
      lappend order $tail
    }

    # Stitch: scan_in, SI <- QN of the previous flop, scan_out
    set bit [lindex $bits $chain]
    set previous [port_net $block "scan_in\[$bit\]"]
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      if {[driving_port [$inst findITerm SE]] ne $scan_enable_port} {
        stop_flow "[$inst getName] has SE off $scan_enable_port"
      }
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_[incr links]"]
        $qn connect $previous
      }
    }
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL"} {
      remove_dead_drivers $tied
    }

    # SDFH has QN only, so every flop inverts and a chain of odd length
    # returns its input inverted at scan_out.
    set length [llength $order]
    puts $report "chain $bit clock $clock length $length inverting [expr {$length % 2 ? "yes" : "no"}]"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
    puts "scan chain $bit on $clock: $length flops, first [[lindex $order 0] getName], last [[lindex $order end] getName]"
  }
}
close $report

set ties [remove_idle_ties $block]
puts "scan stitch: $ties tie cells removed"

check_constrained
check_macros
check_supplies 0
write_db $stage_out
