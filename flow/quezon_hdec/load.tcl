# =============================================================================
# load.tcl : quezon_hdec libraries, stage databases and reports
# =============================================================================

source flow/quezon_hdec/settings.tcl

set build_dir     build/quezon_hdec
if { [info exists ::env(TOP_BUILD_DIR)] } {
  set build_dir $::env(TOP_BUILD_DIR)
}
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lane_view_dir $build_dir/lane
if { [info exists ::env(TOP_LANE_VIEW_DIR)] } {
  set lane_view_dir $::env(TOP_LANE_VIEW_DIR)
}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Liberty of one corner (SS, TT or FF) for every flavour in use
proc corner_libs { corner } {
  global platform_dir vt_flavours
  set libs {}
  foreach vt $vt_flavours {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_$date.lib.gz
    }
    lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $libs
}

# The kit's Liberty draws warnings on every read.
source $platform_dir/liberty_suppressions.tcl

proc read_cell_lefs { } {
  global platform_dir vt_flavours
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}

# The top is placed and repaired at the slow corner, with the lane's slow view.
proc read_top_libraries { } {
  global platform_dir lane_view_dir list_master
  read_cell_lefs
  read_lef $platform_dir/lef/$list_master.lef
  read_lef $lane_view_dir/hdec_lane.lef
  foreach lib [corner_libs SS] {
    read_liberty $lib
  }
  read_liberty $platform_dir/lib/NLDM/$list_master.lib
  read_liberty $lane_view_dir/hdec_lane_slow.lib
}

# From the clock tree on, setup is repaired at the slow corner and hold at
# both. The SRAM has a typical view only, which serves both corners.
proc read_corner_libraries { } {
  global platform_dir lane_view_dir list_master
  read_cell_lefs
  read_lef $platform_dir/lef/$list_master.lef
  read_lef $lane_view_dir/hdec_lane.lef
  define_corners slow fast
  foreach {corner code} {slow SS fast FF} {
    foreach lib [corner_libs $code] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/$list_master.lib
    read_liberty -corner $corner $lane_view_dir/hdec_lane_$corner.lib
  }
}

# -----------------------------------------------------------------------------
# Stage databases
# -----------------------------------------------------------------------------
# Stages before the clock tree load the slow corner with ideal clocks. Later
# ones load both corners and read the SDC with the tree built, so that port
# budgets count from the mean register arrival.
proc load_stage { name {timing placed} } {
  global build_dir
  if { $timing eq "placed" } {
    read_top_libraries
  } else {
    read_corner_libraries
  }
  read_db $build_dir/$name.odb
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_placement_padding -global -left $::place_padding -right $::place_padding
  if { $timing eq "clocked" } {
    set ::clock_tree_built 1
  }
  read_sdc flow/quezon_hdec/flow.sdc
  if { $timing eq "clocked" } {
    set_propagated_clock [all_clocks]
  }
}

proc save_stage { name } {
  global build_dir
  write_db $build_dir/$name.odb.partial
  file rename -force $build_dir/$name.odb.partial $build_dir/$name.odb
}

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------
proc um { value } {
  return [ord::microns_to_dbu $value]
}

proc dbu { value } {
  return [ord::dbu_to_microns $value]
}

proc block { } {
  return [ord::get_db_block]
}

# Both lanes of a row must meet the M7 straps at the same places, so the lane
# step is a whole number of M7 pitches, each on the lane grid and no wider
# than m7_pitch_max.
proc m7_strap_pitch { lane_width } {
  global lane_channel m7_pitch_max lane_grid
  for { set count 1 } { 1 } { incr count } {
    set pitch [expr {($lane_width + $lane_channel) / $count}]
    set pitch [expr {ceil($pitch / $lane_grid - 1e-9) * $lane_grid}]
    if { $pitch <= $m7_pitch_max } {
      return $pitch
    }
  }
}

# A database with clock tree buffers, as the tree builder names them
proc has_clock_tree { } {
  foreach inst [[block] getInsts] {
    if { [string match clkbuf* [$inst getName]] } {
      return 1
    }
  }
  return 0
}

proc is_scan_flop { inst } {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_plain_flop { inst } {
  return [regexp {^DFF[HL]Q} [[$inst getMaster] getName]]
}

proc is_clock_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Input port that reaches a pin through buffers, inverters and clock gates,
# or "" when none does
proc port_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver $term
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [is_clock_gate $inst] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set inputs {}
      foreach term [$inst getITerms] {
        if { [$term isInputSignal] && [$term getNet] ne "NULL" } {
          lappend inputs $term
        }
      }
      if { [llength $inputs] != 1 } {
        return ""
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return ""
}
