# =============================================================================
# eco.tcl : flavour swaps chosen on extracted parasitics
# =============================================================================

source flow/quezon_hdec/load.tcl
load_stage 5_2_route_fix clocked
source flow/quezon_hdec/swaps.tcl
set reports $build_dir/reports
file mkdir $reports

# -----------------------------------------------------------------------------
# Extracted parasitics, read once for each corner
# -----------------------------------------------------------------------------
# The kit has one set of extraction rules, read for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_eco.spef
}

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts [format "Routed: setup %.1f ps, hold %.1f ps" [worst max] [worst min]]

# -----------------------------------------------------------------------------
# Threshold voltage swaps
# -----------------------------------------------------------------------------
# A swap is kept only where the other check stays this many ps clear, and the
# swaps stop after a few passes.
set eco_guard  5
set eco_passes 4
set swapped [dict create]

# -----------------------------------------------------------------------------
# Leakage recovery
# -----------------------------------------------------------------------------
# SLVT leaks about ten times as much as LVT, and LVT ten times as much as RVT
# (BUFx2 at TT: 10.4, 1.15 and 0.12 nW). On the tenth top build 7,053 of the
# top's SLVT cells had over 100 ps of setup slack at SS, and leakage was
# 0.153 mW of the top's own 1.232 mW in idle, which missed the 15% idle limit
# at 15.7% of its peak. So, before the passes, a cell of the data path takes
# the next slower flavour where its output has room: SLVT over leak_slack_sl
# ps of setup slack, combinational LVT over leak_slack_l ps. A flop takes RVT
# where its outputs and its data and scan inputs all have leak_slack_l ps of
# setup slack and its inputs leak_hold_flop ps of hold slack, since an RVT
# flop holds longer. Clock gates and the cells of clock nets keep theirs.
# Where an endpoint then falls under leak_floor, the cells of its worst path
# get their flavours back, until none is left. A slower gate only adds to
# hold. With LVT flops kept and 250 ps for LVT gates, the tenth top build's
# own idle share came to 15.03% (1.147 of 7.633 mW) in power runs.
set leak_slack_sl  100.0
set leak_slack_l   200.0
set leak_hold_flop 15.0
set leak_floor     10.0
set leak_rounds    8

proc leak_twin { inst } {
  global leak_slack_sl leak_slack_l leak_hold_flop
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [regexp {^(ICG|TAP|FILL|DECAP|TIE)} $name] } {
    return ""
  }
  if { ![regexp {_ASAP7_75t_(SL|L)$} $name -> flavour] } {
    return ""
  }
  set worst 1e30
  if { [$master isSequential] } {
    if { $flavour ne "L" || ![string match SDF* $name] } {
      return ""
    }
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
      if { [get_property $pin lib_pin_name] in {CLK SE} } {
        continue
      }
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      if { $setup eq "" || $hold eq "" || $hold <= $leak_hold_flop } {
        return ""
      }
      if { $setup < $worst } {
        set worst $setup
      }
    }
  }
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    if { [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" } {
      return ""
    }
    set slack [get_property $pin slack_max]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  set limit [expr {$flavour eq "SL" ? $leak_slack_sl : $leak_slack_l}]
  if { $worst >= 1e29 || $worst <= $limit } {
    return ""
  }
  return [flavour_twin $master -1]
}

set leaked [dict create]
foreach inst [get_cells *] {
  if { [catch { leak_twin $inst } twin] } {
    continue
  }
  if { $twin eq "" } {
    continue
  }
  set db_inst [sta::sta_to_db_inst $inst]
  dict set leaked [$db_inst getName] [list $db_inst [$db_inst getMaster]]
}
dict for {name entry} $leaked {
  lassign $entry db_inst master
  $db_inst swapMaster [flavour_twin $master -1]
}
puts [format "eco leakage: %d cells to a slower flavour, setup %.1f ps, hold %.1f ps" \
  [dict size $leaked] [worst max] [worst min]]
for { set round 1 } { $round <= $leak_rounds } { incr round } {
  set back 0
  foreach failing [failing_endpoints max $leak_floor] {
    lassign $failing endpoint scene
    set path [find_timing_paths -path_delay max -scenes $scene -to $endpoint]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      set db_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set name [$db_inst getName]
      if { [dict exists $leaked $name] } {
        $db_inst swapMaster [lindex [dict get $leaked $name] 1]
        dict unset leaked $name
        incr back
      }
    }
  }
  puts [format "eco leakage round %d: %d cells back, setup %.1f ps, hold %.1f ps" \
    $round $back [worst max] [worst min]]
  if { !$back } {
    break
  }
}

dict for {name entry} $leaked {
  lassign $entry db_inst master
  dict set swapped $name [[$db_inst getMaster] getName]
}
puts "eco leakage: [dict size $leaked] cells kept in a slower flavour"
for { set pass 1 } { $pass <= $eco_passes && ([worst max] < 0 || [worst min] < $eco_hold_floor) } { incr pass } {
  set swaps [swap_pass min $eco_hold_floor $eco_guard]
  incr swaps [swap_pass max 0 [expr {$eco_hold_floor + $eco_guard}]]
  puts [format "eco pass %d: %d swaps, setup %.1f ps, hold %.1f ps" $pass $swaps [worst max] [worst min]]
  if { !$swaps } {
    break
  }
}

# -----------------------------------------------------------------------------
# Unit gates
# -----------------------------------------------------------------------------
# Each unit gate drives its unit's whole tree, and the configuration
# registers' gate in LVT set the late end of the core clock: its output edge
# took 129.6 ps at SS and its latest register 540.8 ps, against 428.9 ps for
# the earliest of the top's, so the skew across the hierarchy came to
# 112.0 ps on the tenth top build. In SLVT that gate brings it to 97.7 ps,
# with setup and hold at sign-off unchanged (+4.5 and +3.8 ps), both timed on
# that build's netlist and parasitics. The swaps are listed only, after the
# passes, since this session's timing went wrong after a gate swap (above);
# the sign-off run times them.
# The database keeps the generate blocks' brackets escaped.
set unit_gates {u_core_regs/u_cfg_gate/u_icg}
for { set lane 0 } { $lane < 4 } { incr lane } {
  lappend unit_gates [format {u_xbar/g_lane\[%d\].u_queue_gate/u_icg} $lane]
}
foreach name $unit_gates {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "eco: no unit gate $name"
  }
  set twin [flavour_twin [$inst getMaster] 1]
  if { [dict exists $swapped $name] || $twin eq "" } {
    continue
  }
  puts "eco: $name [[$inst getMaster] getName] -> [$twin getName] (unit gate)"
  dict set swapped $name [$twin getName]
}

# -----------------------------------------------------------------------------
# Reports and the swap list
# -----------------------------------------------------------------------------
# Extraction has dropped the router's patches from this session's database,
# so only the swaps are written. eco_apply.tcl makes them on the routed
# database as it was read.
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input fanout} -format full_clock_expanded > $reports/5_3_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input fanout} -format full_clock_expanded > $reports/5_3_hold.rpt

# -----------------------------------------------------------------------------
# Hold endpoints left for buffers
# -----------------------------------------------------------------------------
# A hold miss that no flavour swap can reach (a path of RVT hold buffers, or a
# scan hop) takes hold buffers in the next stage: one for each eco_hold_step
# ps that it lacks of the floor at FF. On the tenth top build one buffer each
# left a scan hop 0.7 ps short at sign-off, from -12.6 ps here.
# Each buffer costs about eco_hold_ss_step ps at SS on every path through the
# pin that takes it. The clean rebuild put five buffers on the data pins of
# u_core_regs/first_region[*], whose setup slack of over 25 ps was taken as
# room, and its sign-off run read setup -84.3 ps at SS at 12 such endpoints
# (five buffers, about 146 ps at SS). So the buffers go on the pin of the
# hold path nearest its endpoint whose worst setup slack at SS takes them all
# with eco_hold_setup_guard ps to spare: where the short path leaves the long
# one, the buffers delay the short path alone. A miss that no pin of its path
# can take is listed and left to the sign-off run.
set eco_hold_step        8.0
set eco_hold_ss_step     30.0
set eco_hold_setup_guard 10.0

# Input pins of a hold path, from its endpoint back to the launching
# register's output net; a launching register's clock pin is not among them.
proc hold_path_pins { path } {
  set end_name [get_full_name [get_property $path endpoint]]
  set pins {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] || [get_property $pin direction] ne "input" } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [[$inst getMaster] isSequential] && [get_full_name $pin] ne $end_name } {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
      continue
    }
    set pins [linsert $pins 0 $pin]
  }
  return $pins
}

# An endpoint can miss hold on several paths: the read path's first stage
# registers take the value of any of 96 configuration registers through one
# AND-OR tree. Up to eco_hold_paths of its missing paths are taken, the worst
# first; a path is passed over where one of its pins already takes as many
# buffers as it needs.
set eco_hold_paths 24
set holds {}
set left 0
foreach failing [failing_endpoints min $eco_hold_floor] {
  lassign $failing endpoint scene
  # A later timing query frees the paths found here, so each is read out
  # before any pin's slack is asked for.
  set found {}
  foreach path [find_timing_paths -path_delay min -scenes $scene -to $endpoint -group_path_count $eco_hold_paths \
                  -endpoint_path_count $eco_hold_paths -unique_paths_to_endpoint -slack_max $eco_hold_floor] {
    lappend found [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                     [hold_path_pins $path]]
  }
  foreach entry $found {
    lassign $entry hold start pins
    set count [expr {max(1, int(ceil(($eco_hold_floor - $hold) / $eco_hold_step)))}]
    set need [expr {$count * $eco_hold_ss_step + $eco_hold_setup_guard}]
    set covered 0
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set key "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
      if { [dict exists $holds $key] && [dict get $holds $key] >= $count } {
        set covered 1
        break
      }
    }
    if { $covered } {
      continue
    }
    set chosen ""
    foreach pin $pins {
      set setup [get_property $pin slack_max]
      if { [string is double -strict $setup] && $setup >= $need } {
        set chosen $pin
        break
      }
    }
    if { $chosen eq "" } {
      puts [format "eco: hold %.1f ps at %s from %s left, no pin of its path has %.1f ps of setup for %d buffers" \
        $hold [get_full_name $endpoint] $start $need $count]
      incr left
      continue
    }
    set iterm [sta::sta_to_db_pin $chosen]
    set key "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    puts [format "eco: hold %.1f ps at %s (%s) from %s takes %d hold buffers at %s, setup there %.1f ps" \
      $hold [get_full_name $endpoint] $scene $start $count \
      [get_full_name $chosen] [get_property $chosen slack_max]]
    dict set holds $key $count
  }
}
set total 0
dict for {key count} $holds {
  incr total $count
}
puts "eco: [dict size $holds] pins take $total hold buffers, $left hold paths left"
set file [open $build_dir/5_3_eco.holds w]
dict for {key count} $holds {
  puts $file "$key $count"
}
close $file

# -----------------------------------------------------------------------------
# Nets over their slew limit
# -----------------------------------------------------------------------------
# Repair at global route leaves a margin for slew, but a detailed route can
# still take a net over: on the eleventh top build the net of
# u_core_regs/select_region[0] (a flop of x1 drive with 8 loads) reached
# 455 ps at SS against the 320 ps limit, with the flop in RVT or LVT. The
# driver of each such net gets a buffer in the next stage, which takes over
# all of its loads.
proc slew_violators { } {
  tee -variable text -quiet { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if { ![string match "*(VIOLATED)*" $line] } {
      continue
    }
    if { ![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)\s*$} $line -> pin] } {
      error "eco: unread slew line '$line'"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}
proc slew_drivers { pins } {
  set block [ord::get_db_block]
  set drivers {}
  foreach pin $pins {
    if { ![regexp {^(.*)/([^/]+)$} $pin -> inst_name term] } {
      puts "eco: slew over the limit at the port $pin, left"
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if { $inst eq "NULL" || [$inst findITerm $term] eq "NULL" } {
      error "eco: slew pin $pin matches nothing"
    }
    set net [[$inst findITerm $term] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      error "eco: the net [$net getName] over its slew limit has no driving cell"
    }
    lappend drivers "[[$driver getInst] getName] [[$driver getMTerm] getName]"
  }
  return [lsort -unique $drivers]
}
set slews [slew_drivers [slew_violators]]
set file [open $build_dir/5_3_eco.slews w]
foreach driver $slews {
  puts "eco: slew over the limit on the net of [join $driver /], takes a buffer"
  puts $file $driver
}
close $file

set file [open $build_dir/5_3_eco.swaps w]
dict for {name master} $swapped {
  puts $file "$name $master"
}
close $file
puts "eco: [dict size $swapped] cells swapped"
