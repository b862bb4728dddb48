# =============================================================================
# clock_repair.tcl : scan order by clock leaf, repair at both corners
# =============================================================================

source flow/quezon_hdec/load.tcl
load_stage 4_1_clock_tree clocked
set_dont_use $dont_use_cells

# The tree was balanced with clock wires on M5. The platform's clock estimate
# (51 ohm/um) adds up to 150 ps to the long leaf nets and makes hold and
# gating checks that the routed tree does not have.
set_wire_rc -clock -layer $clock_wire_layer
set reports $build_dir/reports
file mkdir $reports
set summary [open $reports/4_2_clock_repair.txt w]

proc note { text } {
  global summary
  puts $text
  puts $summary $text
}

proc net_driver_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# -----------------------------------------------------------------------------
# Scan order by clock leaf
# -----------------------------------------------------------------------------
# Chains were stitched by location before the tree existed, so neighbours in a
# chain often sit on different leaves, and every such shift path has hold to
# fix against the whole clock path below the root. Each chain keeps its flops
# and its last flop, but flops of one leaf now follow each other, leaves in
# the order in which the chain first met them. Only the steps between leaves
# are then left to hold repair.
proc scan_successor { net } {
  set queue [list $net]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI" } {
        return $inst
      }
      if { [string match BUF* [[$inst getMaster] getName]] } {
        lappend queue [[net_driver_of $inst] getNet]
      }
    }
  }
  return ""
}

set reordered 0
set report [open $build_dir/scan_chains.txt w]
dict for {root bits} $scan_chains {
  foreach bit $bits {
    set head [[[block] findBTerm "scan_in\[$bit\]"] getNet]
    set order {}
    set flop [scan_successor $head]
    while { $flop ne "" && [llength $order] < 100000 } {
      lappend order $flop
      set flop [scan_successor [[$flop findITerm QN] getNet]]
    }
    set head_net [[[lindex $order 0] findITerm SI] getNet]
    set last [lindex $order end]

    set grouped {}
    foreach flop [lrange $order 0 end-1] {
      dict lappend grouped [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set new_order {}
    dict for {leaf flops} $grouped {
      lappend new_order {*}$flops
    }
    lappend new_order $last

    foreach flop $order {
      [$flop findITerm SI] disconnect
    }
    set previous $head_net
    foreach flop $new_order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    incr reordered [llength $new_order]

    set sense [expr {[llength $new_order] % 2 ? "inverted" : "true"}]
    note [format "scan chain %2d: %5d flops on %4d leaves, scan_out %s" $bit [llength $new_order] [dict size $grouped] $sense]
    puts $report "chain $bit $root [llength $new_order] $sense"
    foreach flop $new_order {
      puts $report "  [$flop getName]"
    }
  }
}
close $report

# Buffers that drove only the old shift connections
set removed 1
set unloaded 0
while { $removed } {
  set removed 0
  foreach inst [[block] getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set output [[net_driver_of $inst] getNet]
    if { $output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0) } {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if { $output ne "NULL" } {
        odb::dbNet_destroy $output
      }
      incr removed
      incr unloaded
    }
  }
}
note "scan order: $reordered flops restitched, $unloaded unloaded buffers removed"

# -----------------------------------------------------------------------------
# Budgets against the built tree
# -----------------------------------------------------------------------------
# The SDC is read again, so that port budgets count from the mean register
# arrival of the finished tree.
estimate_parasitics -placement
read_sdc flow/quezon_hdec/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup > $reports/4_2_skew.rpt
report_clock_skew -hold >> $reports/4_2_skew.rpt
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Repair at both corners
# -----------------------------------------------------------------------------
repair_design -max_utilization $repair_max_util
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $repair_max_util
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization $repair_max_util
detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap input fanout} \
  -format full_clock_expanded > $reports/4_2_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input fanout} \
  -format full_clock_expanded > $reports/4_2_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_2_electrical.rpt
report_clock_skew -setup >> $reports/4_2_skew.rpt
report_design_area
note "setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps after repair"
report_tns
close $summary

check_setup -verbose > $reports/4_2_check_setup.rpt
if { [file size $reports/4_2_check_setup.rpt] > 0 } {
  error "check_setup is not clean, see $reports/4_2_check_setup.rpt"
}

save_stage 4_2_clock_repair
