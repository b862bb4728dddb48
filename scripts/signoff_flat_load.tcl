# =============================================================================
# signoff_flat_load.tcl : both levels read flat into sta
# =============================================================================
# Sourced by signoff_flat_timing.tcl and signoff_skew.tcl. The FLAT_* settings
# are described in doc/checks.rst.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc finish {verdict text} {
  puts "$verdict $::check $::mode/$::corner: $text"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc need {path what} {
  if {![file isfile $path]} {
    finish FAIL "no $what ($path)"
  }
  return $path
}

set corner   [setting FLAT_CORNER ""]
set mode     [setting FLAT_MODE func]
set lane_dir [setting FLAT_LANE_DIR build/signoff/hdec_lane]
set top_dir  [setting FLAT_TOP_DIR build/signoff/quezon_hdec]
set sdc      [setting FLAT_SDC constraints/quezon_hdec.$mode.sdc]
set trial    [setting FLAT_TRIAL 0]
if {$corner ni {SS TT FF}} {
  finish FAIL "FLAT_CORNER must be SS, TT or FF"
}

set lane_netlist [need $lane_dir/layout/final.v "lane netlist"]
set top_netlist  [need $top_dir/layout/final.v "top netlist"]
need $sdc "SDC for mode $mode"
if {!$trial} {
  set lane_spef [need $lane_dir/parasitics/$corner.spef "lane parasitics"]
  set top_spef  [need $top_dir/parasitics/$corner.spef "top parasitics"]
}

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
# OpenSTA passes no rising edge through an ICG whose test or enable pin is
# held at 1, which leaves every gated register untimed in shift mode. A
# run-time copy of each SEQ view drops the condition on that arc.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set copies build/checks/liberty
file mkdir $copies
set groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}

foreach vt {L R SL} {
  foreach {group release} $groups {
    set lib asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
    if {$group eq "SEQ"} {
      if {![file exists $copies/$lib]} {
        set stream [open $kit/$lib]
        set text [read $stream]
        close $stream
        regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text
        set stream [open $copies/$lib.part w]
        puts -nonewline $stream $text
        close $stream
        file rename -force $copies/$lib.part $copies/$lib
      }
      read_liberty $copies/$lib
    } else {
      read_liberty $kit/$lib
    }
  }
}

# The SRAMs have a typical view only, which serves every corner.
read_liberty $kit/fakeram_256x64.lib
read_liberty $kit/fakeram_256x128.lib

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
read_verilog $lane_netlist
read_verilog $top_netlist
link_design quezon_hdec

set lanes [get_cells -filter "ref_name == hdec_lane" *]
if {[llength $lanes] != 4} {
  finish FAIL "the top holds [llength $lanes] hdec_lane instances, not 4"
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The extractor writes flat names such as u_core_regs/net11024, whose '/' is
# part of the name, under the divider '|'. OpenSTA keeps those names as
# u_core_regs\/net11024 once it has read the netlist, and finds none of them
# through the SPEF's divider. A run-time copy escapes every '/' and then
# writes each '|' as the divider '/'.
set spef_copies build/checks/flat_spef
file mkdir $spef_copies

proc read_parasitics {spef name args} {
  global spef_copies
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  if {$divider ni {| /}} {
    finish FAIL "unparsed divider '$divider' in $spef"
  }
  set copy $spef
  if {$divider eq "|"} {
    set copy $spef_copies/$name
    exec sed -e {s|/|\\/|g} -e {s/|/\//g} $spef > $copy.part
    file rename -force $copy.part $copy
  }
  read_spef {*}$args $copy
}

if {!$trial} {
  read_parasitics $top_spef top_$corner.spef
  foreach lane $lanes {
    read_parasitics $lane_spef lane_$corner.spef -path [get_full_name $lane]
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  # A driver without parasitics is timed with no wire at all, which hides
  # misses, so the check stops on any that drives a load. A port or tie cell
  # that drives nothing has no net in the SPEF and is counted apart.
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)$} \
          $annotation -> unannotated listed partial partial_listed]} {
    finish FAIL "unparsed parasitic annotation report"
  }
  set loaded {}
  set unloaded 0
  set names [expr {$unannotated > 0 ? [split [string trim $listed] \n] : {}}]
  if {[llength $names] != $unannotated} {
    finish FAIL "unparsed parasitic annotation report: $unannotated drivers counted, [llength $names] listed"
  }
  foreach name $names {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      finish FAIL "unparsed unannotated driver '$name'"
    }
    set loads 0
    if {$net ne ""} {
      foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] in {input inout}} {
          incr loads
        }
      }
      foreach other [get_ports -quiet -of_objects $net] {
        if {[get_property $other direction] in {output inout}} {
          incr loads
        }
      }
    }
    if {$loads} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  puts "parasitics: $unannotated drivers unannotated, $unloaded of them with no load; $partial partially annotated"
  if {[llength $loaded] > 0} {
    finish FAIL "[llength $loaded] drivers with loads have no parasitics from the SPEF files (first [lindex $loaded 0])"
  }
  if {$partial > 0} {
    finish FAIL "$partial drivers are only partly annotated from the SPEF files (first [lindex [string trim $partial_listed] 0])"
  }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The SDC propagates the clocks and takes port delays from the mean arrival
# only once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc

# The top's SDC cannot name the lanes' SRAM, whose cells the top reads only
# through the lane's Liberty, so the lane's 10% derate for its typical-only
# view is set here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
