# =============================================================================
# scan_stitch.tcl : the top's scan chains, stitched by location per clock
# =============================================================================

source flow/quezon_hdec/load.tcl
load_stage 3_1_global_place

# -----------------------------------------------------------------------------
# Flops by clock domain
# -----------------------------------------------------------------------------
set domains [dict create]
foreach inst [[block] getInsts] {
  if { ![is_scan_flop $inst] } {
    continue
  }
  set root [port_root [$inst findITerm CLK]]
  if { ![dict exists $scan_chains $root] } {
    error "[$inst getName] is clocked from '$root', which has no scan chain"
  }
  dict lappend domains $root $inst
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A synchronizer's first stage takes D from another clock or from a port,
# through buffers at most.
proc is_first_stage { inst root } {
  set net [[$inst findITerm D] getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 16 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    if { $driver eq "" } {
      return 0
    }
    if { [is_scan_flop $driver] } {
      return [expr {[port_root [$driver findITerm CLK]] ne $root}]
    }
    if { ![regexp {^(BUF|INV)} [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------
# Each domain is cut into vertical slices of equal count, one per chain. A
# slice is walked north in 10 um rows over its western half and back south
# over its eastern half, so that the chain starts and ends near the scan pins
# on the south edge.
proc serpentine { items strip direction } {
  set rows [dict create]
  foreach item $items {
    dict lappend rows [expr {[lindex $item 2] / $strip}] $item
  }
  set keys [lsort -integer [dict keys $rows]]
  if { $direction eq "south" } {
    set keys [lreverse $keys]
  }
  set order {}
  set forward 1
  foreach row $keys {
    set cells [lsort -integer -index 1 [dict get $rows $row]]
    if { !$forward } {
      set cells [lreverse $cells]
    }
    lappend order {*}[lmap item $cells {lindex $item 0}]
    set forward [expr {!$forward}]
  }
  return $order
}

set strip [um 10]
set chains {}
dict for {root flops} $domains {
  set bits [dict get $scan_chains $root]
  set count [llength $bits]
  set sorted [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre $inst]}]]
  set total [llength $sorted]
  for { set c 0 } { $c < $count } { incr c } {
    set first [expr {$c * $total / $count}]
    set last  [expr {($c + 1) * $total / $count - 1}]
    set slice [lrange $sorted $first $last]
    set half  [expr {[llength $slice] / 2}]
    set order [concat [serpentine [lrange $slice 0 [expr {$half - 1}]] $strip north] \
                      [serpentine [lrange $slice $half end] $strip south]]

    # The chain's last flop drives scan_out, which must never be a
    # synchronizer's first stage.
    for { set k [expr {[llength $order] - 1}] } { $k > 0 && [is_first_stage [lindex $order $k] $root] } { incr k -1 } {}
    if { $k != [llength $order] - 1 } {
      set tail [lindex $order $k]
      set order [linsert [lreplace $order $k $k] end $tail]
    }
    lappend chains [list [lindex $bits $c] $root $order]
  }
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
proc port_net { name } {
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties the top's scan outputs low until this stage.
proc connect_scan_out { name net } {
  set bterm [[block] findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if { $old ne "NULL" && [llength [$old getBTerms]] == 0 } {
    foreach iterm [$old getITerms] {
      if { [string match TIE* [[[$iterm getInst] getMaster] getName]] && [llength [$old getITerms]] == 1 } {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
  }
}

set report [open $build_dir/scan_chains.txt w]
foreach chain $chains {
  lassign $chain bit root order
  set previous [port_net "scan_in\[$bit\]"]
  foreach flop $order {
    set si [$flop findITerm SI]
    if { [$si getNet] ne "NULL" } {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $flop QN]
  }
  connect_scan_out "scan_out\[$bit\]" $previous

  # SDFH has QN only, so every stage inverts while shifting.
  set length [llength $order]
  set sense [expr {$length % 2 ? "inverted" : "true"}]
  puts [format "Chain %2d %-10s %5d flops, scan_out %s" $bit $root $length $sense]
  puts $report "chain $bit $root $length $sense"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
}
close $report

# Every scan flop is in a chain, shifted by scan_en. Placement may have
# buffered scan_en since the swap.
foreach inst [[block] getInsts] {
  if { [is_scan_flop $inst] && ([[$inst findITerm SI] getNet] eq "NULL" || [port_root [$inst findITerm SE]] ne $scan_enable_port) } {
    error "[$inst getName] is not stitched"
  }
}

save_stage 3_2_scan_stitch
