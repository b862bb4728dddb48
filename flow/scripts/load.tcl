# =============================================================================
# load.tcl : settings, libraries, corners and the stage's input
# =============================================================================

set level $::env(DESIGN_LEVEL)
set stage_in $::env(STAGE_IN)
set stage_out $::env(STAGE_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl
source flow/scripts/checks.tcl

# -----------------------------------------------------------------------------
# Layout views
# -----------------------------------------------------------------------------
if {[file extension $stage_in] eq ".odb"} {
  read_db $stage_in
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# -----------------------------------------------------------------------------
# Timing views, slow and fast
# -----------------------------------------------------------------------------
source $platform/liberty_suppressions.tcl

# The kit's file names carry the release date of each group of cells.
set cell_libs {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}

define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt $vt_flavours {
    foreach {group release} $cell_libs {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release
    }
  }
  foreach lib [dict get $macro_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

if {[file extension $stage_in] ne ".odb"} {
  read_verilog $stage_in
  link_design $design
}

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------
tee -variable sdc_messages -quiet [list read_sdc $sdc_file]
check_sdc_messages $sdc_messages

source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

# The netlist has no tracks until the floorplan makes them.
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $min_route_layer-$max_route_layer
}
