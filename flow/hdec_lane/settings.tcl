# =============================================================================
# settings.tcl : hdec_lane implementation settings by flow stage
# =============================================================================

set design            hdec_lane
set sdc_file          flow/hdec_lane/flow.sdc

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
set vt_flavours       {L R SL}
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set macro_lefs        [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef]

# The SRAM has a typical view only, which serves both corners.
set macro_libs [dict create \
  slow [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib] \
  fast [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib]]

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Outline from the first synthesis: 2,995 um2 of cells, 282 um2 more once the
# 3,874 flops are scan flops, about 35 um2 of taps and 2,809 um2 of SRAM fill
# 54% of a 11,340 um2 core. The height holds a stack of two SRAMs, so the
# width follows. It is a multiple of the M7 pitch, for the top's lane step.
set target_utilization 54.0
set die_width         130.176
set die_height        90.72
set core_margin       1.08

# SRAM stacks against the west and east core edges, flush with the north edge.
# The west stack is mirrored so that both stacks turn their pins to the logic.
# SRAM origins sit on a 48 nm grid, which puts every SRAM pin on an M4 track.
set sram_master       fakeram_256x64
set sram_columns      {west MY east R0}
set sram_stack_gap    0.48
set sram_track_grid   0.048
set sram_halo         1.08

# Pin groups on the south edge, as x ranges in um
set pin_layer_v       M5
set pin_groups {
  {20.0  52.0} {req_* cpl_*}
  {52.0  94.0} {core_clk core_rst_n hold idle epoch cfg_* tw_* act_* ecc_* bist_* scan_* test_mode}
  {94.0 110.0} {xbar_* pass_*}
}

# Routing
set min_route_layer   M2
set max_route_layer   M6

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
# M1 and M2 rails, M5 and M6 straps. The M6 straps are the lane's supply pins.
set rail_width        0.018
set row_pitch         0.54
set m5_width          0.12
set m5_spacing        0.072
set m5_pitch          5.4
set m5_offset         0.9
set m6_width          0.288
set m6_spacing        0.096
set m6_pitch          5.4
set m6_offset         0.513
set supply_pin_layer  M6

# The top's M7 straps cross the lane's M6 pins here, in lane coordinates. With
# a 9.6 um channel the lane step of 139.776 um holds seven strap pitches.
set m7_strap_pitch    19.968
set m7_strap_phase    {VDD 2.0 VSS 11.984}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Chains by clock port: scan_in and scan_out bits, one list per chain
set scan_chains {
  core_clk {0 1 2 3}
}
set scan_enable_port  scan_en
set test_mode_port    test_mode
set scan_flop_map     {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_row_band     5.4
set scan_never_last   {}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density     0.60
set max_fanout        20
set setup_margin      0.0
set repair_max_util   75
