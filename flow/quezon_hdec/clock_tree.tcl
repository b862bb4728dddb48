# =============================================================================
# clock_tree.tcl : core and fabric clock trees, lane and SRAM feeds
# =============================================================================

source flow/quezon_hdec/load.tcl
load_stage 3_3_detail_place corners
set_dont_use $dont_use_cells
source $lane_view_dir/latency.tcl

# A leaf buffer whose sinks span more than this (um) is cloned until none does.
set clock_leaf_span    30.0
# Buffers ahead of the gates and of the free registers run in idle, so each
# takes the smallest of these masters that keeps the slew at its loads within
# the target at the slow corner (ps); the limit is 60 ps at TT.
set clock_free_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_free_slew    55.0

set reports $build_dir/reports
file mkdir $reports
set summary [open $reports/4_1_clock.txt w]

proc note { text } {
  global summary
  puts $text
  puts $summary $text
}

# -----------------------------------------------------------------------------
# Macro clock pins off the tree
# -----------------------------------------------------------------------------
# The tree builder would put the lanes and the master list SRAMs on a macro
# tree of their own, clocked apart from the registers. Their pins leave the
# net while the tree is built and are fed from it afterwards.
set held {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq $lane_master } {
    set pin core_clk
  } elseif { $master eq $list_master } {
    set pin clk
  } else {
    continue
  }
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] eq "NULL" } {
    error "[$inst getName]/$pin has no clock"
  }
  dict set held [$inst getName] [list $pin [[$iterm getNet] getName]]
  $iterm disconnect
}

# -----------------------------------------------------------------------------
# Tree queries
# -----------------------------------------------------------------------------
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc is_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Nets of a clock reached from its port through buffers only, so never behind
# a clock gate, in order from the port
proc ungated_nets { port } {
  set nets {}
  set queue [list [[[block] findBTerm $port] getNet]]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [is_buffer $inst] } {
        set output [[net_driver_of $inst] getNet]
        if { $output ne "NULL" } {
          lappend queue $output
        }
      }
    }
  }
  return $nets
}

proc net_driver_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc pin_arrival { name } {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_buffer { master name input x y } {
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create [block] clknet_[string range $name 3 end]]
  $output setSigType CLOCK
  if { $input ne "" } {
    [$buffer findITerm A] connect $input
  }
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------
# The top's 281 clock gates each root a tree, and with the builder's default
# rule every root net (588 nets, up to 66 um in the band) took double
# spacing: global route then needed 100 congestion iterations (33 min) and
# dropped the rule net by net. The trees get no non-default rule.
#
# The builder treats clock gates as macros: it clustered the 277 of core_clk
# four to a leaf buffer and delayed their tree to the free registers' latency,
# and that part of the tree (69 BUFx16f leaf buffers and 62 BUFx16f delay
# buffers ahead of the gates, 1.8 mW) ran in idle. The gates are clustered as
# registers are, and leaf buffers are BUFx8: a leaf of 20 um needs no
# BUFx16f, whose internal power was most of what the ungated leaves took.
# The delay buffer derate of 0 does not reach the builder's latency balance
# across the gates (CTS-0033), which on the fifth build still put 44 BUFx16f
# delay buffers ahead of them (0.64 mW in idle).
set leaf_buffer BUFx8_ASAP7_75t_L
set_wire_rc -clock -layer $clock_wire_layer
repair_clock_inverters

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -apply_ndr none \
  -delay_buffer_derate 0 \
  -sink_clustering_buffer $leaf_buffer \
  -macro_clustering_size $clock_cluster_size \
  -macro_clustering_max_diameter $clock_cluster_diameter \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -dont_use_dummy_load
report_cts -out_file $reports/4_1_cts.rpt
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Trunk and root
# -----------------------------------------------------------------------------
# The core clock pin sits on the south edge below the channel between the
# lower lanes. Two strong repeaters stand in that channel, one at its mouth
# and one where it opens into the band, and the root buffer stands at the die
# centre, so that the clock runs up the channel and nowhere over a lane. The
# tree builder's own roots hang on the root buffer.
set lower_west [[block] findInst [lindex $lane_instances 2]]
set lower_east [[block] findInst [lindex $lane_instances 3]]
set upper_west [[block] findInst [lindex $lane_instances 0]]
set channel_x  [dbu [expr {([[$lower_west getBBox] xMax] + [[$lower_east getBBox] xMin]) / 2}]]
set band_y     [dbu [expr {([[$lower_west getBBox] yMax] + [[$upper_west getBBox] yMin]) / 2}]]
set trunk_points [list \
  clktrunk_0 [list $channel_x [expr {[dbu [[$lower_west getBBox] yMin]] + 2.0}]] \
  clktrunk_1 [list $channel_x [expr {[dbu [[$lower_west getBBox] yMax]] - 2.0}]] \
  clkroot    [list $channel_x $band_y]]
# insert_buffer may number the net that it is given, so each new net is found
# from a load of the old one.
proc insert_driver { net master name point } {
  set load ""
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set load $iterm
    }
  }
  insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -location $point \
    -buffer_name $name -net_name clknet_[string range $name 3 end]
  return [$load getNet]
}

set net [[[block] findBTerm core_clk] getNet]
foreach {name point} $trunk_points {
  set net [insert_driver $net $clock_root_buffer $name $point]
}
set root_net $net
repair_clock_nets -max_wire_length $clock_max_wire
detailed_placement
estimate_parasitics -placement


# -----------------------------------------------------------------------------
# Builder's delay buffers
# -----------------------------------------------------------------------------
# The tree builder's latency balance (CTS-0033) delays early sinks with
# BUFx16f delay buffers, which the delay buffer derate of 0 does not stop.
# Ahead of a gate they run in idle: on the fifth build 44 of them took 0.64 of
# the top's 2.42 mW in idle. The builder also times a gate over a whole unit
# by the unit's tree behind it, and on the seventh build's first tree it
# delayed the free registers by about 150 ps to meet the configuration and
# queue registers (84 delay buffers; free registers' mean 683 ps at SS). All
# of them are taken out here: the unit gates are fed early and the balance
# below puts the delay behind the gates, where it stops with them, and ahead
# of a free leaf only where the leaf is still early.
proc remove_clock_buffer { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[net_driver_of $inst] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set removable {}
foreach inst [[block] getInsts] {
  if { [string match *delaybuf_* [$inst getName]] && [is_buffer $inst] } {
    lappend removable [$inst getName]
  }
}
foreach name $removable {
  remove_clock_buffer [[block] findInst $name]
}
note "builder's delay buffers: [llength $removable] removed"
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Long leaves split
# -----------------------------------------------------------------------------
# The builder keeps some leaves as one cluster over 40 to 100 um although it is
# given a diameter of 20 um; on the fifth build three such leaves of 9 to 12
# flops gave 71 ps of clock slew at TT against 60 ps. A leaf buffer whose
# sinks span more than the limit is cloned: its sinks are cut at the median
# of the longer side until each group spans no more than the limit, and each
# group past the first gets a copy of the leaf buffer, fed from the same net
# and placed at the group's centre. This comes before the free buffers are
# sized, so that the copies are sized with the rest.
proc split_groups { sinks limit } {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { max($width, $height) <= $limit || [llength $sinks] < 2 } {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_groups [lrange $sorted $half end] $limit]]
}

set split_count 0
set moved 0
set split_buffers 0
set limit [um $clock_leaf_span]
foreach net [[block] getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [net_driver $net]
  if { $driver eq "" || ![is_buffer [$driver getInst]] } {
    continue
  }
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] || [[$inst getMaster] isBlock] } {
      set leaf 0
      break
    }
    lappend sinks [list $iterm {*}[iterm_centre $iterm]]
  }
  if { !$leaf || [llength $sinks] < 2 } {
    continue
  }
  set groups [split_groups $sinks $limit]
  if { [llength $groups] < 2 } {
    # A leaf buffer left far from its sinks drives the whole distance
    # itself: on the fifth build one stood 50 um north of the
    # synchronizers that it clocked (71 ps at TT). It moves to their centre.
    set n [llength $sinks]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / $n}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / $n}]
    lassign [[$driver getInst] getLocation] bx by
    if { abs($bx - $x) + abs($by - $y) > $limit / 2 } {
      [$driver getInst] setLocation $x $y
      incr moved
    }
    continue
  }
  incr split_count
  set leaf_buffer [$driver getInst]
  set input [[$leaf_buffer findITerm A] getNet]
  set master [[$leaf_buffer getMaster] getName]
  set first 1
  foreach group $groups {
    set n [llength $group]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / $n}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / $n}]
    if { $first } {
      $leaf_buffer setLocation $x $y
      set first 0
      continue
    }
    set copy [clock_buffer $master clksplit_$split_buffers $input $x $y]
    set output [[$copy findITerm Y] getNet]
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $output
    }
    incr split_buffers
  }
}
note "leaves over [format %.0f $clock_leaf_span] um: $split_count split with $split_buffers copies of their leaf buffers; $moved leaf buffers moved to their sinks"
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Free buffers sized down
# -----------------------------------------------------------------------------
# The builder gives every tree buffer a BUFx16f, whose internal power alone is
# about 8 uW at 1.1 GHz at TT, twice a BUFx8's. The buffers ahead of the gates
# and of the free registers never stop, so each takes the smallest master
# that keeps the slew at all its loads within the target. The gated trees
# keep their masters.
proc max_load_slew { inst } {
  set worst 0.0
  foreach iterm [[[net_driver_of $inst] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set slew [get_property [get_pins [iterm_name $iterm]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

set free_buffers {}
foreach clock {core_clk fabric_clk} {
  foreach net [ungated_nets $clock] {
    set driver [net_driver $net]
    if { $driver ne "" && [is_buffer [$driver getInst]] &&
         ![string match clktrunk* [[$driver getInst] getName]] &&
         ![string match clkroot* [[$driver getInst] getName]] } {
      lappend free_buffers [$driver getInst]
    }
  }
}
set masters [lsort -unique [lmap inst $free_buffers {[$inst getMaster] getName}]]

# A swapped master leaves the nets on its pins without wire parasitics until
# they are estimated again (a BUFx4f read 37 ps where it drove 129 ps), so
# all open buffers take one master at a time, the whole block is estimated
# once, and each buffer within the target keeps that master. A buffer that a
# later step pushes over the target (a larger load, a slower input) steps up
# again, round by round.
proc swap_to { inst master } {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

set ladder [concat $clock_free_buffers $clock_root_buffer]
set original {}
set open {}
foreach inst $free_buffers {
  dict set original [$inst getName] [[$inst getMaster] getName]
  lappend open $inst
}
foreach master $clock_free_buffers {
  set tried {}
  foreach inst $open {
    set limit [lsearch $ladder [dict get $original [$inst getName]]]
    if { [lsearch $ladder $master] < $limit } {
      swap_to $inst $master
      lappend tried $inst
    }
  }
  if { ![llength $tried] } {
    break
  }
  estimate_parasitics -placement
  set next {}
  foreach inst $open {
    if { [lsearch $tried $inst] < 0 || [max_load_slew $inst] > $clock_free_slew } {
      lappend next $inst
    }
  }
  set open $next
}
foreach inst $open {
  swap_to $inst [dict get $original [$inst getName]]
}
for { set round 1 } { $round <= 6 } { incr round } {
  estimate_parasitics -placement
  set raised 0
  foreach inst $free_buffers {
    set master [[$inst getMaster] getName]
    set rank [lsearch $ladder $master]
    if { $master ne [dict get $original [$inst getName]] && [max_load_slew $inst] > $clock_free_slew } {
      swap_to $inst [lindex $ladder [expr {$rank + 1}]]
      incr raised
    }
  }
  if { !$raised } {
    break
  }
}
estimate_parasitics -placement
set sized 0
set worst 0.0
foreach inst $free_buffers {
  if { [[$inst getMaster] getName] ne [dict get $original [$inst getName]] } {
    incr sized
  }
  set slew [max_load_slew $inst]
  if { $slew > $worst } {
    set worst $slew
    set worst_name [$inst getName]
  }
}
if { $worst > $clock_free_slew } {
  note [format "free tree: worst load slew at the output of %s" $worst_name]
}
note [format "free tree buffers: %d (%s), %d sized down within %.0f ps; worst load slew %.1f ps at the slow corner" \
  [llength $free_buffers] $masters $sized $clock_free_slew $worst]
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Clock slew
# -----------------------------------------------------------------------------
# The sizing above and the leaf split reach only the buffers ahead of the
# gates and nets that drive registers alone. On the seventh build a builder
# net behind a gate, with 40 ps of wire, left three register clock pins at
# 98 ps of slew at TT against 60 ps. Every tree buffer whose loads see more
# than the limit at the slow corner steps up the ladder, before the balance
# below times the tree. The trunk and its wire repeaters are left as built.
proc clock_tree_buffers { } {
  set found {}
  foreach port {core_clk fabric_clk} {
    set queue [list [[[block] findBTerm $port] getNet]]
    while { [llength $queue] } {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [is_buffer $inst] } {
          if { ![regexp {^(clktrunk|clkroot|wire|max_length)} [$inst getName]] } {
            lappend found $inst
          }
          lappend queue [[net_driver_of $inst] getNet]
        } elseif { [is_clock_gate $inst] && [[$inst findITerm GCLK] getNet] ne "NULL" } {
          lappend queue [[$inst findITerm GCLK] getNet]
        }
      }
    }
  }
  return $found
}

# A buffer already at the top of the ladder moves to its loads' centre once.
set clock_slew_limit 70.0
set stepped 0
set centred {}
for { set round 1 } { $round <= 4 } { incr round } {
  set raised 0
  foreach inst [clock_tree_buffers] {
    if { [max_load_slew $inst] <= $clock_slew_limit } {
      continue
    }
    set rank [lsearch $ladder [[$inst getMaster] getName]]
    if { $rank >= 0 && $rank < [llength $ladder] - 1 } {
      swap_to $inst [lindex $ladder [expr {$rank + 1}]]
      incr raised
    } elseif { [lsearch -exact $centred [$inst getName]] < 0 } {
      set xs {}
      set ys {}
      foreach iterm [[[net_driver_of $inst] getNet] getITerms] {
        if { [$iterm isInputSignal] } {
          lassign [iterm_centre $iterm] x y
          lappend xs $x
          lappend ys $y
        }
      }
      set n [llength $xs]
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / $n)}] [expr {int([tcl::mathop::+ {*}$ys] / $n)}]
      lappend centred [$inst getName]
      incr raised
    }
  }
  incr stepped $raised
  if { !$raised } {
    break
  }
  estimate_parasitics -placement
}
set worst 0.0
set worst_name ""
foreach inst [clock_tree_buffers] {
  set slew [max_load_slew $inst]
  if { $slew > $worst } {
    set worst $slew
    set worst_name [$inst getName]
  }
}
note [format "clock slew: %d steps up, %d buffers centred; worst load slew %.1f ps at the slow corner (%s)" \
  $stepped [llength $centred] $worst $worst_name]
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Registers on trunk nets
# -----------------------------------------------------------------------------
# The tree builder leaves a register now and then on a net that also drives
# tree buffers. On the first routed top, one such register clock pin saw the
# trunk's slew (109.8 ps at TT against 60 ps), and the leaf balance below,
# seeing it early, put a delay buffer in front of the whole subtree. Each such
# register gets a leaf buffer of its own, at the register.
set lifted 0
foreach clock {core_clk fabric_clk} {
  set mixed {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && [is_buffer [$load getInst]] } {
        dict lappend mixed [$net getName] [list $pin $iterm]
        break
      }
    }
  }
  # The timer's own pin objects are passed on: the database writes a name
  # such as bist_fail_in\[11\] escaped, which the timer does not find (on the
  # third build two registers stayed on their trunk net that way).
  dict for {name sinks} $mixed {
    set loads {}
    set xs {}
    set ys {}
    foreach sink $sinks {
      lassign $sink pin iterm
      lappend loads $pin
      lassign [iterm_centre $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set n [llength $xs]
    set point [list [dbu [expr {[tcl::mathop::+ {*}$xs] / $n}]] [dbu [expr {[tcl::mathop::+ {*}$ys] / $n}]]]
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins $loads -location $point \
      -buffer_name clkreg_${lifted} -net_name clknet_reg_${lifted}
    incr lifted
    foreach sink $sinks {
      if { [[[lindex $sink 1] getNet] getName] eq $name } {
        error "[iterm_name [lindex $sink 1]] is still on net $name after its leaf buffer"
      }
    }
  }
}
note "registers on trunk nets: $lifted leaf buffers added"
if { $lifted } {
  detailed_placement
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Leaf balance
# -----------------------------------------------------------------------------
# The tree builder leaves the branches behind clock gates about 40 ps later
# than the free ones, which alone breaks the 100 ps skew across the
# hierarchy. Every leaf net whose registers arrive early gets a delay buffer
# between its driver and its registers, in rounds, until its mean lies within
# the tolerance of the target percentile of all leaves.
proc leaf_arrivals { clock } {
  set leaves {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set net [$iterm getNet]
    dict lappend leaves [$net getName] [get_property $pin arrival_max_rise]
  }
  return $leaves
}

proc mean { values } {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread_note { clock } {
  set all {}
  dict for {name values} [leaf_arrivals $clock] {
    lappend all {*}$values
  }
  note [format "%-10s registers %5d, arrival %6.1f to %6.1f ps, mean %6.1f ps" $clock [llength $all] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [mean $all]]
  return [mean $all]
}

# The target is taken once, from the tree as built, so that delayed leaves
# do not pull it up in later rounds.
proc balance_target { clock } {
  global clock_balance_percentile
  set weighted {}
  dict for {name values} [leaf_arrivals $clock] {
    set leaf_mean [mean $values]
    foreach value $values {
      lappend weighted $leaf_mean
    }
  }
  set weighted [lsort -real $weighted]
  set target [lindex $weighted [expr {int($clock_balance_percentile * ([llength $weighted] - 1))}]]
  # The free registers' leaves hang from the sized-down free tree and come
  # late (on the sixth build their mean lay 100 ps behind the gated leaves').
  # Delay can only be added, so the target is at least their mean, and the
  # gated leaves are delayed to meet them.
  set free {}
  dict for {name values} [leaf_arrivals $clock] {
    if { [leaf_gate [[block] findNet $name]] eq "" } {
      lappend free {*}$values
    }
  }
  if { [llength $free] } {
    set target [expr {max($target, [mean $free])}]
  }
  return $target
}

# The clock gate that a leaf net hangs from, through buffers, or "" for a
# free leaf
proc leaf_gate { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [is_clock_gate $inst] } {
      return $inst
    }
    if { ![is_buffer $inst] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } {
      return ""
    }
  }
  return ""
}

# A feed buffer's input is tried on the candidate nets (net, arrival, x, y)
# whose modelled arrival at the pin best meets the target: driver arrival, a
# fixed part and 0.3 ps per um to the driver, the fixed part corrected after
# each timed trial.
# With latest given, a trial that comes no later than it is preferred to any
# that does, so that delay buffers can make up the rest.
# A feed further than the reach counts only where no net lies within it, and
# a unit gate's own feed serves no other pin. On the clean rebuild's trial
# the lane 3 queue gate's feed took the configuration gate's feed net,
# 130 um away across the band: the placement estimate gave that wire 39 ps,
# the routes 212.8 ps of slew at SS, and both gates came late (skew 127.0 ps).
proc choose_feed { buffer pin_name target count {latest ""} } {
  global candidates clock_feed_reach
  set input [$buffer findITerm A]
  lassign [iterm_centre $input] bx by
  set fixed 25.0
  set tried {}
  set best ""
  for { set trial 0 } { $trial < $count } { incr trial } {
    set pick ""
    foreach candidate $candidates {
      lassign $candidate net arrival x y
      if { [dict exists $tried [$net getName]] || [string match clknet_unit_* [$net getName]] } {
        continue
      }
      set distance [dbu [expr {abs($x - $bx) + abs($y - $by)}]]
      set error [expr {abs($arrival + $fixed + 0.3 * $distance - $target)}]
      if { $distance > $clock_feed_reach } {
        set error [expr {$error + 1000.0}]
      }
      if { $pick eq "" || $error < [lindex $pick 0] } {
        set pick [list $error $net $arrival $distance]
      }
    }
    if { $pick eq "" } {
      break
    }
    lassign $pick error net arrival distance
    dict set tried [$net getName] 1
    if { [$input getNet] ne "NULL" } {
      $input disconnect
    }
    $input connect $net
    estimate_parasitics -placement
    set timed [pin_arrival $pin_name]
    set fixed [expr {$timed - $arrival - 0.3 * $distance}]
    set fits [expr {$latest eq "" || $timed <= $latest}]
    if { $best eq "" || ($fits && ![lindex $best 2])
         || ($fits == [lindex $best 2] && abs($timed - $target) < abs([lindex $best 1] - $target)) } {
      set best [list $net $timed $fits]
    }
    if { abs($timed - $target) < 5.0 } {
      break
    }
  }
  $input disconnect
  $input connect [lindex $best 0]
}

# Unit gates fed early.
# The configuration registers and the crossbar queues sit behind a gate over
# the whole unit, ahead of their own gates. The builder clocks such a gate
# at the leaves' latency, and its registers come the unit's own tree later:
# on the seventh build the configuration registers' late leaves came 308 ps
# after their unit gate, where the free registers' mean, without the
# builder's delay, was 343 ps. Each unit gate gets a feed buffer of its own
# at its clock pin, fed from the root net or a later free net, whose arrival
# brings the late leaves behind the gate (at the balance's percentile) to the
# target, less the tolerance, so that the balance below only adds delay. The
# target is the latest of the free registers' mean and each unit's earliest.
# A builder buffer left without loads goes.
proc gates_behind { inst } {
  set found {}
  set queue [list [[net_driver_of $inst] getNet]]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [is_buffer $load] } {
        lappend queue [[net_driver_of $load] getNet]
      } elseif { [is_clock_gate $load] } {
        lappend found $load
      }
    }
  }
  return $found
}

# Leaf nets behind a gate, through buffers and gates
proc leaves_behind { inst } {
  set leaves {}
  set queue [list [[net_driver_of $inst] getNet]]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [is_buffer $load] || [is_clock_gate $load] } {
        lappend queue [[net_driver_of $load] getNet]
      } else {
        dict set leaves [$net getName] 1
      }
    }
  }
  return [dict keys $leaves]
}

proc remove_idle_buffers { net } {
  while { $net ne "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        return
      }
    }
    set driver [net_driver $net]
    if { $driver eq "" || ![is_buffer [$driver getInst]] } {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc free_mean { leaves } {
  set free {}
  dict for {name values} $leaves {
    if { [leaf_gate [[block] findNet $name]] eq "" } {
      lappend free {*}$values
    }
  }
  return [mean $free]
}

# The late leaves behind a gate, at the balance's percentile of its registers
proc late_behind { gate leaves } {
  global clock_balance_percentile
  set means {}
  foreach name [leaves_behind $gate] {
    if { [dict exists $leaves $name] } {
      set values [dict get $leaves $name]
      set leaf_mean [mean $values]
      foreach value $values {
        lappend means $leaf_mean
      }
    }
  }
  set means [lsort -real $means]
  return [lindex $means [expr {int($clock_balance_percentile * ([llength $means] - 1))}]]
}

# The builder puts the clock gates on a macro tree and the registers on a
# tree of their own, both hung on its root net. On the seventh build the
# leaves behind the gates came about 70 ps after the free leaves beside
# them, and the balance then delayed 101 free leaves by buffers that never
# stop (0.39 mW in idle). Each tree's top buffer is found here, so that each
# tree can be delayed as a whole by a short chain at its top, the gates' tree
# ahead of the registers', and the gates' balance delay can go behind them.
set tree_tops {}
foreach iterm [$root_net getITerms] {
  if { ![$iterm isInputSignal] || ![is_buffer [$iterm getInst]] } {
    continue
  }
  set kind gates
  set queue [list [[net_driver_of [$iterm getInst]] getNet]]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set inst [$load getInst]
      if { [is_buffer $inst] } {
        lappend queue [[net_driver_of $inst] getNet]
      } elseif { ![is_clock_gate $inst] } {
        set kind registers
      }
    }
  }
  if { [dict exists $tree_tops $kind] } {
    error "two $kind trees on the root net: [iterm_name $iterm] and [dict get $tree_tops $kind]"
  }
  dict set tree_tops $kind [iterm_name $iterm]
}
note "builder's trees: [join [lmap {kind pin} $tree_tops {format {%s at %s} $kind $pin}] {, }]"

# The outermost gate that a leaf net hangs from, through buffers and gates,
# or "" for a free leaf
proc outer_gate { net } {
  set found ""
  for { set depth 0 } { $depth < 96 } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    if { [is_clock_gate $inst] } {
      set found $inst
      set net [[$inst findITerm CLK] getNet]
    } elseif { [is_buffer $inst] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
    if { $net eq "NULL" } {
      break
    }
  }
  return $found
}

# The late leaves behind the gates outside the units, at the balance's
# percentile of their registers
proc outer_gated_late { leaves unit_names } {
  global clock_balance_percentile
  set means {}
  dict for {name values} $leaves {
    set gate [outer_gate [[block] findNet $name]]
    if { $gate eq "" || [lsearch -exact $unit_names [$gate getName]] >= 0 } {
      continue
    }
    set leaf_mean [mean $values]
    foreach value $values {
      lappend means $leaf_mean
    }
  }
  if { ![llength $means] } {
    return 0.0
  }
  set means [lsort -real $means]
  return [lindex $means [expr {int($clock_balance_percentile * ([llength $means] - 1))}]]
}

set unit_gates {}
foreach inst [[block] getInsts] {
  if { [is_clock_gate $inst] && [llength [gates_behind $inst]] } {
    lappend unit_gates $inst
  }
}
if { [llength $unit_gates] } {
  # Each unit gate first takes its feed from the root net, which gives the
  # earliest that its registers can come.
  set leaves [leaf_arrivals core_clk]
  set depths {}
  set fed 0
  set target [free_mean $leaves]
  set natural $target
  foreach gate $unit_gates {
    set pin_name "[$gate getName]/CLK"
    set depth [expr {[late_behind $gate $leaves] - [pin_arrival $pin_name]}]
    set clock_pin [$gate findITerm CLK]
    set old [$clock_pin getNet]
    set feed [clock_buffer $clock_feed_buffer clkunit_$fed $root_net 0 0]
    lassign [iterm_centre $clock_pin] x y
    $feed setLocation [expr {int($x)}] [expr {int($y)}]
    $feed setPlacementStatus PLACED
    $clock_pin disconnect
    $clock_pin connect [[$feed findITerm Y] getNet]
    remove_idle_buffers $old
    dict set depths [$gate getName] [list $feed $depth]
    incr fed
  }
  estimate_parasitics -placement
  dict for {name entry} $depths {
    lassign $entry feed depth
    set earliest [expr {[pin_arrival "$name/CLK"] + $depth}]
    note [format "unit gate %s: %d gates behind, %.1f ps from its clock pin to its late leaves, which come at %.1f ps at the earliest" \
      $name [llength [gates_behind [[block] findInst $name]]] $depth $earliest]
    set target [expr {max($target, $earliest)}]
  }
  set unit_names [lmap gate $unit_gates {$gate getName}]
  # The gates outside the units hang on the gates' tree, and their late
  # leaves (at the balance's percentile) bound the target as well.
  set outer [outer_gated_late [leaf_arrivals core_clk] $unit_names]
  note [format "gates outside the units: late leaves at %.1f ps" $outer]
  set target [expr {max($target, $outer)}]
  # Each tree is delayed as a whole at its top, one buffer at a time, until
  # the free registers' mean, or the outer gates' late leaves, lie within the
  # tolerance of the target; the gate balance below then puts the rest of a
  # gate's delay behind it.
  foreach {tree load} [list registers [dict get $tree_tops registers] gates [dict get $tree_tops gates]] {
    for { set step 0 } { $step < 2 * $clock_align_steps } { incr step } {
      set leaves [leaf_arrivals core_clk]
      if { $tree eq "registers" } {
        set now [free_mean $leaves]
      } else {
        set now [outer_gated_late $leaves $unit_names]
      }
      note [format "%s' tree %d: %.1f ps against %.1f ps" $tree $step $now $target]
      if { $now >= $target - $clock_balance_tolerance } {
        break
      }
      insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $load] \
        -buffer_name clk${tree}_$step -net_name clknet_${tree}_$step
      detailed_placement
      estimate_parasitics -placement
    }
  }
  # Each unit gate is then fed, from the root net or a later free net, for
  # its late leaves to meet the target less the tolerance. The feeds are
  # chosen once both chains stand, since a chain moves the nets after it.
  set root_arrival [pin_arrival [iterm_name [net_driver $root_net]]]
  set candidates {}
  foreach net [ungated_nets core_clk] {
    set driver [net_driver $net]
    if { $driver ne "" && [pin_arrival [iterm_name $driver]] >= $root_arrival } {
      lappend candidates [list $net [pin_arrival [iterm_name $driver]] {*}[iterm_centre $driver]]
    }
  }
  # Each unit gate takes the feed that brings it closest to its time without
  # coming later than the tolerance, and delay buffers at its clock pin make
  # up the rest. On the first build of the per-lane queue gates the feeds
  # alone left the configuration registers' gate at 142.6 ps for 187.1 ps,
  # and global route read a hold of -69.6 ps at FF on a scan hop from those
  # registers to a register of the gates' tree, clocked 128 ps apart; with
  # delay buffers alone two queue gates came 23 and 29 ps late.
  set unit_delays 0
  dict for {name entry} $depths {
    lassign $entry feed depth
    set wanted [expr {$target - $depth - $clock_balance_tolerance}]
    choose_feed $feed "$name/CLK" $wanted $clock_feed_candidates [expr {$wanted + $clock_balance_tolerance}]
    set clock_pin [[[block] findInst $name] findITerm CLK]
    while { [pin_arrival "$name/CLK"] < $wanted - $clock_balance_tolerance && $unit_delays < 4 * $clock_align_steps } {
      lassign [iterm_centre $clock_pin] x y
      set delay [clock_buffer $clock_delay_buffer clkunitdelay_$unit_delays [$clock_pin getNet] [expr {int($x)}] [expr {int($y)}]]
      $clock_pin disconnect
      $clock_pin connect [[$delay findITerm Y] getNet]
      incr unit_delays
      estimate_parasitics -placement
    }
    note [format "unit gate %s: clock pin at %.1f ps (wanted %.1f)" $name [pin_arrival "$name/CLK"] $wanted]
  }
  note "unit gates: $unit_delays delay buffers at their clock pins"
  detailed_placement
  estimate_parasitics -placement
  note [format "unit gates: target %.1f ps, free registers' mean %.1f ps before the chains" $target $natural]
}


# Gate balance: a gate whose latest leaf lies more than the tolerance ahead
# of the target gets a delay buffer right behind it, in rounds, so that the
# delay that the builder put ahead of the gates now stops with them, and one
# buffer serves all the gate's leaves.
# A unit gate's delay would move all the gates behind it as well, which the
# same round delays on their own, so the registers right behind a unit gate
# are left to the leaf balance.
set unit_names [lmap gate $unit_gates {$gate getName}]
set targets {}
set gate_delays 0
foreach clock {core_clk fabric_clk} {
  spread_note $clock
  set target [balance_target $clock]
  dict set targets $clock $target
  for { set round 1 } { $round <= $clock_balance_rounds } { incr round } {
    set latest {}
    dict for {name values} [leaf_arrivals $clock] {
      set gate [leaf_gate [[block] findNet $name]]
      if { $gate eq "" || [lsearch -exact $unit_names [$gate getName]] >= 0 } {
        continue
      }
      set key [$gate getName]
      set leaf_mean [mean $values]
      if { ![dict exists $latest $key] || $leaf_mean > [dict get $latest $key] } {
        dict set latest $key $leaf_mean
      }
    }
    set early 0
    dict for {key leaf_mean} $latest {
      if { $leaf_mean < $target - $clock_balance_tolerance } {
        set output [[net_driver_of [[block] findInst $key]] getNet]
        insert_buffer -buffer_cell $clock_delay_buffer -net [get_nets [$output getName]] \
          -buffer_name clkgate_delay_${gate_delays} -net_name clknet_gate_delay_${gate_delays}
        incr gate_delays
        incr early
      }
    }
    note [format "%-10s gate round %d: target %6.1f ps, %d early gates delayed" $clock $round $target $early]
    if { !$early } {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

set inserted 0
foreach clock {core_clk fabric_clk} {
  spread_note $clock
  set target [dict get $targets $clock]

  # A delay buffer takes the master of the buffer that drove the leaf, so that
  # the leaf keeps the slew that the tree was built for. On the third top
  # build a BUFx6f in front of a leaf of a BUFx16f left five register clock
  # pins at 69.5 to 85.8 ps at TT, against 60 ps.
  for { set round 1 } { $round <= $clock_balance_rounds } { incr round } {
    set early 0
    dict for {name values} [leaf_arrivals $clock] {
      if { [mean $values] < $target - $clock_balance_tolerance } {
        set delay_master $clock_delay_buffer
        set driver [net_driver [[block] findNet $name]]
        if { $driver ne "" && [is_buffer [$driver getInst]] } {
          set delay_master [[[$driver getInst] getMaster] getName]
        }
        insert_buffer -buffer_cell $delay_master -net [get_nets $name] \
          -buffer_name clkdelay_${inserted} -net_name clknet_delay_${inserted}
        incr inserted
        incr early
      }
    }
    note [format "%-10s round %d: target %6.1f ps, %d early leaves delayed" $clock $round $target $early]
    if { !$early } {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  spread_note $clock
}

# -----------------------------------------------------------------------------
# Lane branch
# -----------------------------------------------------------------------------
# The lanes are fed from the root through a branch of their own: one buffer
# for the two lanes of each column, at the band centre below their pins, and
# one buffer at each lane pin, just outside the lane edge. Lanes 0 and 2 and
# lanes 1 and 3 face each other across the band, so each column's two feeds
# are equally far from its buffer.
proc place_outside { buffer macro pin } {
  global lane_halo
  set box [$macro getBBox]
  lassign [iterm_centre $pin] x y
  set gap [um [expr {$lane_halo + 0.6}]]
  set width [[$buffer getMaster] getWidth]
  set edges [list \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap - $width}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y] \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap - [[$buffer getMaster] getHeight]}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]]]
  set best ""
  foreach {distance place} $edges {
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $place]
    }
  }
  lassign [lindex $best 1] bx by
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
}


set tree_loads {}
foreach iterm [$root_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend tree_loads [iterm_name $iterm]
  }
}

set lane_pins {}
foreach column {0 1} pair [list [list [lindex $lane_instances 0] [lindex $lane_instances 2]] \
                               [list [lindex $lane_instances 1] [lindex $lane_instances 3]]] {
  set xs {}
  foreach name $pair {
    set pin [[[block] findInst $name] findITerm core_clk]
    lappend xs [lindex [iterm_centre $pin] 0]
  }
  set column_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
  set side [clock_buffer $clock_feed_buffer clklanes_$column $root_net $column_x [um $band_y]]
  foreach name $pair {
    set macro [[block] findInst $name]
    set pin [$macro findITerm core_clk]
    set feed [clock_buffer $clock_feed_buffer clkfeed_$name [[$side findITerm Y] getNet] 0 0]
    place_outside $feed $macro $pin
    $pin connect [[$feed findITerm Y] getNet]
    lappend lane_pins "$name/core_clk"
  }
}
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Lane alignment
# -----------------------------------------------------------------------------
# The lane registers sit the lane's own latency behind its pin. Whichever
# side is early, the top's tree or the lane branch, gets one more delay buffer
# right after the root, until the lane registers' mean lies within the
# tolerance of the top registers' mean.
proc alignment { } {
  global lane_pins lane_latency
  set pins {}
  foreach pin $lane_pins {
    lappend pins [expr {[pin_arrival $pin] + [dict get $lane_latency slow]}]
  }
  return [list [mean $pins] [mean_register_arrival core_clk]]
}

proc mean_register_arrival { clock } {
  set values {}
  dict for {name arrivals} [leaf_arrivals $clock] {
    lappend values {*}$arrivals
  }
  return [mean $values]
}

set chains [dict create tree [list $root_net $tree_loads] lanes [list $root_net {clklanes_0/A clklanes_1/A}]]
for { set step 0 } { $step < $clock_align_steps } { incr step } {
  lassign [alignment] lanes_mean tree_mean
  note [format "alignment %d: lane registers %6.1f ps, top registers %6.1f ps" $step $lanes_mean $tree_mean]
  if { abs($lanes_mean - $tree_mean) <= $clock_align_tolerance } {
    break
  }
  set side [expr {$lanes_mean > $tree_mean ? "tree" : "lanes"}]
  lassign [dict get $chains $side] net loads
  insert_buffer -buffer_cell $clock_feed_buffer -load_pins [get_pins $loads] \
    -buffer_name clkalign_${side}_$step -net_name clknet_align_${side}_$step
  set first [lindex $loads 0]
  set net [[[[block] findInst [file dirname $first]] findITerm [file tail $first]] getNet]
  dict set chains $side [list $net $loads]
  detailed_placement
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Master list SRAM feeds
# -----------------------------------------------------------------------------
# Each SRAM clock pin gets a buffer of its own just outside its pin edge, fed
# from the ungated tree net whose arrival best meets the top registers' mean.
# Trials time the pin and correct the delay model (driver arrival, a fixed
# part and 0.3 ps per um to the driver) before the next candidate is chosen.
set lane_branch [list clknet_lanes_0 clknet_lanes_1]
set candidates {}
foreach net [ungated_nets core_clk] {
  set driver [net_driver $net]
  if { $driver ne "" && ![string match clknet_lanes_* [$net getName]] &&
       ![string match clknet_feed_* [$net getName]] && ![string match clknet_align_lanes* [$net getName]] } {
    lappend candidates [list $net [pin_arrival [iterm_name $driver]] {*}[iterm_centre $driver]]
  }
}

set register_mean [mean_register_arrival core_clk]
set list_pins {}
dict for {name entry} $held {
  lassign $entry pin_name original
  set macro [[block] findInst $name]
  if { [[$macro getMaster] getName] ne $list_master } {
    continue
  }
  set pin [$macro findITerm $pin_name]
  set feed [clock_buffer $clock_feed_buffer clkfeed_[string map {/ _} $name] "" 0 0]
  place_outside $feed $macro $pin
  $pin connect [[$feed findITerm Y] getNet]
  choose_feed $feed "$name/$pin_name" $register_mean $clock_feed_candidates
  lappend list_pins [list $feed "$name/$pin_name"]
}
detailed_placement
estimate_parasitics -placement

# Legalization moves the feeds, so one that lands more than 10 ps off is
# chosen once more.
foreach entry $list_pins {
  lassign $entry feed pin_name
  if { abs([pin_arrival $pin_name] - $register_mean) > 10.0 } {
    choose_feed $feed $pin_name $register_mean $clock_feed_candidates
  }
}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Clock report
# -----------------------------------------------------------------------------
set net [[[block] findBTerm core_clk] getNet]
note "core_clk trunk:"
while { 1 } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    break
  }
  set inst [[lindex $loads 0] getInst]
  lassign [$inst getLocation] x y
  note [format "  %-24s %-22s at %7.2f %7.2f um, output %6.1f ps" [$inst getName] [[$inst getMaster] getName] \
    [dbu $x] [dbu $y] [pin_arrival [iterm_name [net_driver_of $inst]]]]
  set net [[net_driver_of $inst] getNet]
}
spread_note core_clk
spread_note fabric_clk
note "macro clock pins (slow corner):"
foreach pin $lane_pins {
  set arrival [pin_arrival $pin]
  note [format "  %-48s %6.1f ps, lane registers %6.1f ps (%+.1f against the top)" $pin $arrival \
    [expr {$arrival + [dict get $lane_latency slow]}] \
    [expr {$arrival + [dict get $lane_latency slow] - $register_mean}]]
}
foreach entry $list_pins {
  set pin [lindex $entry 1]
  set arrival [pin_arrival $pin]
  note [format "  %-48s %6.1f ps (%+.1f against the top)" $pin $arrival [expr {$arrival - $register_mean}]]
}

close $summary
save_stage 4_1_clock_tree
